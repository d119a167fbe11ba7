import argparse
import collections
import json
import os
import re
import sys

import klayout.db as db

CHECK_PASSED = 0
CHECK_FAILED = 1
CHECK_NOT_RUN = 2
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


class NotRun(Exception):
    pass


# LEF
# The macro's size, each pin's shapes by layer, and the obstructions, in database units
def read_lef(path, units):
    if not os.path.exists(path):
        raise NotRun(f"{path} is missing")
    macro, pins, obstructions, size = None, {}, [], None
    pin, layer, section = None, None, None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                pin, section = words[1], "pin"
                pins[pin] = {"direction": None, "use": None, "boxes": []}
            elif words[0] == "DIRECTION" and section == "pin":
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE" and section == "pin":
                pins[pin]["use"] = words[1]
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if len(words) != 5:
                    raise NotRun(f"{path} line {number}: a RECT that the check does not read")
                box = [layer] + [round(float(value) * units) for value in words[1:]]
                (pins[pin]["boxes"] if section == "pin" else obstructions).append(box)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                section = None
            elif words[0] in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "PORT", "END", "VERSION", "BUSBITCHARS",
                              "DIVIDERCHAR", "UNITS", "DATABASE", "SHAPE"):
                continue
            else:
                raise NotRun(f"{path} line {number}: '{words[0]}' is not read by the check")
    if macro != "drfe" or size is None:
        raise NotRun(f"{path} has no macro drfe with a size")
    return size, pins, obstructions


# GDS
# Pin shapes carry their port's name as property 1; the outline is the DIEAREA shape.
def read_gds(path, map_path, top_name):
    if not os.path.exists(path):
        raise NotRun(f"{path} is missing")
    pin_layers, outline_layer = {}, None
    with open(map_path) as layer_map:
        for line in layer_map:
            fields = line.split()
            if len(fields) == 4 and fields[1] == "PIN,LEFPIN":
                pin_layers[(int(fields[2]), int(fields[3]))] = fields[0]
            elif len(fields) == 4 and fields[0] == "DIEAREA":
                outline_layer = (int(fields[2]), int(fields[3]))
    if not pin_layers or outline_layer is None:
        raise NotRun(f"{map_path} gives no pin or outline layers")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise NotRun(f"{path} has no cell {top_name}")
    scale = round(layout.dbu * 1000) if layout.dbu < 1 else None
    outline, pins = None, collections.defaultdict(list)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key == outline_layer:
            boxes = [shape.box for shape in top.shapes(index).each() if shape.is_box()]
            if len(boxes) != 1:
                raise NotRun(f"{path} has {len(boxes)} outline shapes")
            outline = boxes[0]
        elif key in pin_layers:
            for shape in top.shapes(index).each():
                name = shape.property(1)
                if not shape.is_box() or name is None:
                    raise NotRun(f"{path}: a pin shape on {pin_layers[key]} without a box or a port name")
                box = shape.box
                pins[name].append([pin_layers[key]] + [value * scale for value in (box.left, box.bottom, box.right,
                                                                                      box.top)])
    if outline is None:
        raise NotRun(f"{path} has no outline shape")
    return [value * scale for value in (outline.left, outline.bottom, outline.right, outline.top)], pins


def overlaps(first, second):
    return first[0] == second[0] and first[1] < second[3] and second[1] < first[3] and first[2] < second[4] \
        and second[2] < first[4]


def compare(lef_path, gds_path, database, map_path):
    units = database["units"]
    size, lef_pins, obstructions = read_lef(lef_path, units)
    gds_outline, gds_pins = read_gds(gds_path, map_path, "drfe")
    die = database["die"]
    problems = []
    facts = [f"database {database['database']}", f"LEF {lef_path}", f"GDS {gds_path}"]

    # OUTLINE
    width, height = die[2] - die[0], die[3] - die[1]
    facts.append(f"size {width / units:.3f} x {height / units:.3f} um in the database")
    if die[:2] != [0, 0] or size != (width, height):
        problems.append(f"MISMATCH size: LEF {size[0] / units:.3f} x {size[1] / units:.3f} um, database"
                        f" {width / units:.3f} x {height / units:.3f} um from ({die[0]}, {die[1]})")
    if gds_outline != die:
        problems.append(f"MISMATCH outline: GDS {gds_outline}, database {die}")

    # PINS
    names = set(database["pins"]) | set(lef_pins) | set(gds_pins)
    for name in sorted(names):
        where = [label for label, pins in (("database", database["pins"]), ("LEF", lef_pins), ("GDS", gds_pins))
                 if name not in pins]
        if where:
            problems.append(f"MISSING {name}: not in the {' and '.join(where)}")
            continue
        expected = sorted(database["pins"][name]["boxes"])
        lef_boxes, gds_boxes = sorted(lef_pins[name]["boxes"]), sorted(gds_pins[name])
        for label, boxes in (("LEF", lef_boxes), ("GDS", gds_boxes)):
            if boxes == expected:
                continue
            if sorted(box[0] for box in boxes) != sorted(box[0] for box in expected):
                problems.append(f"MISMATCH {name} layer: {label} {sorted({box[0] for box in boxes})}, database"
                                f" {sorted({box[0] for box in expected})}")
            else:
                problems.append(f"MISMATCH {name} shape: {label} {boxes[:2]}, database {expected[:2]}")
        direction = database["pins"][name]["direction"]
        if lef_pins[name]["direction"] != direction or lef_pins[name]["use"] != database["pins"][name]["use"]:
            problems.append(f"MISMATCH {name} direction: LEF {lef_pins[name]['direction']} {lef_pins[name]['use']},"
                            f" database {direction} {database['pins'][name]['use']}")

    # REACH
    # No obstruction covers a pin on its layer, a signal pin touches the outline, and nothing is above TopMetal1.
    for name, pin in sorted(lef_pins.items()):
        for box in pin["boxes"]:
            if box[0] not in BLOCKED_LAYERS:
                problems.append(f"MISMATCH {name} layer: {box[0]} is above the block's layers")
            if any(overlaps(box, obstruction) for obstruction in obstructions):
                problems.append(f"BLOCKED {name}: an obstruction on {box[0]} covers the pin")
            if pin["use"] == "SIGNAL" and not (box[1] == die[0] or box[2] == die[1] or box[3] == die[2]
                                               or box[4] == die[3]):
                problems.append(f"BLOCKED {name}: the pin does not reach the outline")
    layers = sorted({obstruction[0] for obstruction in obstructions})
    if layers != sorted(BLOCKED_LAYERS):
        problems.append(f"MISMATCH obstructions: on {layers}, not {sorted(BLOCKED_LAYERS)}")

    # SIDES
    sides = collections.Counter()
    for name, pin in database["pins"].items():
        for box in pin["boxes"]:
            if pin["use"] == "SIGNAL":
                side = "west" if box[1] == die[0] else "east" if box[3] == die[2] else \
                    "south" if box[2] == die[1] else "north" if box[4] == die[3] else "inside"
                sides[f"{side} {box[0]}"] += 1
            else:
                sides[f"{pin['use'].lower()} {box[0]}"] += 1
    facts += [f"pins {key}: {count}" for key, count in sorted(sides.items())]

    # PIN MAP
    # Each port or bus by side and layer, with the span of its pin centres along the edge in um
    groups = collections.defaultdict(list)
    for name, pin in database["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        box = pin["boxes"][0]
        side = "west" if box[1] == die[0] else "east" if box[3] == die[2] else \
            "south" if box[2] == die[1] else "north" if box[4] == die[3] else "inside"
        along = (box[2] + box[4]) / 2 if side in ("west", "east") else (box[1] + box[3]) / 2
        bit = re.search(r"\[(\d+)\]$", name)
        groups[(re.sub(r"\[\d+\]$", "", name), side, box[0])].append((int(bit.group(1)) if bit else 0,
                                                                         along / units))
    for (group, side, layer), positions in sorted(groups.items(), key=lambda item: (item[0][1], min(item[1]))):
        positions.sort()
        facts.append(f"PINMAP {group} {side} {layer} {len(positions)} bit {positions[0][0]} at {positions[0][1]:.3f}"
                     f" bit {positions[-1][0]} at {positions[-1][1]:.3f}")
    facts.append(f"ports {len(database['pins'])}, obstruction rectangles {len(obstructions)}")
    return facts, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    try:
        if not os.path.exists(arguments.database):
            raise NotRun(f"{arguments.database} is missing")
        with open(arguments.database) as pins:
            database = json.load(pins)
        facts, problems = compare(arguments.lef, arguments.gds, database, arguments.map)
    except NotRun as error:
        with open(arguments.report, "w") as report:
            report.write(f"ERROR {error}\nThe check did not run.\n")
        print(f"handoff_lef_check: {error}", file=sys.stderr)
        sys.exit(CHECK_NOT_RUN)
    lines = facts + problems + [f"FIGURE handoff_lef_mismatches {len(problems)}",
                                "HANDOFF LEF " + ("FAIL" if problems else "PASS")]
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[-12:]))
    sys.exit(CHECK_FAILED if problems else CHECK_PASSED)


main()
