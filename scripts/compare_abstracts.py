#!/usr/bin/env python3
"""Compare two abstracts of the block: outline, pins and layers must be equal."""
import re
import sys


def read_abstract(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if not size:
        raise SystemExit(f"{path}: no SIZE")
    pins = {}
    antenna = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        lines = [line.strip() for line in pin.group(2).splitlines() if line.strip()]
        antenna[pin.group(1)] = [line for line in lines if line.startswith("ANTENNA")]
        pins[pin.group(1)] = [line for line in lines if not line.startswith("ANTENNA")]
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.S | re.M)
    layers = sorted(set(re.findall(r"LAYER\s+(\S+)", obstruction.group(1)))) if obstruction else []
    return {"size": size.groups(), "origin": origin.groups() if origin else ("0", "0"), "pins": pins, "antenna": antenna,
            "obstruction": obstruction.group(1).split() if obstruction else [], "layers": layers}


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_abstracts.py BEFORE.lef AFTER.lef")
    before, after = (read_abstract(path) for path in sys.argv[1:])
    faults = []
    for key in ("size", "origin", "layers"):
        if before[key] != after[key]:
            faults.append(f"{key}: {before[key]} against {after[key]}")
    for name in sorted(set(before["pins"]) | set(after["pins"])):
        if name not in before["pins"] or name not in after["pins"]:
            faults.append(f"pin {name} only in one abstract")
        elif before["pins"][name] != after["pins"][name]:
            faults.append(f"pin {name}: direction, use, layer or shapes differ")
    antenna = sum(1 for name in after["antenna"] if before["antenna"].get(name) != after["antenna"][name])
    print(f"outline {' x '.join(after['size'])} um, {len(after['pins'])} pins, obstruction layers {', '.join(after['layers'])}")
    print(f"obstructions {'equal' if before['obstruction'] == after['obstruction'] else 'differ'}, "
          f"antenna figures differ on {antenna} pins")
    for fault in faults:
        print(f"differs: {fault}")
    print("abstracts " + ("differ" if faults else "agree in outline, pins and layers"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
