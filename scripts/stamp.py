#!/usr/bin/env python3
# ============================================================================
# stamp.py
# Content stamp of a build stage's inputs
# ============================================================================
"""Write the SHA-256 of a stage's inputs to a stamp file, only when it changes.

make compares the stamp's date with the stage's outputs, so a stage runs again
when the content of an input changes and not when a file is only touched.
Folders are hashed file by file, in sorted order.
"""

import argparse
import hashlib
import os
import sys


def add_file(digest, path):
    digest.update(b"file\0" + path.encode() + b"\0")
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)


def add_path(digest, path):
    if os.path.isdir(path):
        for root, folders, files in os.walk(path):
            folders.sort()
            for name in sorted(files):
                add_file(digest, os.path.join(root, name))
    elif os.path.isfile(path):
        add_file(digest, path)
    else:
        raise FileNotFoundError(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp", help="stamp file to write")
    parser.add_argument("inputs", nargs="*", help="input files or folders")
    parser.add_argument("--text", action="append", default=[],
                        help="settings that count as an input (repeatable)")
    options = parser.parse_args()

    digest = hashlib.sha256()
    for text in options.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    try:
        for path in options.inputs:
            add_path(digest, path)
    except OSError as error:
        print(f"stamp.py: missing input {error}", file=sys.stderr)
        return 1
    value = digest.hexdigest() + "\n"

    old = None
    if os.path.exists(options.stamp):
        with open(options.stamp) as handle:
            old = handle.read()
    if old != value:
        os.makedirs(os.path.dirname(options.stamp) or ".", exist_ok=True)
        with open(options.stamp, "w") as handle:
            handle.write(value)
    return 0


if __name__ == "__main__":
    sys.exit(main())
