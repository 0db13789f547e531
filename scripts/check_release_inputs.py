#!/usr/bin/env python3
"""Hold the files that releases 1.0 and 1.1 build from to their content at the commit where 1.2 starts."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

# Documents, run records, the shared list of open items and CI are no build input
NOT_INPUTS = ("README.rst", "doc/", "runs/", "signoff/pending", ".ci/", "scripts/ci.sh", "tools/README.rst")


def is_input(path):
    return not any(path == skip or (skip.endswith("/") and path.startswith(skip)) for skip in NOT_INPUTS)


def digest(data):
    return hashlib.sha256(data).hexdigest()


def write(commit, manifests, parts):
    """The first manifest takes every input that no --part names by its folder."""
    listing = subprocess.run(["git", "ls-tree", "-r", "--name-only", commit], capture_output=True, text=True, check=True)
    paths = [path for path in listing.stdout.splitlines() if is_input(path)]
    files = {manifest: [] for manifest in manifests}
    for path in paths:
        folder = next((prefix for prefix in parts if path.startswith(prefix)), None)
        files[parts[folder] if folder else manifests[0]].append(path)
    for manifest, listed in files.items():
        lines = [f"# Written by scripts/check_release_inputs.py --write {commit}: inputs of releases 1.0 and 1.1"]
        for path in listed:
            data = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, check=True).stdout
            lines.append(f"{digest(data)}  {path}")
        Path(manifest).write_text("\n".join(lines) + "\n")
        print(f"{manifest}: {len(listed)} files of commit {commit}")


def check(manifests, root):
    entries = []
    for manifest in manifests:
        listed = 0
        for number, line in enumerate(Path(manifest).read_text().splitlines(), 1):
            if line.startswith("#"):
                continue
            fields = line.split("  ", 1)
            if len(fields) != 2 or len(fields[0]) != 64:
                sys.exit(f"release inputs: {manifest}:{number}: expected a digest and a path, read {line!r}")
            entries.append(fields)
            listed += 1
        if not listed:
            sys.exit(f"release inputs: {manifest} lists no file")
    changed = []
    for expected, path in entries:
        file = Path(root) / path
        if not file.is_file():
            changed.append(f"missing: {path}")
        elif digest(file.read_bytes()) != expected:
            changed.append(f"changed: {path}")
    for line in changed:
        print(line)
    verdict = "FAIL" if changed else "PASS"
    print(f"release inputs: {len(entries) - len(changed)} of {len(entries)} files as at the start of 1.2, {verdict}")
    return not changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("manifests", nargs="+", help="lists of digests and paths, checked together")
    parser.add_argument("--root", default=".", help="tree to check")
    parser.add_argument("--write", metavar="COMMIT", help="write the manifests from a commit instead of checking")
    parser.add_argument("--part", action="append", default=[], metavar="FOLDER/=MANIFEST",
                        help="with --write: the inputs under FOLDER go to MANIFEST, one of those given")
    args = parser.parse_args()
    if args.write:
        parts = dict(part.split("=", 1) for part in args.part)
        unknown = [manifest for manifest in parts.values() if manifest not in args.manifests]
        if unknown or len(parts) != len(args.manifests) - 1:
            sys.exit("release inputs: every manifest but the first needs one --part, and every --part a manifest")
        write(args.write, args.manifests, parts)
        return
    sys.exit(0 if check(args.manifests, args.root) else 1)


if __name__ == "__main__":
    main()
