#!/usr/bin/env python3
"""Cluster power sources at the chip's Pad-layer straps."""

import argparse
import sys

from config_section import update_section

BEGIN = "# BEGIN cluster power sources, written by scripts/cluster_ir_sources.py"
END = "# END cluster power sources"
STEPS = {1: "every", 2: "every second", 3: "every third", 4: "every fourth"}


def centres(first, pitch, low, high):
    values = []
    value = first
    while value <= high:
        if value >= low:
            values.append(round(value, 3))
        value += pitch
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--die-width", type=float, required=True)
    parser.add_argument("--die-height", type=float, required=True)
    parser.add_argument("--core-bottom", type=float, required=True)
    parser.add_argument("--mesh-pitch", type=float, required=True)
    parser.add_argument("--mesh-offset", type=float, required=True)
    parser.add_argument("--mesh-width", type=float, required=True)
    parser.add_argument("--mesh-spacing", type=float, required=True)
    parser.add_argument("--feed-step", type=int, default=2, choices=sorted(STEPS))
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    # Find strap centres of each rail
    # pdngen puts the VSS strap of a pair at the offset (its centre) and VDD
    # one width and one spacing further, on M9 from the core's west edge and
    # on M8 from its south edge.
    core_top = args.die_height - args.core_bottom
    half = args.mesh_width / 2
    first = {"VSS": args.mesh_offset, "VDD": args.mesh_offset + args.mesh_width + args.mesh_spacing}
    columns = {}
    rows = {}
    for net, offset in first.items():
        columns[net] = centres(offset, args.mesh_pitch, half, args.die_width - half)
        rows[net] = centres(args.core_bottom + offset, args.mesh_pitch, args.core_bottom + half, core_top - half)

    # Keep the rows under the chip's Pad straps
    # The chip's Pad straps lie over one M8 strap of their rail in every
    # feed step, VSS from the first and VDD from the second, so that the two
    # rails alternate.
    feeds = {"VSS": rows["VSS"][0::args.feed_step], "VDD": rows["VDD"][1::args.feed_step]}

    # Write the section
    lines = [BEGIN,
             f"# The chip's Pad straps feed the M9 mesh (pitch {args.mesh_pitch} um) through V9 where they cross an M9",
             f"# strap of their rail. They lie over {STEPS[args.feed_step]} M8 strap of their rail, VSS and VDD in turn.",
             "[power]"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        for y in feeds[net]:
            points = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x in columns[net])
            lines.append(f"    {points},")
        lines.append("]")
    lines.append(END)
    section = "\n".join(lines) + "\n"

    count = sum(len(feeds[net]) * len(columns[net]) for net in feeds)
    return update_section(args.config, BEGIN, END, section, args.check, "cluster-ir-sources", count)


if __name__ == "__main__":
    sys.exit(main())
