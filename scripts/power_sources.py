#!/usr/bin/env python3
"""Feed points of the sign-off IR check at both ends of every met5 strap."""
import argparse
import re
import sys

BEGIN = "# feed points, written by scripts/power_sources.py from the routed DEF"
END = "# end of feed points"


def strap_ends(def_path, layer, inset):
    nets = {}
    units = None
    net = None
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
                continue
            match = re.search(r"(?:ROUTED|NEW) %s (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)" % layer, line)
            if not match:
                continue
            x0, y0 = int(match.group(2)), int(match.group(3))
            x1 = x0 if match.group(4) == "*" else int(match.group(4))
            y1 = y0 if match.group(5) == "*" else int(match.group(5))
            if y0 != y1:
                continue
            west, east = min(x0, x1), max(x0, x1)
            points = nets.setdefault(net, [])
            points.append((west / units + inset, y0 / units))
            points.append((east / units - inset, y0 / units))
    if units is None or not nets:
        sys.exit(f"power_sources: no {layer} straps found in {def_path}")
    return nets


def table(nets):
    lines = [BEGIN]
    for net in sorted(nets):
        points = sorted(nets[net], key=lambda point: (point[1], point[0]))
        items = ", ".join(f'["met5", {x:.2f}, {y:.2f}]' for x, y in points)
        lines.append(f"sources.{net} = [{items}]")
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", default="signoff/pxe100.toml")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--layer", default="met5")
    parser.add_argument("--inset", type=float, default=0.5)
    args = parser.parse_args()

    wanted = table(strap_ends(args.def_path, args.layer, args.inset))
    text = open(args.config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    found = pattern.search(text)
    if found is None:
        sys.exit(f"power_sources: {args.config} has no feed point table")
    counts = ", ".join(f"{line.split(' = ')[0]} {line.count('[') - 1}" for line in wanted.splitlines()[1:-1])
    if args.check:
        if found.group(0) != wanted:
            sys.exit(f"power_sources: the feed points in {args.config} differ from the straps of {args.def_path}")
        print(f"power_sources: {args.config} feeds every strap end of {args.def_path} ({counts})")
        return
    with open(args.config, "w") as handle:
        handle.write(text[:found.start()] + wanted + text[found.end():])
    print(f"power_sources: wrote {counts} to {args.config}")


if __name__ == "__main__":
    main()
