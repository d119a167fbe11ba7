#!/usr/bin/env python3
"""Draw the placement of a database with each unit in its own colour and the clock roots and gates marked."""
import argparse
import collections
import os
import subprocess
import tempfile

import klayout.db as db
import klayout.lay as lay

# Registers keep their unit's instance name through flat synthesis, and the logic between them does not, so
# each unnamed cell takes the unit that most of its neighbours on shared nets hold, in a few rounds.
DUMP = r"""
import odb
database = odb.dbDatabase.create()
odb.read_db(database, "{database}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
with open("{cells}", "w") as out:
    for inst in block.getInsts():
        box = inst.getBBox()
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL") or master.getName().startswith("sg13g2_fill"):
            continue
        out.write("%s %s %.2f %.2f %.2f %.2f\n" % (inst.getName(), master.getName(), box.xMin() / dbu,
                  box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
with open("{nets}", "w") as out:
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        names = [iterm.getInst().getName() for iterm in net.getITerms()]
        if 2 <= len(names) <= 32:
            out.write(" ".join(names) + "\n")
"""

UNITS = {
    "u_aligner": ("frame aligner", 0x1f77b4),
    "u_frame_buffer": ("frame buffer", 0x17becf),
    "u_timetag": ("time tags", 0x9467bd),
    "u_event_log": ("event log", 0xbcbd22),
    "u_poly_engine": ("polynomial engine", 0x8c564b),
    "u_sample_window": ("sample window", 0xe377c2),
    "u_lane0": ("Farrow lane 0", 0xff7f0e),
    "u_lane1": ("Farrow lane 1", 0xd62728),
    "u_rotator": ("rotator", 0x2ca02c),
    "u_nco": ("NCO", 0x98df8a),
    "u_phase_detector": ("phase detector", 0x006400),
    "u_loop_filter": ("loop filter", 0x7f7f7f),
    "u_registers": ("registers", 0x393b79),
    "u_axi_slave": ("AXI slave", 0x637939),
}
ROOT_PREFIXES = ("u_dsp_root", "u_adc_root", "u_cfg_root", "clk_dsp_", "clk_adc_", "clk_cfg_", "scan_clk_")


def unit_of(name):
    head = name.split(".")[0]
    return head if head in UNITS else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as scratch:
        cells_path = os.path.join(scratch, "cells.txt")
        nets_path = os.path.join(scratch, "nets.txt")
        script = os.path.join(scratch, "dump.py")
        with open(script, "w") as handle:
            handle.write(DUMP.format(database=os.path.abspath(args.database), cells=cells_path, nets=nets_path))
        subprocess.run(["openroad", "-no_init", "-exit", "-python", script], check=True, capture_output=True)

        cells = {}
        for line in open(cells_path):
            name, master, *box = line.split()
            cells[name] = (master, [float(value) for value in box])
        neighbours = collections.defaultdict(list)
        for line in open(nets_path):
            names = line.split()
            for name in names:
                neighbours[name].extend(other for other in names if other != name)
    if not cells:
        raise SystemExit("placement picture: no cells read from " + args.database)

    # UNIT OF EACH CELL
    unit = {name: unit_of(name) for name in cells}
    for _ in range(6):
        changed = 0
        for name, current in list(unit.items()):
            if current is not None:
                continue
            votes = collections.Counter(unit[other] for other in neighbours[name] if unit.get(other))
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break

    # DRAWING
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("placement")
    layers = {}
    numbers = {}
    for number, key in enumerate(list(UNITS) + ["other", "macro", "gate", "root"], start=1):
        layers[key] = layout.layer(db.LayerInfo(number, 0, key))
        numbers[key] = number
    for name, (master, (x0, y0, x1, y1)) in cells.items():
        box = db.DBox(x0, y0, x1, y1)
        if master.startswith("RM_IHPSG13"):
            key = "macro"
        elif master == "sg13g2_slgcp_1" and not name.startswith(("u_dsp_root", "u_adc_root", "u_cfg_root")):
            key = "gate"
            box = box.enlarged(6, 6)
        elif name.startswith(ROOT_PREFIXES):
            key = "root"
            box = box.enlarged(10, 10)
        else:
            key = unit[name] or "other"
        top.shapes(layers[key]).insert(box)

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    colors = {key: color for key, (_, color) in UNITS.items()}
    colors.update({"other": 0xc8c8c8, "macro": 0x404040, "gate": 0x000000, "root": 0xff00ff})
    for key, number in numbers.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = 0xe0e0e0 if key == "macro" else colors[key]
        node.frame_color = colors[key]
        node.dither_pattern = 0
        node.name = UNITS[key][0] if key in UNITS else key
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, args.width, int(args.width * 0.66))
    counts = collections.Counter(unit[name] or "other" for name in cells)
    print("placement picture: " + ", ".join(f"{key} {count}" for key, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
