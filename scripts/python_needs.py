#!/usr/bin/env python3
import argparse
import ast
import importlib
import sys
from pathlib import Path


# Modules that a script imports, anywhere in it, with the project's own modules beside it followed
# in turn; what is neither the standard library's nor the project's must come from a package.
def imported(path, seen):
    if path in seen:
        return {}
    seen.add(path)
    tree = ast.parse(path.read_text(), filename=str(path))
    found = {}
    for node in ast.walk(tree):
        if isinstance(node, ast.Import):
            names = [alias.name for alias in node.names]
        elif isinstance(node, ast.ImportFrom) and node.level == 0 and node.module:
            names = [node.module]
        else:
            continue
        for name in names:
            top = name.split(".")[0]
            local = path.parent / f"{top}.py"
            if local.is_file():
                for module, users in imported(local, seen).items():
                    found.setdefault(module, set()).update(users)
            elif top not in sys.stdlib_module_names:
                found.setdefault(top, set()).add(str(path))
    return found


def main():
    parser = argparse.ArgumentParser(description="name and import the packages that scripts need")
    parser.add_argument("scripts", nargs="+", type=Path)
    args = parser.parse_args()

    needed = {}
    seen = set()
    for script in args.scripts:
        if not script.is_file():
            sys.exit(f"python_needs.py: no script {script}")
        for module, users in imported(script, seen).items():
            needed.setdefault(module, set()).update(users)

    missing = []
    for module in sorted(needed):
        try:
            importlib.import_module(module)
        except ImportError:
            missing.append(module)
    print(f"Python {sys.version.split()[0]} ({sys.executable}), packages needed: {' '.join(sorted(needed)) or 'none'}")
    for module in missing:
        print(f"missing Python package: {module}, imported by {', '.join(sorted(needed[module]))}")
    if missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
