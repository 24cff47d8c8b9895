#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stage_key.py : content key of a flow stage's inputs
# ---------------------------------------------------------------------------
#
# stage_key.py KEY [--design design.json] [FILE ...] [NAME=VALUE ...]
#
# KEY is rewritten only when the hash of the inputs changes, so make sees a
# new date on it only then, however the checkout's files are dated.

import hashlib
import json
import os
import sys


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def key_name(path):
    """A path inside the checkout (the working folder) as relative, so that
    a build folder's keys hold for another checkout of the same files."""
    relative = os.path.relpath(os.path.abspath(path))
    return path if relative.startswith("..") else relative


def main():
    key_path, *items = sys.argv[1:]
    lines = []
    index = 0
    while index < len(items):
        item = items[index]
        if item == "--design":
            design_path = items[index + 1]
            index += 2
            lines.append(f"file {key_name(design_path)} {file_hash(design_path)}")
            root = os.path.dirname(os.path.abspath(design_path))
            for name in json.load(open(design_path))["files"]:
                path = os.path.join(root, name)
                lines.append(f"file {name} {file_hash(path)}")
            continue
        if "=" in item and not os.path.exists(item):
            lines.append(f"var {item}")
        else:
            lines.append(f"file {key_name(item)} {file_hash(item)}")
        index += 1

    text = "\n".join(lines) + "\n"
    old = open(key_path).read() if os.path.exists(key_path) else None
    if text != old:
        with open(key_path + ".tmp", "w") as handle:
            handle.write(text)
        os.replace(key_path + ".tmp", key_path)


if __name__ == "__main__":
    main()
