#!/usr/bin/env python3
"""Content stamps for flow stages.

A stage is redone when the sha256 over its inputs and settings differs from
the one stored with its outputs, whatever the file dates say.
"""

import argparse
import hashlib
import os
import sys


def expand(paths, lists):
    files = list(paths)
    for list_path in lists:
        files.append(list_path)
        with open(list_path) as handle:
            for line in handle:
                line = line.split("#")[0].strip()
                if line and not line.startswith("-") and not line.startswith("+"):
                    files.append(line)
    return files


def digest(files, key):
    total = hashlib.sha256()
    total.update(key.encode())
    for path in sorted(set(files)):
        total.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            total.update(hashlib.sha256(handle.read()).digest())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["check", "write"])
    parser.add_argument("stamp")
    parser.add_argument("--key", default="", help="settings that change the result")
    parser.add_argument("--list", action="append", default=[], help="file list whose entries are inputs")
    parser.add_argument("--output", action="append", default=[], help="output that must exist")
    parser.add_argument("files", nargs="*")
    arguments = parser.parse_intermixed_args()

    try:
        value = digest(expand(arguments.files, arguments.list), arguments.key)
    except OSError as error:
        print("stamp: %s" % error, file=sys.stderr)
        return 2

    if arguments.action == "write":
        with open(arguments.stamp, "w") as handle:
            handle.write(value + "\n")
        return 0

    if not os.path.exists(arguments.stamp):
        return 1
    if any(not os.path.exists(path) for path in arguments.output):
        return 1
    with open(arguments.stamp) as handle:
        return 0 if handle.read().strip() == value else 1


if __name__ == "__main__":
    sys.exit(main())
