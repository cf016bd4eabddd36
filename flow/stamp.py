#!/usr/bin/env python3
# Stage input stamp

import hashlib
import os
import sys


def main():
    """Write the stamp only when the digest of the stage's inputs has changed, so that make sees content, not dates."""
    stamp = sys.argv[1]
    lines = []
    for item in sys.argv[2:]:
        if "=" in item and not os.path.exists(item):
            lines.append(f"{hashlib.sha256(item.encode()).hexdigest()}  setting {item}")
            continue
        if not os.path.isfile(item):
            sys.exit(f"stamp: input {item} is missing")
        with open(item, "rb") as source:
            lines.append(f"{hashlib.sha256(source.read()).hexdigest()}  {item}")
    text = "\n".join(lines) + "\n"
    if os.path.exists(stamp):
        with open(stamp) as old:
            if old.read() == text:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as new:
        new.write(text)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
