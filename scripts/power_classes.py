#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
SRAM = "sky130_sram_"
CLOCK_GATE = "__sdlclkp_"
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
GROUP = re.compile(r"^GROUP (\w+) (\S+)$")
CLASSES = {"sequential": "registers", "clock": "clock tree", "combinational": "other logic"}
ORDER = ("SRAM count", "SRAM view", "clock tree", "registers", "other logic")


class InputError(Exception):
    pass


def lines_of(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_table(path):
    lines = lines_of(path)
    if not lines:
        raise InputError(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        raise InputError(f"{path}: no column {', '.join(missing)}")
    index = {name: header.index(name) for name in COLUMNS}
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            watts = [float(fields[index[name]]) for name in COLUMNS[2:]]
        except ValueError:
            raise InputError(f"{path}:{number}: cannot parse {line[:80]!r}")
        rows.append((fields[index["instance"]], fields[index["cell"]], watts))
    if not rows:
        raise InputError(f"{path} has no instance")
    return rows


def read_groups(path):
    groups = {}
    finished = False
    for number, line in enumerate(lines_of(path), 1):
        match = GROUP.match(line)
        if match:
            groups[match[2]] = match[1]
        elif line == "SCRIPT FINISHED":
            finished = True
        elif not (line.startswith("CLOCK ") or line.startswith("[INFO ") or line.startswith("[WARNING ")):
            raise InputError(f"{path}:{number}: cannot parse {line[:80]!r}")
    if not finished or not groups:
        raise InputError(f"{path} is not a finished log of the power groups")
    return groups


def read_activity(path):
    activity = {}
    for number, line in enumerate(lines_of(path), 1):
        # the loop that applies the table closes the file
        if line.startswith("foreach "):
            break
        match = ACTIVITY.match(line)
        try:
            if not match:
                raise ValueError
            activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
        except ValueError:
            raise InputError(f"{path}:{number}: cannot parse {line[:80]!r}")
    if not activity:
        raise InputError(f"{path} has no activity")
    return activity


def read_macro_mw(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict):
        raise InputError(f"{path} has no power.macro_mw")
    return macro_mw


def classify(rows, groups, macro_mw):
    classes = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    cells = defaultdict(lambda: defaultdict(float))

    def add(name, cell, internal, switching, leakage, total):
        entry = classes[name]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        cells[name][cell] += total

    for instance, cell, (internal, switching, leakage, total) in rows:
        if cell.startswith(SRAM):
            add("SRAM view", cell, internal, switching, leakage, total)
            if cell not in macro_mw:
                raise InputError(f"no power.macro_mw for the macro {cell}")
            add("SRAM count", cell, 0.0, 0.0, 0.0, macro_mw[cell] / 1e3)
        else:
            group = groups.get(instance, "combinational")
            if group not in CLASSES:
                raise InputError(f"{instance} is in the group {group}, which has no class")
            add(CLASSES[group], cell, internal, switching, leakage, total)
    return classes, cells


def port_shares(rows, activity):
    shares = []
    for instance, cell, _ in rows:
        if not cell.startswith(SRAM):
            continue
        wrapper, _, macro = instance.rpartition(".")
        for port, select in (("A", "csb0"), ("B", "csb1")):
            pin = f"{instance}.{select}"
            if pin not in activity:
                raise InputError(f"no activity for {pin}")
            rate, duty = activity[pin]
            shares.append((wrapper or instance, port, macro, 1.0 - duty, rate))
    return sorted(shares)


def gate_openings(rows, activity):
    gates = []
    for instance, cell, _ in rows:
        if CLOCK_GATE not in cell:
            continue
        pin = f"{instance}.GCLK"
        if pin not in activity:
            raise InputError(f"no activity for {pin}")
        gates.append((instance, activity[pin][0]))
    if not gates:
        raise InputError("the table has no clock gate")
    return sorted(gates)


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by cell class, and each SRAM port's selected share")
    parser.add_argument("table", help="per-instance power table of the power check (instances.tsv)")
    parser.add_argument("activity", help="activity file of the same run (activity.tcl)")
    parser.add_argument("--groups", help="log of the power groups (default: clocks.log beside the table)")
    parser.add_argument("--limits", default="signoff/pxe100.limits.toml", help="limits file with power.macro_mw")
    parser.add_argument("--report", help="report.json of the run, whose power_mw the total must equal")
    arguments = parser.parse_args()

    try:
        rows = read_table(arguments.table)
        groups = read_groups(arguments.groups or Path(arguments.table).with_name("clocks.log"))
        activity = read_activity(arguments.activity)
        macro_mw = read_macro_mw(arguments.limits)
        classes, cells = classify(rows, groups, macro_mw)
        shares = port_shares(rows, activity)
        gates = gate_openings(rows, activity)
        recorded = None
        if arguments.report:
            try:
                recorded = json.loads("\n".join(lines_of(arguments.report)))["figures"]["power_mw"]
            except (ValueError, KeyError, TypeError):
                raise InputError(f"{arguments.report} has no figures.power_mw")
    except InputError as error:
        print(f"power_classes: {error}", file=sys.stderr)
        return 1

    total = sum(entry[4] for entry in classes.values())
    print(f"{'class':<12} {'instances':>9} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9} {'share':>6}")
    for name in ORDER:
        count, internal, switching, leakage, watts = classes.get(name, [0, 0.0, 0.0, 0.0, 0.0])
        print(f"{name:<12} {count:>9} {internal * 1e3:>9.4f} {switching * 1e3:>9.4f} {leakage * 1e3:>9.4f} "
              f"{watts * 1e3:>9.4f} {100 * watts / total:>5.1f}%")
    print(f"{'total':<12} {len(rows):>9} {'':>9} {'':>9} {'':>9} {total * 1e3:>9.4f}")

    print()
    for name in ORDER:
        ranked = sorted(cells.get(name, {}).items(), key=lambda item: -item[1])
        floor = 0.01 * sum(watts for _, watts in ranked)
        shown = [f"{cell.removeprefix('sky130_fd_sc_hd__')} {watts * 1e3:.4f}" for cell, watts in ranked if watts >= floor]
        rest = [watts for _, watts in ranked if watts < floor]
        if rest:
            shown.append(f"{len(rest)} more below 1% {sum(rest) * 1e3:.4f}")
        print(f"{name}: " + ", ".join(shown))

    print()
    print(f"{'memory':<20} {'port':<4} {'macro':<11} {'selected':>9} {'select toggles/s':>17}")
    for wrapper, port, macro, share, rate in shares:
        print(f"{wrapper:<20} {port:<4} {macro:<11} {100 * share:>8.4f}% {rate:>17.6g}")

    # gates of one bank are summed under their generate index
    banks = defaultdict(list)
    for instance, rate in gates:
        banks[re.sub(r"\[\d+\]", "[*]", instance)].append(rate)
    print()
    print(f"{'clock gate':<52} {'gates':>5} {'never open':>10} {'least GCLK toggles/s':>21}")
    for bank, rates in sorted(banks.items()):
        print(f"{bank:<52} {len(rates):>5} {rates.count(0.0):>10} {min(rates):>21.6g}")
    closed = [instance for instance, rate in gates if rate == 0.0]

    if recorded is not None:
        print()
        print(f"power_mw of the run: {recorded:.4f}")
        if abs(recorded - total * 1e3) > 1e-3:
            print(f"power_classes: the classes add up to {total * 1e3:.4f} mW, not the run's {recorded:.4f} mW", file=sys.stderr)
            return 1
    if closed:
        print(f"power_classes: {len(closed)} of {len(gates)} clock gates never open in the workload: {', '.join(closed)}",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
