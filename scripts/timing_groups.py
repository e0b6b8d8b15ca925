#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


class GroupError(Exception):
    pass


# One line per endpoint of an end-format timing report: name, required, actual, slack
def read_endpoints(path):
    endpoints = []
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) < 4 or words[-1] not in ("(MET)", "(VIOLATED)"):
                continue
            try:
                endpoints.append((words[0], float(words[-2])))
            except ValueError:
                raise GroupError(f"{path}: unread slack: {line.strip()}") from None
    if not endpoints:
        raise GroupError(f"{path}: no endpoints")
    return endpoints


# An endpoint's group is its register's name with indices and numbers taken out, to three levels
def group_of(name):
    key = re.sub(r"\[\d+\]", "[]", name.split("/")[0])
    key = re.sub(r"\$_\w+", "", key)
    parts = key.split(".")
    return ".".join(parts[:3]) if len(parts) > 3 else key


def main(argv=None):
    parser = argparse.ArgumentParser(description="Endpoints under a slack bound, by group.")
    parser.add_argument("report")
    parser.add_argument("--under", type=float, required=True)
    args = parser.parse_args(argv)
    try:
        endpoints = read_endpoints(args.report)
    except (OSError, GroupError) as error:
        print(f"timing_groups: {error}", file=sys.stderr)
        return 2
    groups = defaultdict(list)
    for name, slack in endpoints:
        if slack < args.under:
            groups[group_of(name)].append(slack)
    print(f"{len(endpoints)} endpoints, {sum(len(v) for v in groups.values())} under {args.under:+.3f} ns")
    for key, slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        print(f"{min(slacks):+8.3f} {len(slacks):5d}  {key}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
