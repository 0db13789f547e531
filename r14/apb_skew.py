#!/usr/bin/env python3
"""Copy of the register file in which two groups of its flops see chosen inputs through their own delays."""

import argparse
import re
import sys
from pathlib import Path

IDENTIFIER = re.compile(r"\b[A-Za-z_]\w*\b")
DECLARATION = re.compile(r"^\s*(?:input|output)?\s*logic\s*(\[[^\]]*\])?\s*(\w+)\s*(?:[,;]|$)")
ASSIGN = re.compile(r"^\s*assign\s+(\w+)\s*=(.*);\s*$", re.S)
TARGET = re.compile(r"^\s*(\w+)\s*(?:\[[^\]]*\])?\s*<=")
GROUPS = ("control", "response")


class SkewError(Exception):
    pass


def code_of(line):
    return line.split("//", 1)[0]


def parse_assigns(lines):
    """Continuous assignments as name -> (first line, last line, right-hand side)."""
    assigns = {}
    index = 0
    while index < len(lines):
        if re.match(r"^\s*assign\b", code_of(lines[index])):
            first = index
            text = code_of(lines[index])
            while ";" not in text:
                index += 1
                text += "\n" + code_of(lines[index])
            match = ASSIGN.match(text)
            if not match:
                raise SkewError(f"line {first + 1}: cannot read the assignment")
            assigns[match.group(1)] = (first, index, match.group(2))
        index += 1
    return assigns


def parse_blocks(lines):
    """always_ff blocks as (first line, last line), by begin and end nesting."""
    blocks = []
    index = 0
    while index < len(lines):
        if re.match(r"^\s*always_ff\b", code_of(lines[index])):
            first = index
            depth = 0
            while True:
                words = re.findall(r"\b(begin|end)\b", code_of(lines[index]))
                depth += words.count("begin") - words.count("end")
                if depth == 0 and words:
                    break
                index += 1
                if index == len(lines):
                    raise SkewError(f"line {first + 1}: always_ff block never ends")
            blocks.append((first, index))
        index += 1
    return blocks


def rename(text, names, suffix):
    if not names:
        return text
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    return pattern.sub(lambda match: f"{match.group(1)}_{suffix}", text)


def block_copy(lines, first, last, keep, tainted, suffix):
    """The block with the assignments to registers outside keep removed, tainted names renamed."""
    body = []
    for line in lines[first:last + 1]:
        target = TARGET.match(code_of(line))
        if target and target.group(1) not in keep:
            if not code_of(line).rstrip().endswith(";"):
                raise SkewError(f"assignment to {target.group(1)} spans lines: {line.strip()}")
            continue
        body.append(rename(line, tainted, suffix))
    return body


def skew(source, late_inputs, response):
    lines = source.splitlines()
    widths = {}
    ports = set()
    for line in lines:
        match = DECLARATION.match(code_of(line))
        if match:
            widths[match.group(2)] = match.group(1) or ""
            if re.match(r"^\s*input\b", line):
                ports.add(match.group(2))
    for name in late_inputs:
        if name not in ports:
            raise SkewError(f"{name} is no input of the module")

    # Nets that the late inputs reach
    assigns = parse_assigns(lines)
    tainted = set(late_inputs)
    changed = True
    while changed:
        changed = False
        for name, (_, _, rhs) in assigns.items():
            if name not in tainted and tainted & set(IDENTIFIER.findall(rhs)):
                tainted.add(name)
                changed = True

    # Register groups
    blocks = parse_blocks(lines)
    if not blocks:
        raise SkewError("no always_ff block")
    registers = set()
    for first, last in blocks:
        for line in lines[first:last + 1]:
            target = TARGET.match(code_of(line))
            if target:
                registers.add(target.group(1))
    missing = set(response) - registers
    if missing:
        raise SkewError(f"no register named {', '.join(sorted(missing))}")
    group_registers = {"response": set(response), "control": registers - set(response)}

    # Each block once for each group that it assigns
    copies = []
    for first, last in blocks:
        assigned = {TARGET.match(code_of(line)).group(1) for line in lines[first:last + 1] if TARGET.match(code_of(line))}
        groups = [group for group in GROUPS if assigned & group_registers[group]]
        copies.append([(group, block_copy(lines, first, last, group_registers[group], tainted, group)) for group in groups])

    # Views that each group reads, with the nets they need
    needed = {group: set() for group in GROUPS}
    for block in copies:
        for group, body in block:
            needed[group] |= {net for net in tainted if any(re.search(rf"\b{net}_{group}\b", line) for line in body)}
    for group in GROUPS:
        pending = list(needed[group])
        while pending:
            name = pending.pop()
            if name in assigns:
                for net in tainted & set(IDENTIFIER.findall(assigns[name][2])) - needed[group]:
                    needed[group].add(net)
                    pending.append(net)

    # Clock of the register groups
    clocks = set()
    for first, _ in blocks:
        clocks |= set(re.findall(r"posedge\s+(\w+)", code_of(lines[first])))
    if len(clocks) != 1:
        raise SkewError(f"the always_ff blocks need one clock, not {', '.join(sorted(clocks)) or 'none'}")
    clock = clocks.pop()

    # Delayed views of the inputs and of the nets they reach
    # A process woken at each clock edge samples the views ahead of the next edge, so that no
    # view waits on an event of its input. The simulator misses the events of an input port
    # that the parent binds to an expression.
    model = [
        "  // Reset skew model",
        "  // Each register group takes the late inputs as they were its delay ahead of the clock",
        "  // edge, so a change that close to the edge reaches the group one edge later. The",
        "  // testbench sets the delays, below one clock period, and zero gives the design as written.",
        "  real control_delay_ns = 0.0;",
        "  real response_delay_ns = 0.0;",
        "  real clock_rise_ns = -1.0;",
        "  real clock_period_ns = 0.0;",
        "",
        f"  always @(posedge {clock}) begin",
        "    if (clock_rise_ns >= 0.0) clock_period_ns = $realtime - clock_rise_ns;",
        "    clock_rise_ns = $realtime;",
        "  end",
        "",
    ]
    order = sorted(tainted - set(late_inputs), key=lambda net: assigns[net][0])
    for group in GROUPS:
        inputs = [name for name in late_inputs if name in needed[group]]
        if not inputs:
            continue
        for name in inputs:
            model.append(f"  logic {widths[name] + ' ' if widths[name] else ''}{name}_{group}_sample;")
        model.append(f"  always @(posedge {clock}) begin")
        model.append(f"    if ({group}_delay_ns > 0.0 && clock_period_ns > 0.0) begin")
        model.append(f"      if ({group}_delay_ns >= clock_period_ns) $fatal(1, \"{group}_delay_ns is not below the clock period\");")
        model.append(f"      #(clock_period_ns - {group}_delay_ns);")
        model.append("    end")
        for name in inputs:
            model.append(f"    {name}_{group}_sample = {name};")
        model.append("  end")
        for name in inputs:
            model.append(f"  logic {widths[name] + ' ' if widths[name] else ''}{name}_{group};")
            model.append(f"  assign {name}_{group} = {group}_delay_ns > 0.0 ? {name}_{group}_sample : {name};")
        for name in order:
            if name not in needed[group]:
                continue
            if name not in widths:
                raise SkewError(f"{name} has no logic declaration")
            rhs = rename(" ".join(assigns[name][2].split()), tainted, group)
            model.append(f"  logic {widths[name] + ' ' if widths[name] else ''}{name}_{group};")
            model.append(f"  assign {name}_{group} = {rhs};")
        model.append("")

    # Module with the copies in place of the blocks
    insert_at = blocks[0][0]
    while insert_at > 0 and lines[insert_at - 1].strip().startswith("//"):
        insert_at -= 1
    output = lines[:insert_at] + model + lines[insert_at:blocks[0][0]]
    for number, (first, last) in enumerate(blocks):
        if number > 0:
            output.extend(lines[blocks[number - 1][1] + 1:first])
        for position, (group, body) in enumerate(copies[number]):
            if len(copies[number]) > 1:
                if position > 0:
                    output.append("")
                output.append(f"  // {group.capitalize()} registers")
            output.extend(body)
    output.extend(lines[blocks[-1][1] + 1:])

    readers = {}
    for name in late_inputs:
        reach = {net for net in tainted if name in dependencies(net, assigns, late_inputs)}
        readers[name] = {group for group in GROUPS if reach & needed[group]}
    return "\n".join(output) + "\n", readers


def dependencies(net, assigns, late_inputs):
    """Late inputs that a net depends on."""
    found = set()
    pending = [net]
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        if name in late_inputs:
            found.add(name)
        elif name in assigns:
            pending.extend(IDENTIFIER.findall(assigns[name][2]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="rob_apb_regs.sv to copy")
    parser.add_argument("output", type=Path, help="skewed copy to write")
    parser.add_argument("--late", required=True, help="comma-separated inputs that the reset of the other domain changes between pclk edges")
    parser.add_argument("--response", default="apb_pready,apb_pslverr,apb_prdata", help="comma-separated registers of the response group (default %(default)s)")
    args = parser.parse_args()

    late_inputs = [name for name in args.late.split(",") if name]
    response = [name for name in args.response.split(",") if name]
    try:
        text, readers = skew(args.source.read_text(), late_inputs, response)
    except (OSError, SkewError) as error:
        print(f"apb_skew: {error}", file=sys.stderr)
        return 1

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    for name in late_inputs:
        groups = sorted(readers[name])
        where = " and ".join(f"{group} registers" for group in groups) if groups else "no register"
        print(f"{name}: read by {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
