#!/usr/bin/env python3
"""List the timing arcs and pin figures that differ between two Liberty models of one block."""

import argparse
import re
import sys


def read_model(path):
    """Figures by key: (pin, related pin, timing type, table) for arcs, (pin, attribute) for pins."""
    figures = {}
    stack = []
    pin = None
    related = None
    timing_type = None
    table = None
    condition = None
    pending = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            opened = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', text)
            if opened:
                group, name = opened.groups()
                stack.append(group)
                if group in ("pin", "bus"):
                    pin = name
                elif group == "timing":
                    related = None
                    timing_type = "combinational"
                    condition = None
                else:
                    table = group
                continue
            if text == "}":
                if not stack:
                    sys.exit(f"{path}:{number}: unbalanced brace")
                group = stack.pop()
                if group in ("pin", "bus"):
                    pin = None
                elif group not in ("timing", "cell", "library", "pg_pin", "type", "lu_table_template"):
                    table = None
                continue
            match = re.match(r'related_pin\s*:\s*"([^"]*)"', text)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"timing_type\s*:\s*(\w+)", text)
            if match:
                timing_type = match.group(1)
                continue
            match = re.match(r'sdf_cond\s*:\s*"([^"]*)"', text)
            if match:
                condition = match.group(1)
                continue
            if text.startswith("values") or pending is not None:
                pending = (pending or "") + text
                if not pending.rstrip().endswith(");"):
                    continue
                text, pending = pending, None
                if pin is None or "timing" not in stack:
                    continue
                numbers = re.findall(r"[-0-9.eE]+", text[text.index("(") + 1:])
                values = [float(value) for value in numbers]
                key = (pin, related, timing_type, condition, table)
                if key in figures:
                    sys.exit(f"{path}:{number}: arc {key} given twice")
                figures[key] = values
                continue
            match = re.match(r"(capacitance|max_transition|max_capacitance)\s*:\s*([-0-9.eE]+)", text)
            if match and pin is not None and "timing" not in stack:
                figures[(pin, match.group(1))] = [float(match.group(2))]
    if stack:
        sys.exit(f"{path}: unbalanced braces at the end")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--tolerance-ns", type=float, default=0.0005,
                        help="differences at or below this are not listed")
    args = parser.parse_args()

    before = read_model(args.before)
    after = read_model(args.after)
    if not before or not after:
        sys.exit("no arcs read")
    moved = []
    for key in sorted(set(before) | set(after), key=str):
        if key not in before or key not in after:
            moved.append((key, None, "only in " + ("the first" if key in before else "the second")))
            continue
        old, new = before[key], after[key]
        if len(old) != len(new):
            moved.append((key, None, "table size differs"))
            continue
        worst = max(abs(a - b) for a, b in zip(old, new))
        if worst > args.tolerance_ns:
            moved.append((key, worst, f"{min(old):.5f} to {max(old):.5f} before"))
    print(f"{len(before)} figures compared, {len(moved)} differ by more than {args.tolerance_ns} ns")
    for key, worst, note in moved:
        name = " ".join(str(part) for part in key if part is not None)
        shown = "-" if worst is None else f"{worst:.5f}"
        print(f"{name}: {shown} ({note})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
