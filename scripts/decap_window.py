#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib

CAPACITANCE_TABLE = re.compile(r"^set decap_capacitance \{$")
CAPACITANCE_ROW = re.compile(r"^\s*(sky130_fd_sc_hd__decap_\d+)\s+([0-9.]+)\s*$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
CORNER_VOLTS = re.compile(r"_(\d+)v(\d+)$")


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_capacitance(path):
    table = {}
    inside = False
    for line in read_text(path):
        if CAPACITANCE_TABLE.match(line):
            inside = True
        elif inside and line.strip() == "}":
            break
        elif inside:
            match = CAPACITANCE_ROW.match(line)
            if not match:
                raise InputError(f"{path}: cannot parse {line[:80]!r} in the decap capacitance table")
            table[match[1]] = float(match[2])
    if not table:
        raise InputError(f"{path} has no decap capacitance table")
    return table


def placed_decap(path, table):
    counts = {master: 0 for master in table}
    inside = False
    for line in read_text(path):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            match = COMPONENT.match(line)
            if match and match[2] in counts:
                counts[match[2]] += 1
            elif match and "__decap_" in match[2]:
                raise InputError(f"{path}: no capacitance for {match[2]}")
    if not any(counts.values()):
        raise InputError(f"{path} has no decap cell")
    return counts, sum(count * table[master] for master, count in counts.items()) / 1000.0


def read_limits(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    periods = [clock["period_ns"] for clock in limits.get("timing", {}).get("clock", [])
               if clock.get("name") == "clk" and "func" in clock.get("modes", [])]
    typical = [corner["name"] for corner in limits.get("corner", []) if corner.get("role") == "typical"]
    if len(periods) != 1 or len(typical) != 1:
        raise InputError(f"{path} needs one func period of clk and one typical corner")
    volts = CORNER_VOLTS.search(typical[0])
    if not volts:
        raise InputError(f"{path}: no supply in the corner name {typical[0]}")
    return periods[0], typical[0], float(f"{volts[1]}.{volts[2]}")


def main():
    parser = argparse.ArgumentParser(description="decap budget from the switched capacitance of the sign-off power, "
                                     "19.5 C_sw - 0.5 C_wire, against the decap placed in the routed DEF")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--limits", default="signoff/pxe100.limits.toml", help="limits with the period and corners")
    parser.add_argument("--table", default="scripts/check_base_layers.tcl", help="file with the decap capacitance table")
    arguments = parser.parse_args()

    try:
        period, corner, volts = read_limits(arguments.limits)
        figures = json.loads("\n".join(read_text(arguments.report))).get("figures", {})
        wire_name = f"wire_capacitance_{corner}_pf"
        missing = [name for name in ("power_mw", "macro_power_mw", wire_name) if not isinstance(figures.get(name), (int, float))]
        if missing:
            raise InputError(f"{arguments.report} has no figure {', '.join(missing)}")
        counts, placed = placed_decap(arguments.def_path, read_capacitance(arguments.table))
    except (InputError, ValueError) as error:
        print(f"decap_window: {error}", file=sys.stderr)
        return 1

    cells_mw = figures["power_mw"] - figures["macro_power_mw"]
    switched = cells_mw * 1e-3 / (volts ** 2 * 1e9 / period) * 1e12
    wire = figures[wire_name]
    budget = 19.5 * switched - 0.5 * wire
    print(f"power {figures['power_mw']:.2f} mW, macros {figures['macro_power_mw']:.2f} mW, cells and clock tree {cells_mw:.2f} mW")
    print(f"switched capacitance {switched:.2f} pF a cycle at {volts:.2f} V and {period:g} ns, "
          f"wire capacitance {wire:.1f} pF at {corner}")
    print(f"budget 19.5 x {switched:.2f} - 0.5 x {wire:.1f} = {budget:.1f} pF")
    print(f"placed {placed:.1f} pF in {sum(counts.values())} decap cells: "
          + ", ".join(f"{master.removeprefix('sky130_fd_sc_hd__')} {count}" for master, count in counts.items()))
    if placed < budget:
        print(f"decap_window: {placed:.1f} pF placed, {budget - placed:.1f} pF short of the budget of {budget:.1f} pF",
              file=sys.stderr)
        return 1
    print(f"decap_window: {placed:.1f} pF placed, {placed - budget:.1f} pF over the budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())
