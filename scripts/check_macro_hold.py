#!/usr/bin/env python3
"""Hold constraints of a macro's Liberty view must all be zero or negative."""
import re
import sys

# the constraints scale the macro's hold checks by the early derate, which makes a check harder
# only where its hold time is negative


def hold_values(text):
    values = []
    groups = 0
    for match in re.finditer(r"timing_type\s*:\s*\"?hold_(rising|falling)\"?\s*;", text):
        end = re.compile(r"timing\s*\(|\bpin\s*\(|\bbus\s*\(|\bcell\s*\(").search(text, match.end())
        body = text[match.end():end.start() if end else len(text)]
        tables = re.findall(r"values\s*\((.*?)\)\s*;", body, re.S)
        if not tables:
            raise SystemExit(f"hold group at offset {match.start()} has no table")
        groups += 1
        for table in tables:
            values.extend(float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", table))
    return groups, values


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_macro_hold.py MACRO.lib")
    with open(sys.argv[1]) as handle:
        groups, values = hold_values(handle.read())
    if groups == 0:
        print(f"FAIL {sys.argv[1]}: no hold constraint found")
        return 1
    positive = [value for value in values if value > 0]
    print(f"{groups} hold groups, {len(values)} values from {min(values):.3f} to {max(values):.3f} ns")
    if positive:
        print(f"FAIL {len(positive)} hold values above zero, where the early derate would ease the check")
        return 1
    print("PASS every hold value is zero or negative, so the early derate makes each macro hold check harder")
    return 0


if __name__ == "__main__":
    sys.exit(main())
