#!/usr/bin/env python3
"""Accept a layout check's log only if each target that it misses is listed in signoff/pending.

Usage: listed_misses.py LOG PENDING [TARGET=KEY ...]

Each TARGET=KEY names a check_layout target whose miss is known and listed under KEY in the pending file. Any
other miss, a listed key missing from the pending file, or a log without check_layout's closing line fails.
"""

import re
import sys


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    log_path, pending_path = sys.argv[1:3]
    listed = dict(item.split("=", 1) for item in sys.argv[3:])
    keys = {line.split()[0] for line in open(pending_path) if line.strip()}
    text = open(log_path).read()
    if not re.search(r"^check_layout: (all targets met|\d+ targets missed)$", text, re.M):
        print(f"listed_misses: FAIL {log_path} has no closing line from check_layout")
        return 1
    failures = 0
    for target in re.findall(r"^check_layout: FAIL ([^:]+):", text, re.M):
        key = listed.get(target)
        if key is None:
            print(f"listed_misses: FAIL target '{target}' missed and not listed")
            failures += 1
        elif key not in keys:
            print(f"listed_misses: FAIL target '{target}' is listed under {key}, which {pending_path} lacks")
            failures += 1
        else:
            print(f"listed_misses: target '{target}' missed, a listed miss ({key} in {pending_path})")
    if failures:
        return 1
    print("listed_misses: every miss is listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
