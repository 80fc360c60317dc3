#!/usr/bin/env python3
# =============================================================================
# stamp.py : content stamps that decide whether a stage reruns
# =============================================================================
"""stamp.py check|write STAMP PATH...

check exits 0 when STAMP holds the digest of the named files and folders,
and 1 otherwise. write stores that digest. A missing path is an error, so a
stage never passes as up to date on a file that is not there.
"""

import hashlib
import os
import sys


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        if os.path.isdir(path):
            files = sorted(
                os.path.join(root, name)
                for root, dirs, names in os.walk(path)
                for name in names
            )
        elif os.path.isfile(path):
            files = [path]
        else:
            sys.exit(f"stamp: {path} does not exist")
        for name in files:
            total.update(name.encode() + b"\0")
            with open(name, "rb") as handle:
                total.update(hashlib.sha256(handle.read()).digest())
    return total.hexdigest()


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("check", "write"):
        sys.exit(__doc__)
    action, stamp, paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    value = digest(paths)
    if action == "write":
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(value + "\n")
        return 0
    try:
        with open(stamp) as handle:
            kept = handle.read().strip()
    except FileNotFoundError:
        return 1
    return 0 if kept == value else 1


if __name__ == "__main__":
    sys.exit(main())
