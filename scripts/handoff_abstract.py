import argparse
import sys

import odb

BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"


# Rectangles of the outline less the holes, in horizontal bands merged where their free spans match
def subtract(outline, holes):
    x0, y0, x1, y1 = outline
    edges = sorted({y0, y1} | {y for hole in holes for y in (hole[1], hole[3]) if y0 < y < y1})
    bands = []
    for low, high in zip(edges, edges[1:]):
        covered = sorted((hole[0], hole[2]) for hole in holes if hole[1] <= low and hole[3] >= high)
        spans, start = [], x0
        for left, right in covered:
            if left > start:
                spans.append((start, left))
            start = max(start, right)
        if start < x1:
            spans.append((start, x1))
        if bands and bands[-1][1] == low and bands[-1][2] == spans:
            bands[-1][1] = high
        else:
            bands.append([low, high, spans])
    return [(left, low, right, high) for low, high, spans in bands for left, right in spans]


def microns(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("lef")
    arguments = parser.parse_args()

    database = odb.read_db(odb.dbDatabase.create(), arguments.database)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    outline = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    if outline[:2] != (0, 0):
        sys.exit(f"handoff_abstract: the die of {arguments.database} does not start at 0 0")

    # PINS
    pins = []
    for term in sorted(block.getBTerms(), key=lambda term: term.getName()):
        boxes = []
        for pin in term.getBPins():
            for box in pin.getBoxes():
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if not boxes:
            sys.exit(f"handoff_abstract: port {term.getName()} has no pin shape")
        if {box[0] for box in boxes} - set(BLOCKED_LAYERS):
            sys.exit(f"handoff_abstract: port {term.getName()} has a pin above {SUPPLY_LAYER}")
        use = term.getSigType()
        if use in ("POWER", "GROUND") and {box[0] for box in boxes} != {SUPPLY_LAYER}:
            sys.exit(f"handoff_abstract: supply pin {term.getName()} is not only on {SUPPLY_LAYER}")
        pins.append((term.getName(), term.getIoType(), use, boxes))
        if use in ("POWER", "GROUND"):
            print(f"ABSTRACT {term.getName()}: {len(boxes)} {SUPPLY_LAYER} straps")

    # OBSTRUCTIONS
    # Each layer is blocked over the whole outline except around the pins on it, which keep the layer's minimum
    # spacing free all round, so that the chip reaches a signal pin from the edge and a strap from TopMetal2.
    obstructions = {}
    for name in BLOCKED_LAYERS:
        layer = database.getTech().findLayer(name)
        space = layer.getSpacing()
        holes = [(box[1] - space, box[2] - space, box[3] + space, box[4] + space)
                 for _, _, _, boxes in pins for box in boxes if box[0] == name]
        holes = [(max(hole[0], outline[0]), max(hole[1], outline[1]), min(hole[2], outline[2]),
                  min(hole[3], outline[3])) for hole in holes]
        obstructions[name] = subtract(outline, holes)

    # LEF
    direction = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT"}
    lines = [
        f"# Abstract of drfe, written by scripts/handoff_abstract.py from {arguments.database}",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "UNITS",
        f"  DATABASE MICRONS {units} ;",
        "END UNITS",
        "",
        "MACRO drfe",
        "  CLASS BLOCK ;",
        "  FOREIGN drfe 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {microns(outline[2], units)} BY {microns(outline[3], units)} ;",
        "  SYMMETRY X Y ;",
    ]
    for name, io_type, use, boxes in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction[io_type]} ;", f"    USE {use} ;", "    PORT"]
        for layer in [layer for layer in BLOCKED_LAYERS if any(box[0] == layer for box in boxes)]:
            lines.append(f"      LAYER {layer} ;")
            lines += [f"        RECT {' '.join(microns(value, units) for value in box[1:])} ;"
                      for box in boxes if box[0] == layer]
        lines += ["    END", f"  END {name}"]
    lines.append("  OBS")
    for name in BLOCKED_LAYERS:
        lines.append(f"    LAYER {name} ;")
        lines += [f"      RECT {' '.join(microns(value, units) for value in rect)} ;" for rect in obstructions[name]]
    lines += ["  END", "END drfe", "", "END LIBRARY"]
    with open(arguments.lef, "w") as lef:
        lef.write("\n".join(lines) + "\n")
    for name in BLOCKED_LAYERS:
        print(f"ABSTRACT {name}: {len(obstructions[name])} obstruction rectangles")


main()
