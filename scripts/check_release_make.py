#!/usr/bin/env python3
"""Hold the commands that make plans for the earlier releases' targets to those it planned at the commit where 1.3 starts."""

import argparse
import concurrent.futures
import difflib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

WORKERS = 4
TIMEOUT = 300

# A dry run still runs every recipe line that names $(MAKE), so the lines that
# start the sign-off command next to a sub-make would start it for real. In the
# dry run that name runs true instead.
COMMAND_STAND_INS = {"signoff": "/bin/true"}

# Dump of every variable that a makefile or make itself sets, and of the
# environment that recipes get, read after all makefiles
DUMP_RULES = [
    ".r13-variables: ; @: $(foreach name,$(sort $(.VARIABLES)),"
    "$(if $(filter file override default,$(origin $(name))),"
    "$(info @variable $(name) $(origin $(name)) $(flavor $(name)) $(value $(name)))))",
    ".r13-environment: ; @echo @environment; env | LC_ALL=C sort",
]
NOT_COMPARED = {"MAKEFILE_LIST", ".VARIABLES"}

# A new variable without a 1.3 name is named in the output, not judged. Unless
# exported it reaches no earlier rule, but a caller's environment with the same
# name would then carry it into the stock flow.
NEW_NAME = re.compile(r"^(R13|r13)_|133r", re.IGNORECASE)

# Stand-ins for results that no rule names, dated 2000-01-01
MISSING = re.compile(r"No rule to make target '([^']+)'")
STAND_IN_ROUNDS = 8
STAND_IN_TIME = 946684800

# The own-check summary gives each check's seconds.
SECONDS = re.compile(r"^(\S+ +(?:PASS|FAIL) +)\d+( s  )", re.MULTILINE)


def header(commit, what):
    return f"# Written by make release-make-133r (scripts/check_release_make.py --write {commit}): {what}\n"


def copy_tree(source, destination):
    """A git work tree gives its tracked and untracked files that git does not ignore, so that an edit not yet committed counts."""
    source = Path(source)
    if destination.exists():
        shutil.rmtree(destination)
    destination.mkdir(parents=True)
    top = subprocess.run(["git", "-C", str(source), "rev-parse", "--show-toplevel"], capture_output=True, text=True)
    if top.returncode == 0 and Path(top.stdout.strip()).resolve() == source.resolve():
        listing = subprocess.run(["git", "-C", str(source), "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                                 capture_output=True, text=True, check=True)
        paths = sorted(set(filter(None, listing.stdout.split("\0"))))
    else:
        paths = sorted(str(path.relative_to(source)) for path in source.rglob("*")
                       if not path.is_dir() and path.relative_to(source).parts[0] != "build")
    copied = 0
    for path in paths:
        file = source / path
        if not (file.is_file() or file.is_symlink()):
            continue
        target = destination / path
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(file, target, follow_symlinks=False)
        copied += 1
    if not copied or not (destination / "Makefile").is_file():
        sys.exit(f"release make: no Makefile in the copy of {source}")
    return copied


class Bench:
    """Copies of one tree, each with a build folder of its own, run in a fixed environment."""

    def __init__(self, source, work):
        self.work = Path(work).resolve()
        self.work.mkdir(parents=True, exist_ok=True)
        self.home = self.work / "home"
        self.bin = self.work / "dry_run_bin"
        for folder in (self.home, self.bin):
            shutil.rmtree(folder, ignore_errors=True)
            folder.mkdir()
        for name, command in COMMAND_STAND_INS.items():
            (self.bin / name).symlink_to(command)
        self.trees = [self.work / f"tree{number}" for number in range(1, WORKERS + 1)]
        copy_tree(source, self.trees[0])
        for tree in self.trees[1:]:
            copy_tree(self.trees[0], tree)
        self.free = list(self.trees)

    def environment(self):
        return {"PATH": f"{self.bin}:/usr/local/bin:/usr/bin:/bin", "HOME": str(self.home), "LC_ALL": "C", "TZ": "UTC"}

    def normalise(self, text, tree):
        for path, token in ((tree, "@TREE@"), (self.home, "@HOME@"), (self.bin, "@BIN@")):
            text = text.replace(str(path), token)
        return SECONDS.sub(r"\1N\2", text)

    def make(self, tree, arguments, stand_ins=()):
        build = tree / "build"
        if build.is_symlink() or build.is_file():
            build.unlink()
        shutil.rmtree(build, ignore_errors=True)
        build.mkdir()
        for path in stand_ins:
            file = tree / path
            file.parent.mkdir(parents=True, exist_ok=True)
            file.touch()
            os.utime(file, (STAND_IN_TIME, STAND_IN_TIME))
        try:
            run = subprocess.run(["make", *arguments], cwd=tree, env=self.environment(), stdout=subprocess.PIPE,
                                 stderr=subprocess.STDOUT, text=True, errors="replace", timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            return None, None
        return run.stdout, run.returncode

    def missing_results(self, output, tree):
        """Files in the build folder that make found no rule for."""
        names = set()
        for name in MISSING.findall(output):
            name = name.removeprefix(f"{tree}/")
            if name.startswith("build/"):
                names.add(name)
        return names

    def dry_run(self, target):
        """make -n from a clean tree, then every file that the lines run under -n left in the build folder."""
        tree = self.free.pop()
        try:
            # -k and -i let the plan go on past a failed sub-make. A file that a real
            # build makes as a side effect of an earlier step, and that no rule names,
            # is never written by a dry run, so the plan stops short of every step that
            # reads it. Such files get an empty stand-in, dated long ago, and the plan
            # is made again until no such file is missing.
            stand_ins = []
            for _ in range(STAND_IN_ROUNDS):
                output, status = self.make(tree, ["-n", "-k", "-i", target], stand_ins)
                if output is None:
                    return None
                missing = sorted(self.missing_results(output, tree) - set(stand_ins))
                if not missing:
                    break
                stand_ins += missing
            parts = [output, f"exit status {status}\n"]
            parts += [f"== stand-in {path}\n" for path in sorted(stand_ins)]
            build = tree / "build"
            for file in sorted(path for path in build.rglob("*") if path.is_file()):
                if str(file.relative_to(tree)) in stand_ins:
                    continue
                parts.append(f"== {file.relative_to(tree)}\n")
                content = file.read_text(errors="replace")
                parts.append(content if not content or content.endswith("\n") else content + "\n")
            return self.normalise("".join(parts), tree) if output.strip() else ""
        finally:
            self.free.append(tree)

    def dumps(self):
        """Variables and environment, or None and what make said."""
        tree = self.free[0]
        arguments = ["-s", *(f"--eval={rule}" for rule in DUMP_RULES), ".r13-variables", ".r13-environment"]
        output, status = self.make(tree, arguments)
        if output is None or status != 0:
            return None, f"make exit {status}: {(output or '').strip()[-300:]}"
        variables, marker, environment = self.normalise(output, tree).partition("@environment\n")
        if not marker or not variables.startswith("@variable "):
            return None, f"unreadable dump: {output.strip()[:300]}"
        return variables, environment

    def run_all(self, targets):
        with concurrent.futures.ThreadPoolExecutor(max_workers=WORKERS) as pool:
            return dict(zip(targets, pool.map(self.dry_run, targets)))


def parse_variables(text):
    entries = {}
    for entry in re.split(r"^(?=@variable )", text, flags=re.MULTILINE):
        if entry.startswith("@variable "):
            name = entry.split(" ", 2)[1]
            if name not in NOT_COMPARED:
                entries[name] = entry.split(" ", 2)[2].rstrip("\n")
    return entries


def help_targets(tree, bench):
    output, status = bench.make(tree, ["-s", "help"])
    targets = [line.split("\t", 1)[0] for line in (output or "").splitlines() if "\t" in line]
    if status != 0 or not targets:
        sys.exit(f"release make: make help listed no target (exit {status})\n{output or ''}")
    return targets


def write(records, commit, work):
    work = Path(work).resolve()
    base = work / "base"
    shutil.rmtree(base, ignore_errors=True)
    base.mkdir(parents=True)
    archive = subprocess.run(["git", "archive", commit], capture_output=True)
    if archive.returncode != 0:
        sys.exit(f"release make: no archive of {commit}: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-xf", "-", "-C", str(base)], input=archive.stdout, check=True)
    bench = Bench(base, work)
    targets = help_targets(bench.trees[0], bench)
    results = bench.run_all(targets)
    failed = [target for target, text in results.items() if not text]
    if failed:
        sys.exit(f"release make: no dry run at {commit} for {' '.join(failed)}")
    variables, environment = bench.dumps()
    if variables is None:
        sys.exit(f"release make: no dump of variables at {commit}, {environment}")

    records = Path(records)
    shutil.rmtree(records / "targets", ignore_errors=True)
    (records / "targets").mkdir(parents=True)
    (records / "targets.txt").write_text(header(commit, "the targets that make help lists there") + "".join(f"{target}\n" for target in targets))
    for target, text in results.items():
        (records / "targets" / f"{target}.txt").write_text(header(commit, f"make -n -k -i {target} from a clean tree, with the stand-ins listed") + text)
    (records / "variables.txt").write_text(header(commit, "every variable that a makefile or make sets, unexpanded") + variables)
    (records / "environment.txt").write_text(header(commit, "the environment of every recipe") + environment)
    print(f"{records}: {len(targets)} targets, {len(parse_variables(variables))} variables of commit {commit}")


def read_record(path):
    if not path.is_file():
        return None
    text = path.read_text()
    first, _, rest = text.partition("\n")
    return rest if first.startswith("# Written by ") else None


def first_difference(expected, found, limit=8):
    lines = list(difflib.unified_diff(expected.splitlines(), found.splitlines(), lineterm="", n=0))[2:limit + 2]
    return ["  " + (line if len(line) <= 300 else line[:300] + " ...") for line in lines]


def check(records, source, work):
    records = Path(records)
    listing = read_record(records / "targets.txt")
    targets = listing.split() if listing else []
    if not targets:
        sys.exit(f"release make: {records}/targets.txt lists no target")
    commit = re.search(r"--write (\S+)\)", (records / "targets.txt").read_text().splitlines()[0]).group(1)

    bench = Bench(source, work)
    results = bench.run_all(targets)
    findings = []
    for target in targets:
        expected = read_record(records / "targets" / f"{target}.txt")
        found = results[target]
        if expected is None:
            findings.append((target, "no record", []))
        elif found is None:
            findings.append((target, f"make -n ran longer than {TIMEOUT} s", []))
        elif not found:
            findings.append((target, "make -n printed nothing", []))
        elif found != expected:
            findings.append((target, "", first_difference(expected, found)))

    variables, environment = bench.dumps()
    expected = read_record(records / "variables.txt")
    if expected is None:
        findings.append(("variables", "no record", []))
    elif variables is None:
        findings.append(("variables", environment, []))
    else:
        before, now = parse_variables(expected), parse_variables(variables)
        lines = []
        for name, entry in before.items():
            if name not in now:
                lines.append(f"  variable {name}: no longer set")
            elif now[name] != entry:
                lines.append(f"  variable {name}: was {entry[:200]!r}, now {now[name][:200]!r}")
        added = sorted(set(now) - set(before))
        plain = [name for name in added if not NEW_NAME.search(name)]
        if not before:
            findings.append(("variables", "the record lists no variable", []))
        elif lines:
            findings.append(("variables", "", lines))
        print(f"variables: {len(before)} as at {commit}, {len(added)} added, {len(plain)} of them without a 1.3 name"
              + (f" ({' '.join(plain[:12])}{' ...' if len(plain) > 12 else ''})" if plain else ""))

    expected = read_record(records / "environment.txt")
    if expected is None:
        findings.append(("environment", "no record", []))
    elif variables is None:
        findings.append(("environment", "no dump", []))
    elif environment != expected:
        findings.append(("environment", "", first_difference(expected, environment)))

    for name, reason, lines in findings:
        print(f"changed: {name}" + (f" ({reason})" if reason else ""))
        for line in lines:
            print(line)
    total = len(targets) + 2
    verdict = "FAIL" if findings else "PASS"
    print(f"release make: {total - len(findings)} of {total} records as at commit {commit} "
          f"({len(targets)} targets, variables, environment), {verdict}")
    return not findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("records", help="folder of the records: targets.txt, targets/, variables.txt, environment.txt")
    parser.add_argument("--tree", default=".", help="tree to check, a git work tree or a plain copy")
    parser.add_argument("--work", help="scratch folder for the copies")
    parser.add_argument("--write", metavar="COMMIT", help="write the records from a commit instead of checking")
    parser.add_argument("--copy-to", metavar="FOLDER", help="only copy the tree into FOLDER, as the check would")
    args = parser.parse_args()
    if shutil.which("make") is None:
        sys.exit("release make: no make on PATH")
    if args.copy_to:
        print(f"{args.copy_to}: {copy_tree(args.tree, Path(args.copy_to))} files of {args.tree}")
        return
    if not args.work:
        parser.error("--work is needed to check or write")
    if args.write:
        write(args.records, args.write, args.work)
        return
    sys.exit(0 if check(args.records, args.tree, args.work) else 1)


if __name__ == "__main__":
    main()
