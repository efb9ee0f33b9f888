#!/usr/bin/env python3
"""SRAM pin pads of the lane"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.rdb as rdb

M4 = (40, 0)
RULE = "M4.W.3"


def fail(message):
    print(f"FAIL sram_pin_pads: {message}")
    sys.exit(1)


def lef_m4_pins(path):
    rects = []
    layer = None
    in_pin = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                in_pin = True
            elif words[0] in ("OBS", "END") and len(words) == 1:
                in_pin = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and in_pin and layer == "M4":
                rects.append(db.DBox(*(float(value) for value in words[1:5])))
    return rects


def rule_lines(deck):
    # Take the rule from the kit's deck as it stands, with the layer it reads
    with open(deck) as stream:
        lines = stream.read().splitlines()
    layer = [line for line in lines if re.match(r"^m4\s*=\s*input\(40,\s*0\)", line)]
    rule = [line for line in lines if f'"{RULE}"' in line]
    if len(layer) != 1 or len(rule) != 1:
        fail(f"{deck}: expected one m4 layer line and one {RULE} line, found {len(layer)} and {len(rule)}")
    variables = set(re.findall(r"\b(m4\w+)\.", rule[0])) - {"m4"}
    helpers = [line for line in lines if any(re.match(rf"^{name}\s*=", line) for name in variables)]
    if len(helpers) != len(variables):
        fail(f"{deck}: {RULE} uses {sorted(variables)}, defined on {len(helpers)} lines")
    return layer + helpers + rule


def main():
    parser = argparse.ArgumentParser(description="Run the M4 width rule on the lane with its SRAM pins drawn")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--no-pins", action="store_true", help="leave the SRAM pins out")
    parser.add_argument("--lone-pad", action="store_true",
                        help="add one lone 0.274 x 0.096 um M4 via pad, as a strap ending over a bar left them")
    args = parser.parse_args()

    for path in (args.gds, args.lef_dir, args.deck):
        if not os.path.exists(path):
            fail(f"{path} is missing")
    os.makedirs(args.work, exist_ok=True)

    # Read the lane's M4
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    layer = layout.find_layer(*M4)
    if layer is None:
        fail(f"{args.gds} has no M4")
    metal = db.Region(top.begin_shapes_rec(layer))
    print(f"Read {args.gds}: {metal.count()} M4 shapes")

    # Draw the SRAM pins at each placement
    pins = db.Region()
    macros = 0
    for instance in top.each_inst():
        lef = os.path.join(args.lef_dir, instance.cell.name + ".lef")
        if not instance.cell.name.startswith("fake") or not os.path.exists(lef):
            continue
        if not instance.cell.is_empty():
            fail(f"{instance.cell.name} has a layout, so its pins are not needed")
        macros += 1
        for box in lef_m4_pins(lef):
            pins.insert((instance.dcplx_trans * box).to_itype(layout.dbu))
    if macros == 0:
        fail(f"no SRAM instance found in {args.gds}")
    print(f"Drew {pins.count()} M4 pin shapes of {macros} SRAM instances"
          + (", left out" if args.no_pins else ""))
    if not args.no_pins:
        metal += pins

    # Add a lone via pad with no M4 within 0.25 um
    if args.lone_pad:
        pad = None
        for step in range(4, 300):
            x = step * 0.5
            trial = db.DBox(x, 0.1, x + 0.274, 0.196)
            if metal.interacting(db.Region(trial.enlarged(0.25, 0.25).to_itype(layout.dbu))).is_empty():
                pad = trial.to_itype(layout.dbu)
                break
        if pad is None:
            fail("no free place for the lone pad along the south edge")
        metal.insert(pad)
        print(f"Added a lone M4 pad at {pad.to_dtype(layout.dbu)}")

    # Write the layer and run the rule on it
    merged = os.path.join(args.work, "lane_m4.gds")
    out = db.Layout()
    out.dbu = layout.dbu
    cell = out.create_cell(top.name)
    cell.shapes(out.layer(*M4)).insert(metal)
    out.write(merged)
    report = os.path.join(args.work, "sram_pin_pads.lyrdb")
    deck = os.path.join(args.work, "sram_pin_pads.drc")
    with open(deck, "w") as stream:
        stream.write(f'source("{merged}", "{top.name}")\nreport("{RULE}", "{report}")\n')
        stream.write("\n".join(rule_lines(args.deck)) + '\nputs "RULE DONE"\n')
    run = subprocess.run(["klayout", "-b", "-r", deck], capture_output=True, text=True)
    if run.returncode != 0 or "RULE DONE" not in run.stdout:
        fail(f"klayout stopped on {deck}: {run.stdout[-400:]} {run.stderr[-400:]}")

    # Count the markers
    database = rdb.ReportDatabase("")
    database.load(report)
    markers = []
    for item in database.each_item():
        for value in item.each_value():
            markers.append(str(value))
    if markers:
        fail(f"{RULE} on the lane with{'out' if args.no_pins else ''} its SRAM pins: {len(markers)} markers, "
             f"first {markers[0]}")
    print(f"PASS sram_pin_pads: {RULE} on the lane with{'out' if args.no_pins else ''} its SRAM pins: 0 markers")


if __name__ == "__main__":
    main()
