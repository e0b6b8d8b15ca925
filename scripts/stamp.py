#!/usr/bin/env python3
import hashlib
import sys
from pathlib import Path


USAGE = "usage: stamp.py STAMP [FILE ...] [-- WORD ...]"


# The stamp holds a hash of the inputs' content and is rewritten only when that hash changes, so
# a make rule that depends on it is redone for new content, never for new dates alone. Words
# after -- (settings, tool versions) count as inputs too.
def main(argv):
    if len(argv) < 2:
        sys.exit(USAGE)
    stamp = Path(argv[1])
    rest = argv[2:]
    words = []
    if "--" in rest:
        cut = rest.index("--")
        rest, words = rest[:cut], rest[cut + 1:]
    digest = hashlib.sha256()
    for name in rest:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: input {name} is missing")
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    for word in words:
        digest.update(b"word\0" + word.encode() + b"\0")
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main(sys.argv)
