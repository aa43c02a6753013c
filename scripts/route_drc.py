#!/usr/bin/env python3
"""Router DRC reports: fail on any violation that signoff/pending does not name."""

import argparse
import re
import sys
from pathlib import Path

# Lines of a report written by detailed_route -output_drc
VIOLATION = re.compile(r"^violation type: (.+)$")
DETAIL = re.compile(r"^\s+(srcs|bbox|congestion information|comment)\b.*$")


def count_violations(path):
    kinds = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = VIOLATION.match(line)
        if match:
            kind = match.group(1).strip()
            kinds[kind] = kinds.get(kind, 0) + 1
        elif not DETAIL.match(line):
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    return kinds


def pending_reason(pending, key):
    if not pending.exists():
        return None
    for line in pending.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and fields[0] == key:
            return fields[1] if len(fields) > 1 else ""
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", type=Path)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--key", default="route_drc")
    args = parser.parse_args()

    total = 0
    for report in args.reports:
        if not report.is_file():
            print(f"FAIL: no router DRC report {report}")
            return 1
        try:
            kinds = count_violations(report)
        except ValueError as error:
            print(f"FAIL: {error}")
            return 1
        count = sum(kinds.values())
        total += count
        listing = ", ".join(f"{kind} {number}" for kind, number in sorted(kinds.items()))
        print(f"{report}: {count} violations" + (f" ({listing})" if listing else ""))

    if total == 0:
        print("PASS: no router DRC violation")
        return 0
    reason = pending_reason(args.pending, args.key)
    if reason is not None:
        print(f"OPEN: {total} router DRC violations, listed as pending: {reason}")
        return 0
    print(f"FAIL: {total} router DRC violations, not listed in {args.pending}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
