#!/usr/bin/env python3
"""Flow log check"""

import pathlib
import re
import sys

# OpenSTA's messages for a name that matches nothing and for an exception left with no objects
UNMATCHED = re.compile(r"\[WARNING STA-(0349|0350|0351|0352|0353|0354|0355|0356|0357|0358|0359|0360|0361|0362|0363|0364|0365|0366|0367|0471|0472|0473|0474)\]")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_flow_log.py LOG_DIR STAGE_PREFIX")
    folder = pathlib.Path(sys.argv[1])
    logs = sorted(folder.glob(sys.argv[2] + "*.log"))
    if not logs:
        sys.exit(f"check_flow_log: no {sys.argv[2]}*.log in {folder}")
    found = 0
    for log in logs:
        for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
            if UNMATCHED.search(line):
                print(f"{log.name}:{number}: {line.strip()}")
                found += 1
    if found:
        sys.exit(f"check_flow_log: {found} constraints match nothing")
    print(f"check_flow_log: {len(logs)} logs, every constraint matches")


if __name__ == "__main__":
    main()
