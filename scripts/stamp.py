#!/usr/bin/env python3
"""Write a content hash of the given files, touching the stamp only when it changes."""
import hashlib
import pathlib
import sys


def main():
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sys.argv[2:]:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        digest.update(name.encode() + b"\0" + path.read_bytes() + b"\0")
    value = digest.hexdigest() + "\n"
    if not stamp.exists() or stamp.read_text() != value:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(value)


if __name__ == "__main__":
    main()
