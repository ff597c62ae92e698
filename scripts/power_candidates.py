#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from power_classes import HOLDING, SRAM, InputError, read_activity, read_groups, read_table, unit_of  # noqa: E402

INSTANCE = re.compile(r"^\s*(sky130_\S+)\s+(\\\S+|\S+)\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()]*?)\s*\)")
OUTPUTS = ("X", "Y", "GCLK", "Q", "Q_N")
BIT = re.compile(r"\[\d+\]")


# pins of every instance, as {instance: (cell, {pin: net})}
def read_netlist(path):
    instances = {}
    current = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                current = (match[1], match[2].lstrip("\\").strip(), {})
                line = match[3]
            if current is None:
                continue
            for pin, net in PIN.findall(line):
                current[2][pin] = net.strip().lstrip("\\")
            if line.rstrip().endswith(");"):
                instances[current[1]] = (current[0], current[2])
                current = None
    if not instances:
        raise InputError(f"{path} has no instance")
    return instances


def register_name(instance):
    name = instance.split("$")[0]
    return BIT.sub("[*]", name)


def main():
    parser = argparse.ArgumentParser(description="registers that hold their value on a free-running clock, by register, "
                                     "with their clock-pin power and their share of the leaf drivers' power")
    parser.add_argument("table", help="per-instance power table of the power check (instances.tsv)")
    parser.add_argument("activity", help="activity file of the same run (activity.tcl)")
    parser.add_argument("netlist", help="routed netlist of the same layout")
    parser.add_argument("--groups", help="log of the power groups (default: clocks.log beside the table)")
    parser.add_argument("--top", type=int, default=30, help="registers listed")
    arguments = parser.parse_args()

    try:
        rows = read_table(arguments.table)
        groups = read_groups(arguments.groups or Path(arguments.table).with_name("clocks.log"))
        activity = read_activity(arguments.activity)
        netlist = read_netlist(arguments.netlist)
        clock_rate = activity["clk"][0] if "clk" in activity else None
        if clock_rate is None:
            raise InputError("no activity for the clock port clk")
        power = {instance: watts[3] for instance, _, watts in rows}

        # loads of each clock driver's output net
        sinks = defaultdict(int)
        driver_of = {}
        for instance, (cell, pins) in netlist.items():
            if groups.get(instance) == "clock":
                outputs = [net for pin, net in pins.items() if pin in OUTPUTS]
                if len(outputs) != 1:
                    raise InputError(f"clock driver {instance} has {len(outputs)} outputs")
                driver_of[outputs[0]] = instance
        for instance, (cell, pins) in netlist.items():
            for pin, net in pins.items():
                if pin not in OUTPUTS and net in driver_of:
                    sinks[net] += 1

        table = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
        leaf_drivers = set()
        totals = [0, 0, 0.0, 0.0]
        for instance, cell, _ in rows:
            if groups.get(instance) != "sequential" or cell.startswith(SRAM):
                continue
            if instance not in netlist:
                raise InputError(f"register {instance} is not in the netlist")
            pins = netlist[instance][1]
            if "CLK" not in pins:
                raise InputError(f"register {instance} has no CLK pin in the netlist")
            clock_pin = f"{instance}.CLK"
            output_pin = f"{instance}.Q"
            if clock_pin not in activity or output_pin not in activity:
                raise InputError(f"no activity for {clock_pin} or {output_pin}")
            if abs(activity[clock_pin][0] - clock_rate) > 0.01 * clock_rate:
                continue
            net = pins["CLK"]
            driver = driver_of.get(net)
            share = power.get(driver, 0.0) / sinks[net] if driver else 0.0
            if driver:
                leaf_drivers.add(driver)
            held = activity[output_pin][0] < HOLDING * clock_rate
            totals[0] += 1
            if not held:
                continue
            entry = table[(unit_of(instance, cell, "sequential"), register_name(instance))]
            entry[0] += 1
            entry[2] += power[instance]
            entry[3] += share
            entry[4] += activity[output_pin][0] / (clock_rate / 2.0)
            totals[1] += 1
            totals[2] += power[instance]
            totals[3] += share
    except InputError as error:
        print(f"power_candidates: {error}", file=sys.stderr)
        return 1

    leaf_power = sum(power.get(driver, 0.0) for driver in leaf_drivers)
    clock_power = sum(power.get(instance, 0.0) for instance in groups if groups[instance] == "clock")
    print(f"registers on the free-running clk: {totals[0]}, of them holding: {totals[1]} "
          f"({totals[2] * 1e3:.4f} mW in the registers, {totals[3] * 1e3:.4f} mW of leaf driver power by load count)")
    print(f"leaf drivers of the free-running registers: {len(leaf_drivers)}, {leaf_power * 1e3:.4f} mW "
          f"of the clock tree's {clock_power * 1e3:.4f} mW")
    print(f"(holding: output changes in fewer than {100 * HOLDING:.0f}% of the cycles)")
    print()
    print(f"{'unit':<12} {'register':<44} {'bits':>5} {'register mW':>12} {'leaf mW':>8} {'changes/cycle':>14}")
    ranked = sorted(table.items(), key=lambda item: -(item[1][2] + item[1][3]))
    for (unit, name), (bits, _, watts, share, changes) in ranked[:arguments.top]:
        print(f"{unit:<12} {name:<44} {bits:>5} {watts * 1e3:>12.4f} {share * 1e3:>8.4f} {changes / bits:>14.6f}")
    rest = ranked[arguments.top:]
    if rest:
        print(f"{len(rest)} more registers, {sum(item[1][0] for item in rest)} bits, "
              f"{sum(item[1][2] + item[1][3] for item in rest) * 1e3:.4f} mW with their leaf share")
    return 0


if __name__ == "__main__":
    sys.exit(main())
