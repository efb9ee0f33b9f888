#!/usr/bin/env python3
"""Lane power sources at the top's via stacks."""

import argparse
import sys

from config_section import update_section

BEGIN = "# BEGIN lane power sources, written by scripts/lane_ir_sources.py"
END = "# END lane power sources"


def centres(first, pitch, limit):
    values = []
    value = first
    while value < limit:
        values.append(round(value, 3))
        value += pitch
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--mesh-pitch", type=float, required=True)
    parser.add_argument("--mesh-offset", type=float, required=True)
    parser.add_argument("--mesh-width", type=float, required=True)
    parser.add_argument("--mesh-spacing", type=float, required=True)
    parser.add_argument("--core-bottom", type=float, required=True)
    parser.add_argument("--lane-bottom", type=float, required=True)
    parser.add_argument("--lane-pitch", type=float, required=True)
    parser.add_argument("--lane-width", type=float, required=True)
    parser.add_argument("--lane-height", type=float, required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    # Check every lane row sees the same strap heights
    phase = (args.lane_pitch / args.mesh_pitch) % 1.0
    if min(phase, 1.0 - phase) > 1e-6:
        print(f"FAIL lane-ir-sources: lane pitch {args.lane_pitch} is not a multiple of the mesh pitch "
              f"{args.mesh_pitch}, so the lanes see different feed points")
        return 1

    # Find M8 strap centres in lane coordinates
    # pdngen puts the first strap of a pair, VSS, at the offset (its centre)
    # and VDD one width and one spacing above it, on M8 as on the lane's M5.
    vss_top = args.core_bottom + args.mesh_offset
    vdd_top = vss_top + args.mesh_width + args.mesh_spacing
    rows = {}
    for net, top in (("VDD", vdd_top), ("VSS", vss_top)):
        first = (top - args.lane_bottom) % args.mesh_pitch
        rows[net] = centres(first, args.mesh_pitch, args.lane_height)

    # Read the lane's M5 supply pins
    pins = {"VDD": [], "VSS": []}
    try:
        with open(args.pins) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 5 or fields[0] not in pins:
                    print(f"FAIL lane-ir-sources: {args.pins} line {number} is not 'NET x0 y0 x1 y1'")
                    return 1
                pins[fields[0]].append(tuple(float(value) for value in fields[1:]))
    except OSError as error:
        print(f"FAIL lane-ir-sources: {error}")
        return 1
    for net in pins:
        if not pins[net]:
            print(f"FAIL lane-ir-sources: {args.pins} has no {net} pin")
            return 1

    # Put a feed point where an M8 strap crosses a pin of its own net
    # The top's via stack needs the whole M8 strap width on the pin.
    half = args.mesh_width / 2
    points = {}
    for net in ("VDD", "VSS"):
        found = set()
        for y in rows[net]:
            for x0, y0, x1, y1 in pins[net]:
                if y0 <= y - half and y + half <= y1:
                    found.add((round((x0 + x1) / 2, 3), y))
        points[net] = sorted(found, key=lambda point: (point[1], point[0]))

    # Write the section
    lines = [BEGIN,
             f"# The top's M8 straps cross every lane at the same heights (mesh pitch {args.mesh_pitch} um,",
             f"# {round(args.lane_pitch / args.mesh_pitch)} to a lane pitch), with a via stack to every lane M5 "
             "pin of the same net.",
             "# The lane is fed only at those points.",
             "[power]",
             "macro_mw = { fakeram7_256x32 = 2.0, fakeram_256x128 = 6.0, fakeram_256x64 = 4.0, "
             "fakeram7_64x256 = 6.0, fakeregfile_64x64 = 2.0 }"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        for y in rows[net]:
            row = [x for x, row_y in points[net] if row_y == y]
            if row:
                lines.append("    " + ", ".join(f'["M5", {x:.3f}, {y:.3f}]' for x in row) + ",")
        lines.append("]")
    lines.append(END)
    section = "\n".join(lines) + "\n"

    count = sum(len(points[net]) for net in points)
    return update_section(args.config, BEGIN, END, section, args.check, "lane-ir-sources", count)


if __name__ == "__main__":
    sys.exit(main())
