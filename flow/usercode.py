#!/usr/bin/env python3
"""Bitstream USERCODE from the build inputs."""

import argparse
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
INPUTS = ["rtl", "constraints", "flow", "Makefile", "scripts/bank_vccio.py", "scripts/floorplan.py"]
PACKAGE = "rtl/mht_pkg.sv"
CODE = re.compile(r"0x[0-9a-fA-F]{8}")
DIRTY = 1 << 31


class UsercodeError(Exception):
    pass


def log(message):
    print(f"usercode: {message}", file=sys.stderr, flush=True)


def git(root, *args, stdin=None):
    if shutil.which("git") is None:
        raise UsercodeError("git is not installed, so the build inputs have no object ids")
    result = subprocess.run(["git", "-C", str(root), *args], input=stdin, capture_output=True, text=True)
    if result.returncode:
        raise UsercodeError(f"git {' '.join(args)} failed: {result.stderr.strip() or result.returncode}")
    return result.stdout


def check_repository(root):
    top = git(root, "rev-parse", "--show-toplevel").strip()
    if Path(top).resolve() != root.resolve():
        raise UsercodeError(f"{root} is not the top of a git work tree (git gives {top})")


def release_number(text, source):
    """RELEASE_MAJOR and RELEASE_MINOR from the text of the package."""
    values = []
    for name, width in (("RELEASE_MAJOR", 7), ("RELEASE_MINOR", 8)):
        pattern = rf"^[ \t]*localparam logic \[7:0\] {name} = 8'd(\d+);[ \t]*$"
        found = re.findall(pattern, text, re.MULTILINE)
        if len(found) != 1:
            raise UsercodeError(f"{source}: the {name} line is there {len(found)} times, not once")
        value = int(found[0])
        if value >= 1 << width:
            raise UsercodeError(f"{source}: {name} = {value} does not fit in {width} bits")
        values.append(value)
    return tuple(values)


def object_ids(root, commits):
    """Object id of every build input in each commit, or None where one is missing."""
    names = [f"{commit}:{path}" for commit in commits for path in INPUTS]
    lines = git(root, "cat-file", "--batch-check=%(objectname) %(objecttype)", stdin="".join(name + "\n" for name in names)).splitlines()
    if len(lines) != len(names):
        raise UsercodeError(f"git cat-file gave {len(lines)} lines for {len(names)} names")
    ids = {}
    for index, commit in enumerate(commits):
        rows = lines[index * len(INPUTS):(index + 1) * len(INPUTS)]
        if any(row.endswith(" missing") for row in rows):
            ids[commit] = None
        else:
            ids[commit] = [row.split()[0] for row in rows]
    return ids


def digest(ids):
    text = "".join(f"{path} {object_id}\n" for path, object_id in zip(INPUTS, ids))
    return int(hashlib.sha256(text.encode()).hexdigest()[:4], 16)


def compose(major, minor, tree, dirty):
    return (DIRTY if dirty else 0) | major << 24 | minor << 16 | tree


def uncommitted(root):
    status = git(root, "status", "--porcelain=v1", "--untracked-files=all", "--", *INPUTS)
    return [line for line in status.splitlines() if line.strip()]


def compute(root=ROOT):
    """USERCODE of the work tree at root and a one-line account of it."""
    root = Path(root)
    check_repository(root)
    head = git(root, "rev-parse", "--verify", "HEAD^{commit}").strip()
    ids = object_ids(root, [head])[head]
    if ids is None:
        missing = [path for path in INPUTS if not (root / path).exists()]
        raise UsercodeError(f"HEAD {head[:12]} lacks a build input ({', '.join(missing) or 'see git ls-tree HEAD'})")
    package = root / PACKAGE
    if not package.is_file():
        raise UsercodeError(f"{PACKAGE} is missing")
    major, minor = release_number(package.read_text(), PACKAGE)
    changes = uncommitted(root)
    code = compose(major, minor, digest(ids), bool(changes))
    state = f"{len(changes)} uncommitted changes to build inputs" if changes else "clean"
    return code, f"release {major}.{minor}, tree digest 0x{code & 0xFFFF:04x} of HEAD {head[:12]}, {state}", changes


def find(root, code):
    """Commits whose build inputs give the release number and tree digest of code."""
    root = Path(root)
    check_repository(root)
    commits = git(root, "rev-list", "--all").split()
    if not commits:
        commits = git(root, "rev-list", "HEAD").split()
    ids = object_ids(root, commits)
    incomplete = sum(1 for value in ids.values() if value is None)
    log(f"{len(commits)} commits walked, {incomplete} lack a build input")
    matches = []
    for commit in commits:
        if ids[commit] is None or digest(ids[commit]) != code & 0xFFFF:
            continue
        try:
            major, minor = release_number(git(root, "show", f"{commit}:{PACKAGE}"), f"{commit[:12]}:{PACKAGE}")
        except UsercodeError as error:
            log(f"digest matches {commit[:12]}, but {error}")
            continue
        if compose(major, minor, 0, False) == code & 0x7FFF0000:
            matches.append(commit)
        else:
            log(f"digest matches {commit[:12]}, but its release is {major}.{minor}")
    return matches


def main():
    parser = argparse.ArgumentParser(description="Print the USERCODE of the work tree, or find the commits of a USERCODE.")
    parser.add_argument("--find", metavar="0xXXXXXXXX", help="list the commits whose build inputs give this USERCODE")
    parser.add_argument("--root", type=Path, default=ROOT, help="top of the work tree")
    parser.add_argument("--require-clean", action="store_true",
                        help="fail when a build input has uncommitted changes, as a release must not")
    args = parser.parse_args()

    try:
        if args.find is None:
            code, account, changes = compute(args.root)
            for line in changes:
                log(f"uncommitted: {line}")
            log(account)
            print(f"0x{code:08x}")
            if args.require_clean and changes:
                log("ERROR: a release needs build inputs without uncommitted changes")
                return 1
            return 0

        # map a USERCODE back to commits
        if not CODE.fullmatch(args.find):
            raise UsercodeError(f"{args.find} is not a USERCODE of the form 0xXXXXXXXX")
        code = int(args.find, 16)
        matches = find(args.root, code)
        for commit in matches:
            print(git(args.root, "log", "-1", "--format=%H %ad %s", "--date=short", commit).strip())
        if code & DIRTY:
            log("bit 31 is set, so the image was built with uncommitted changes on top of the tree listed")
        if not matches:
            log(f"no commit gives {args.find}")
            return 1
        log(f"{len(matches)} commits give the build inputs of {args.find}")
        return 0
    except UsercodeError as error:
        log(f"ERROR: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
