#!/usr/bin/env python3
"""Hold and setup uncertainty at the SRAM clock pins against the margin of the macro's view."""
import argparse
import os
import re
import subprocess
import sys
import tempfile
import tomllib

SESSION = r"""
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
set ::env(SIGNOFF_ROLE) $::env(CHECK_ROLE)
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
if {![info exists ::sram_early]} {
  puts "early factor: none"
  exit 1
}
puts "early factor: $::sram_early"

set macros [get_cells -hierarchical -filter "ref_name == $::env(CHECK_MACRO)"]
set clock_pins {}
foreach pin [get_pins -of_objects $macros -filter "direction == input && name =~ clk*"] {
  if {[llength [get_nets -quiet -of_objects $pin]] > 0} {
    lappend clock_pins [get_full_name $pin]
  }
}
puts "clock pins: [llength $clock_pins] [join $clock_pins { }]"
write_sdc -no_timestamp $::env(CHECK_WRITTEN)

set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name !~ clk*"]
set register_inputs {}
foreach pin [all_registers -data_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $::env(CHECK_MACRO)} {
    lappend register_inputs $pin
    break
  }
}
foreach side {min max} {
  puts "=== register $side"
  report_checks -path_delay $side -to $register_inputs -format full_clock_expanded -digits 4
  puts "=== macro $side"
  report_checks -path_delay $side -to $macro_inputs -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format full_clock_expanded -digits 4
}
puts "=== end"
"""


def hold_times(text):
    values = []
    for match in re.finditer(r"timing_type\s*:\s*\"?hold_(rising|falling)\"?\s*;", text):
        end = re.compile(r"timing\s*\(|\bpin\s*\(|\bbus\s*\(|\bcell\s*\(").search(text, match.end())
        body = text[match.end():end.start() if end else len(text)]
        tables = re.findall(r"values\s*\((.*?)\)\s*;", body, re.S)
        if not tables:
            raise SystemExit(f"hold group at offset {match.start()} has no table")
        for table in tables:
            values.extend(float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", table))
    return values


def paths(section):
    """Capture clock pin and uncertainty of each path in a report_checks section."""
    found = []
    for block in re.split(r"\n(?=Startpoint:)", section):
        if not block.startswith("Startpoint:"):
            continue
        if "data arrival time" not in block:
            raise SystemExit("path without an arrival time:\n" + block)
        required = block.split("data arrival time", 1)[1].split("data required time", 1)[0]
        pins = re.findall(r"[\^v] (\S+) \(", required)
        if not pins:
            raise SystemExit("no capture clock pin in the path:\n" + block)
        pin = pins[-1]
        line = re.search(r"^\s*(-?\d+\.\d+)\s+\S+\s+(inter-)?clock uncertainty$", required, re.M)
        uncertainty = abs(float(line.group(1))) if line else 0.0
        found.append((pin, uncertainty))
    return found


def pin_figures(text):
    """Setup and hold figures that the constraints as written back set on each pin."""
    figures = {}
    for line in text.splitlines():
        if not line.startswith("set_clock_uncertainty") or "get_pins" not in line:
            continue
        match = re.fullmatch(r"set_clock_uncertainty((?: -setup| -hold)*) (\S+) \[get_pins \{?([^}\]]+)\}?\]", line)
        if not match:
            raise SystemExit(f"unparsed uncertainty line: {line}")
        sides = match.group(1).split() or ["-setup", "-hold"]
        for pin in match.group(3).split():
            for side in sides:
                figures.setdefault(pin, {})[side.lstrip("-")] = float(match.group(2))
    return figures


def session(args, mode, role, cell_lib):
    files = [os.path.join(args.constraints, f"{mode}.sdc")]
    files += [os.path.join(args.constraints, name) for name in args.after]
    written = os.path.join(args.out, f"{mode}_{role}.sdc")
    environment = dict(os.environ, CHECK_LIBS=f"{cell_lib} {args.view}", CHECK_NETLIST=args.netlist,
                       CHECK_TOP=args.top, CHECK_ROLE=role, CHECK_MACRO=args.macro,
                       CHECK_SDC=" ".join(files), CHECK_WRITTEN=written)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(SESSION)
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script.name], env=environment,
                                capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(script.name)
    log = os.path.join(args.out, f"{mode}_{role}.log")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or "=== end" not in result.stdout:
        raise SystemExit(f"FAIL {mode} {role}: the timing session stopped, see {log}")
    with open(written) as handle:
        return result.stdout, handle.read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, help="the macro's Liberty view")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--constraints", required=True, help="folder of the mode SDCs")
    parser.add_argument("--after", action="append", default=[], help="a file of that folder read after each mode's")
    parser.add_argument("--corner", action="append", required=True, help="ROLE=CELL_LIBERTY")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--limits", required=True, help="the specification's limits, for the clock's uncertainty")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    with open(args.view) as handle:
        holds = hold_times(handle.read())
    if not holds:
        print(f"FAIL {args.view}: no hold time found")
        return 1
    largest = max(abs(value) for value in holds)
    print(f"{len(holds)} hold times in the view, largest magnitude {largest:.4f} ns")

    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    clocks = limits.get("timing", {}).get("clock", [])

    failures = 0
    for mode in args.mode:
        entry = next((clock for clock in clocks if clock.get("name") in (args.clock, "*")
                      and mode in clock.get("modes", [mode]) and "uncertainty_ns" in clock), None)
        if entry is None:
            print(f"FAIL {mode}: the limits give no uncertainty for {args.clock}")
            return 1
        limit_hold, limit_setup = entry["uncertainty_ns"]
        for corner in args.corner:
            role, cell_lib = corner.split("=", 1)
            text, written = session(args, mode, role, cell_lib)
            early = float(re.search(r"^early factor: (\S+)", text, re.M).group(1))
            pins = re.search(r"^clock pins: (\d+) ?(.*)$", text, re.M)
            clock_pins = pins.group(2).split()
            sections = dict(re.findall(r"^=== (\w+ \w+)\n(.*?)(?=^=== )", text, re.M | re.S))
            uncertainty = {}
            for side in ("min", "max"):
                register = paths(sections.get(f"register {side}", ""))
                macro = paths(sections.get(f"macro {side}", ""))
                if not register or not macro:
                    print(f"FAIL {mode} {role}: no {side} path to a register or to a macro input")
                    return 1
                uncertainty[side] = (register[0][1], macro)
            clock_hold, macro_hold = uncertainty["min"]
            clock_setup, macro_setup = uncertainty["max"]
            label = f"{mode} {role}"
            for side, value, limit in (("hold", clock_hold, limit_hold), ("setup", clock_setup, limit_setup)):
                if value < limit - 5e-5:
                    print(f"FAIL {label}: {side} uncertainty {value:.4f} ns at a register, below the limit {limit:g}")
                    failures += 1
            clock_hold = max(clock_hold, limit_hold)
            clock_setup = max(clock_setup, limit_setup)
            required = clock_hold + largest * (1.0 - early)
            print(f"{label}: early factor {early}, clock hold {clock_hold:.4f} setup {clock_setup:.4f} ns, "
                  f"hold margin needed {required:.4f} ns at {len(clock_pins)} macro clock pins")
            if not clock_pins:
                print(f"FAIL {label}: no connected macro clock pin")
                failures += 1
            figures = pin_figures(written)
            for pin in clock_pins:
                sides = figures.get(pin, {})
                if sorted(sides) != ["hold", "setup"]:
                    given = " and ".join(f"-{side}" for side in sorted(sides)) or "nothing"
                    print(f"FAIL {label}: set_clock_uncertainty gives {given} alone at {pin}, not both -setup and -hold")
                    failures += 1
            print(f"  pin figures: {sum(len(figures.get(pin, {})) == 2 for pin in clock_pins)} of "
                  f"{len(clock_pins)} clock pins carry both a setup and a hold figure")
            for side, needed, measured in (("hold", required, macro_hold), ("setup", clock_setup, macro_setup)):
                seen = {}
                for pin, value in measured:
                    seen[pin] = min(value, seen.get(pin, value))
                missing = [pin for pin in clock_pins if pin not in seen]
                if missing:
                    print(f"FAIL {label}: no {side} path seen at {' '.join(missing)}")
                    failures += 1
                short = {pin: value for pin, value in seen.items() if value < needed - 5e-5}
                for pin, value in sorted(short.items()):
                    print(f"FAIL {label}: {side} uncertainty {value:.4f} ns at {pin}, below {needed:.4f}")
                failures += len(short)
                if seen:
                    print(f"  {side}: {len(seen)} clock pins, uncertainty {min(seen.values()):.4f} to "
                          f"{max(seen.values()):.4f} ns")
    if failures:
        print(f"FAIL {failures} findings")
        return 1
    print("PASS every macro clock pin carries a setup and a hold figure, and holds the view's hold margin "
          "and the clock's setup uncertainty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
