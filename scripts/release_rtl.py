#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path


def read_list(path):
    """{name: hash} of a sha256sum listing."""
    found = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        parts = line.split(None, 1)
        if len(parts) != 2 or len(parts[0]) != 64:
            raise SystemExit(f"release_rtl: {path}:{number}: not a sha256sum line: {line!r}")
        found[parts[1].lstrip("*").strip()] = parts[0]
    if not found:
        raise SystemExit(f"release_rtl: {path} lists no file")
    return found


def hashes(root, files):
    """{name under root: hash} of the files given to synthesis."""
    found = {}
    base = Path(root).resolve()
    for name in files:
        path = Path(name).resolve()
        if not path.is_file():
            raise SystemExit(f"release_rtl: {name} is missing")
        try:
            key = str(path.relative_to(base))
        except ValueError:
            key = name
        found[key] = hashlib.sha256(path.read_bytes()).hexdigest()
    return found


def compare(expected, actual, release):
    """Lines that say where the RTL differs from the release's."""
    faults = []
    for name in sorted(set(expected) | set(actual)):
        if name not in actual:
            faults.append(f"{name} of {release} is not among the RTL")
        elif name not in expected:
            faults.append(f"{name} is not part of {release}")
        elif expected[name] != actual[name]:
            faults.append(f"{name} differs from {release}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Hold a released database's RTL to that release's hashes")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="list the hashes of the RTL given to synthesis")
    write.add_argument("root", help="folder whose relative names the listing uses")
    write.add_argument("files", nargs="+")
    check = commands.add_parser("check", help="the RTL files must be exactly the release's")
    check.add_argument("release", help="sha256sum listing of the release's RTL")
    check.add_argument("root")
    check.add_argument("files", nargs="+")
    same = commands.add_parser("same", help="a synthesis's listing must be the release's")
    same.add_argument("release")
    same.add_argument("listing", help="the listing that the synthesis wrote")
    for command in (check, same):
        command.add_argument("--what", default="this database", help="name of the database in the message")
    args = parser.parse_args()

    if args.command == "write":
        for name, digest in sorted(hashes(args.root, args.files).items()):
            print(f"{digest}  {name}")
        return 0
    release = read_list(args.release)
    if args.command == "check":
        actual = hashes(args.root, args.files)
    else:
        if not Path(args.listing).is_file():
            print(f"release_rtl: {args.what} has no record of its RTL ({args.listing}): synthesize it again")
            return 1
        actual = read_list(args.listing)
    faults = compare(release, actual, args.release)
    for fault in faults:
        print(f"release_rtl: {fault}")
    if faults:
        print(f"release_rtl: {args.what} is built only from the RTL of {args.release}, and this RTL is not it")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
