#!/usr/bin/env python3
"""Write the top's power sources into signoff/kva_top.toml for a die of the given size.

Usage: scripts/power_sources.py WIDTH_UM HEIGHT_UM [signoff/kva_top.toml]

The bumps stand on a 50 um checkerboard from (9.35, 40), VDD first, so that a column of bumps
stands within 2.6 um of every slice's middle. Each bump feeds the M9 straps
of its rail whose middle lies under its 16 um pad, at the bump's row and 6 um above and below,
where the M8 straps cross them. The flow's IR stage (flow/ir_top.tcl) places the same points.
"""
import re
import sys

PITCH = 50.0
PAD = 16.0
STRAP_PITCH = 10.0
STRAP_OFFSET = {"VDD": 7.08, "VSS": 2.08}
STRAP_WIDTH = 4.0
CORE_MARGIN = 1.08
ORIGIN = (9.35, 40.0)
ROWS = (-6.0, 0.0, 6.0)


def points(width, height):
    found = {"VDD": [], "VSS": []}
    column = 0
    x = ORIGIN[0]
    while x + PAD / 2 <= width:
        row = 0
        y = ORIGIN[1]
        while y + PAD / 2 <= height:
            net = "VSS" if (column + row) % 2 else "VDD"
            middle = STRAP_OFFSET[net]
            while middle + STRAP_WIDTH / 2 <= width - CORE_MARGIN:
                if abs(middle - x) <= PAD / 2:
                    for step in ROWS:
                        found[net].append((middle, y + step))
                middle += STRAP_PITCH
            y += PITCH
            row += 1
        x += PITCH
        column += 1
    return found


def block(net, spots):
    lines = [f"sources.{net} = ["]
    for start in range(0, len(spots), 6):
        group = spots[start:start + 6]
        lines.append("  " + ", ".join(f'["M9", {x:.2f}, {y:.1f}]' for x, y in group) + ",")
    lines.append("]")
    return "\n".join(lines)


def main():
    width = float(sys.argv[1])
    height = float(sys.argv[2])
    path = sys.argv[3] if len(sys.argv) > 3 else "signoff/kva_top.toml"
    text = open(path).read()
    found = points(width, height)
    for net in ("VDD", "VSS"):
        pattern = re.compile(rf"^sources\.{net} = \[\n.*?^\]", re.S | re.M)
        if not pattern.search(text):
            sys.exit(f"{path}: no sources.{net} list to replace")
        text = pattern.sub(block(net, found[net]), text)
    open(path, "w").write(text)
    print(f"{path}: VDD {len(found['VDD'])} points, VSS {len(found['VSS'])} points for {width} x {height} um")


if __name__ == "__main__":
    main()
