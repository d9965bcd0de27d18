#!/usr/bin/env python3
# ===========================================================================
# bumps.py : supply bump array, straps and IR source points
# ===========================================================================
"""Write the bump array of pan_mask for the power grid and for sign-off.

One array of bumps at a 50 um pitch covers the L-shaped outline, VDD and VSS
alternating in a checkerboard, so each rail's bumps are 70.7 um apart on the
diagonal. Every bump column carries a VDD and a VSS strap on M9 and every bump
row a pair on M8, one each side of the bump centre, both under the pad. The
sources of a bump are points on its own rail's M9 strap under its pad.
"""

import argparse
import math

PITCH = 50.0          # bump pitch in both directions
PAD = 16.0            # bump pad width
STRAP_WIDTH = 2.0     # M8 and M9 strap width
STRAP_OFFSET = 4.0    # strap centre from the bump centre, VDD below or west
POINT_STEP = 4.0      # source points along the strap under the pad


def array_origin(side):
    """First bump centre, so that the array is centred on the bounding box."""
    count = math.floor((side - PAD) / PITCH)
    return (side - count * PITCH) / 2.0, count + 1


def inside_l(x, y, side):
    """The whole pad lies in the L (the north-east quarter is the notch)."""
    half = side / 2.0
    low, high = x - PAD / 2, x + PAD / 2
    bottom, top = y - PAD / 2, y + PAD / 2
    if low < 0 or bottom < 0 or high > side or top > side:
        return False
    return not (high > half and top > half)


def bumps(side):
    """(column, row, x, y, net) of every bump on the L."""
    origin, count = array_origin(side)
    found = []
    for column in range(count):
        for row in range(count):
            x = origin + column * PITCH
            y = origin + row * PITCH
            if inside_l(x, y, side):
                net = "VDD" if (column + row) % 2 == 0 else "VSS"
                found.append((column, row, x, y, net))
    return found


def sources(side):
    points = {"VDD": [], "VSS": []}
    for _column, _row, x, y, net in bumps(side):
        strap_x = x - STRAP_OFFSET if net == "VDD" else x + STRAP_OFFSET
        steps = int(PAD / 2 // POINT_STEP)
        for step in range(-steps, steps + 1):
            points[net].append(("M9", strap_x, y + step * POINT_STEP))
    return points


def write_toml(side, path):
    points = sources(side)
    lines = [
        "# " + "=" * 75,
        "# bumps.toml : supply bumps as IR sources, written by scripts/bumps.py",
        "# " + "=" * 75,
        "",
        f"# Die side {side:.2f} um, bump pitch {PITCH:.0f} um, checkerboard VDD/VSS.",
        "# Do not edit: run scripts/bumps.py again after the outline changes.",
        "",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_tcl(side, path):
    origin, count = array_origin(side)
    lines = [
        "# bump array for the power grid, written by scripts/bumps.py",
        f"set bump_pitch        {PITCH}",
        f"set bump_origin       {origin:.3f}",
        f"set bump_count        {count}",
        f"set bump_strap_width  {STRAP_WIDTH}",
        f"set bump_strap_offset {STRAP_OFFSET}",
        "set bumps {",
    ]
    for column, row, x, y, net in bumps(side):
        lines.append(f"  {{{column} {row} {x:.3f} {y:.3f} {net}}}")
    lines.append("}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--side", type=float, required=True, help="die side in um")
    parser.add_argument("--tcl", help="bump list for the power grid script")
    parser.add_argument("--toml", help="power sources for sign-off")
    args = parser.parse_args()
    if args.tcl:
        write_tcl(args.side, args.tcl)
    if args.toml:
        write_toml(args.side, args.toml)
    for net in ("VDD", "VSS"):
        count = sum(1 for bump in bumps(args.side) if bump[4] == net)
        print(f"bumps {net}: {count}")


if __name__ == "__main__":
    main()
