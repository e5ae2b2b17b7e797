#!/usr/bin/env python3
"""Write the content hash of a stage's inputs, touching the file only when it changes.

A make stage depends on this file instead of its inputs' dates, so a stage is redone when
what it reads changes. Arguments are files, '@LIST' for the files named in LIST, and
'NAME=VALUE' settings.
"""

import hashlib
import os
import sys


def main():
    target, words = sys.argv[1], sys.argv[2:]
    lines = []
    for word in words:
        if word.startswith("@"):
            with open(word[1:]) as handle:
                files = [line.strip() for line in handle if line.strip()]
            lines.append(f"list {word[1:]}")
        elif "=" in word and not os.path.exists(word):
            lines.append(f"setting {word}")
            continue
        else:
            files = [word]
        for path in files:
            if not os.path.isfile(path):
                sys.exit(f"stage_inputs: {path} is missing")
            sha = hashlib.sha256()
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    sha.update(block)
            lines.append(f"{sha.hexdigest()}  {path}")
    text = "\n".join(lines) + "\n"
    if os.path.exists(target):
        with open(target) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    with open(target + ".new", "w") as handle:
        handle.write(text)
    os.replace(target + ".new", target)


if __name__ == "__main__":
    main()
