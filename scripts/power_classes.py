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
FIGURE = re.compile(r"^FIGURE (stream_start_ns|stream_end_ns) (\S+)$")
PROBE_GATE = re.compile(r"^GATE pxe_tb\.dut\.(\S+)\.u_gate_probe (\d+) (\d+)$")
PROBE_COUNT = re.compile(r"^WINDOW (\w+) (\S+)$")
PROBE_RING = re.compile(r"^WINDOW ring (\w+) (\w+) (\d+)$")
PROBE_COUNTS = ("from_ns", "to_ns", "cycles", "rx_valid_cycles", "rx_stream_cycles", "tx_valid_cycles", "tx_packet_words",
                "replies", "link_command_replies", "scripted_packets", "capture_entries")
# a register that changes in fewer than this share of its clock's cycles holds its value
HOLDING = 0.01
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


def read_window(path):
    window = {}
    for line in lines_of(path):
        match = FIGURE.match(line)
        if match:
            if match[1] in window:
                raise InputError(f"{path}: {match[1]} printed twice")
            try:
                window[match[1]] = float(match[2])
            except ValueError:
                raise InputError(f"{path}: cannot parse {line[:80]!r}")
    for name in ("stream_start_ns", "stream_end_ns"):
        if name not in window:
            raise InputError(f"{path} has no FIGURE {name}")
    if window["stream_end_ns"] <= window["stream_start_ns"]:
        raise InputError(f"{path}: the stream window is empty")
    return window["stream_start_ns"], window["stream_end_ns"]


def read_probe(path):
    counts = {}
    ring = {}
    gates = {}
    finished = False
    for number, line in enumerate(lines_of(path), 1):
        if not (line.startswith("GATE ") or line.startswith("WINDOW ")):
            finished = finished or line == "BENCH PASS"
            continue
        try:
            if match := PROBE_GATE.match(line):
                gates[match[1]] = (int(match[2]), int(match[3]))
            elif match := PROBE_RING.match(line):
                ring[f"{match[1]} {match[2]}"] = int(match[3])
            elif (match := PROBE_COUNT.match(line)) and match[1] in PROBE_COUNTS:
                counts[match[1]] = float(match[2])
            else:
                raise ValueError
        except ValueError:
            raise InputError(f"{path}:{number}: cannot parse {line[:80]!r}")
    missing = [name for name in PROBE_COUNTS if name not in counts]
    if not finished or missing or not gates:
        raise InputError(f"{path} is not a finished window probe run" + (f" (no {', '.join(missing)})" if missing else ""))
    return counts, ring, gates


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


def unit_of(instance, cell, group):
    if cell.startswith(SRAM) or "." in instance:
        return instance.split(".")[0]
    if group == "clock":
        return "clock drivers outside the units"
    return "buffers and cells outside the units"


def units(rows, groups):
    table = defaultdict(lambda: defaultdict(float))
    count = defaultdict(int)
    for instance, cell, watts in rows:
        group = groups.get(instance, "combinational")
        name = "SRAM view" if cell.startswith(SRAM) else CLASSES[group]
        unit = unit_of(instance, cell, group)
        table[unit][name] += watts[3]
        count[unit] += 1
    return table, count


# registers by unit, on a free-running clock or behind a gate
def registers(rows, groups, activity):
    clocks = {}
    for port in ("clk", "ring_clk"):
        if port not in activity:
            raise InputError(f"no activity for the clock port {port}")
        clocks[port] = activity[port][0]
    table = defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0])
    for instance, cell, watts in rows:
        if groups.get(instance) != "sequential" or cell.startswith(SRAM):
            continue
        pins = [f"{instance}.{pin}" for pin in ("CLK", "Q")]
        missing = [pin for pin in pins if pin not in activity]
        if missing:
            raise InputError(f"no activity for {missing[0]}")
        clock_rate = activity[pins[0]][0]
        output_rate = activity[pins[1]][0]
        entry = table[unit_of(instance, cell, "sequential")]
        free = [rate for rate in clocks.values() if abs(clock_rate - rate) <= 0.01 * rate]
        if free:
            entry[0] += 1
            entry[1] += watts[3]
            if output_rate < HOLDING * free[0]:
                entry[2] += 1
                entry[3] += watts[3]
        else:
            entry[4] += 1
            entry[5] += watts[3]
    return table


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
    parser = argparse.ArgumentParser(description="power of a sign-off run by cell class and unit, with the stream window's traffic, "
                                     "each SRAM port's selected share and each clock gate's openings")
    parser.add_argument("table", help="per-instance power table of the power check (instances.tsv)")
    parser.add_argument("activity", help="activity file of the same run (activity.tcl)")
    parser.add_argument("probe", help="log of the window probe run of the workload")
    parser.add_argument("--groups", help="log of the power groups (default: clocks.log beside the table)")
    parser.add_argument("--run-log", help="log of the workload run of the activity (default: run.log beside it)")
    parser.add_argument("--limits", default="signoff/pxe100.limits.toml", help="limits file with power.macro_mw")
    parser.add_argument("--report", help="report.json of the run, whose power_mw the total must equal")
    arguments = parser.parse_args()

    try:
        rows = read_table(arguments.table)
        groups = read_groups(arguments.groups or Path(arguments.table).with_name("clocks.log"))
        activity = read_activity(arguments.activity)
        window = read_window(arguments.run_log or Path(arguments.activity).with_name("run.log"))
        counts, ring, probe_gates = read_probe(arguments.probe)
        if read_window(arguments.probe) != window or (counts["from_ns"], counts["to_ns"]) != window:
            raise InputError(f"the probe run's window is not the {window[0]:.3f} to {window[1]:.3f} ns of the activity")
        macro_mw = read_macro_mw(arguments.limits)
        classes, cells = classify(rows, groups, macro_mw)
        unit_table, unit_count = units(rows, groups)
        register_table = registers(rows, groups, activity)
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

    print(f"stream window: {window[0]:.3f} to {window[1]:.3f} ns, {window[1] - window[0]:.0f} ns")
    print()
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

    # the SRAM count is a fixed figure for each macro and stays out of the units
    print()
    names = ORDER[1:]
    print(f"{'unit (mW)':<34} {'cells':>6} " + " ".join(f"{name:>11}" for name in names) + f" {'total':>8}")
    for unit, entry in sorted(unit_table.items(), key=lambda item: -sum(item[1].values())):
        print(f"{unit:<34} {unit_count[unit]:>6} " + " ".join(f"{entry.get(name, 0.0) * 1e3:>11.4f}" for name in names)
              + f" {sum(entry.values()) * 1e3:>8.4f}")

    print()
    print(f"{'registers (mW)':<34} {'free-running':>12} {'power':>8} {'holding':>8} {'power':>8} {'gated':>6} {'power':>8}")
    for unit, (free, free_w, held, held_w, gated, gated_w) in sorted(register_table.items(), key=lambda item: -item[1][1]):
        print(f"{unit:<34} {free:>12} {free_w * 1e3:>8.4f} {held:>8} {held_w * 1e3:>8.4f} {gated:>6} {gated_w * 1e3:>8.4f}")
    print(f"(holding: on a free-running clock, with an output that changes in fewer than {100 * HOLDING:.0f}% of the cycles)")

    cycles = counts["cycles"]
    print()
    print(f"stream window traffic, from the probe run ({cycles:.0f} core cycles)")
    for label, name in (("receive cycles with rx_valid", "rx_valid_cycles"),
                        ("receive words of the partner's stream", "rx_stream_cycles"),
                        ("transmit cycles with tx_valid", "tx_valid_cycles"),
                        ("transmit words inside packets", "tx_packet_words")):
        print(f"  {label:<40} {counts[name]:>8.0f} {100 * counts[name] / cycles:>7.2f}%")
    for label, name in (("replies", "replies"), ("  of them link commands", "link_command_replies"),
                        ("scripted packets", "scripted_packets"), ("capture entries written", "capture_entries")):
        print(f"  {label:<40} {counts[name]:>8.0f}")
    for name, value in sorted(ring.items()):
        print(f"  {'ring frames ' + name:<40} {value:>8}")

    print()
    print(f"{'memory':<20} {'port':<4} {'macro':<11} {'selected':>9} {'select toggles/s':>17}")
    for wrapper, port, macro, share, rate in shares:
        print(f"{wrapper:<20} {port:<4} {macro:<11} {100 * share:>8.4f}% {rate:>17.6g}")

    # whole-run openings come from the probe, window openings from the activity
    named = {instance for instance, _ in gates}
    unprobed = sorted(named - probe_gates.keys())
    unknown = sorted(probe_gates.keys() - named)
    disagree = sorted(instance for instance, rate in gates
                      if instance in probe_gates and (rate > 0.0) != (probe_gates[instance][1] > 0))
    banks = defaultdict(list)
    for instance, rate in gates:
        banks[re.sub(r"\[\d+\]", "[*]", instance)].append((rate, probe_gates.get(instance, (0, 0))[0]))
    print()
    print(f"{'clock gate':<44} {'gates':>5} {'closed in run':>13} {'closed in window':>16} {'least GCLK toggles/s':>21}")
    for bank, entries in sorted(banks.items()):
        rates = [rate for rate, _ in entries]
        print(f"{bank:<44} {len(entries):>5} {sum(1 for _, edges in entries if edges == 0):>13} {rates.count(0.0):>16} "
              f"{min(rates):>21.6g}")
    closed = [instance for instance, _ in gates if probe_gates.get(instance, (0, 0))[0] == 0]
    print(f"{len(gates) - len(closed)} of {len(gates)} clock gates open in the run, "
          f"{sum(1 for _, rate in gates if rate > 0.0)} in the window")

    failed = False
    if recorded is not None:
        print()
        print(f"power_mw of the run: {recorded:.4f}")
        if abs(recorded - total * 1e3) > 1e-3:
            print(f"power_classes: the classes add up to {total * 1e3:.4f} mW, not the run's {recorded:.4f} mW", file=sys.stderr)
            failed = True
    if unprobed or unknown:
        print(f"power_classes: the probe run has no count for {', '.join(unprobed) or 'none'} and counts gates the table "
              f"lacks: {', '.join(unknown) or 'none'}", file=sys.stderr)
        failed = True
    if disagree:
        print(f"power_classes: the probe run and the activity disagree on whether {', '.join(disagree)} open in the window",
              file=sys.stderr)
        failed = True
    if closed:
        print(f"power_classes: {len(closed)} of {len(gates)} clock gates never open in the workload: {', '.join(closed)}",
              file=sys.stderr)
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
