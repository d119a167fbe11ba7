import argparse
import pathlib
import re
import sys

import odb

DIE_AREA_UM2 = (3160000.0, 3166000.0)
ASPECT = (1.58, 1.62)
HALO_UM = 10.0
FRAME_CHANNEL_UM = 80.0
NORTH_SPAN_UM = (500.0, 1300.0)
SAMPLES_HALF_SPAN_UM = 100.0
CHAINS = 16
SIGNAL_LAYERS = ("Metal2", "Metal5")
UPRIGHT = {"R90", "R270", "MXR90", "MYR90"}
DOMAINS = ("clk_adc", "clk_cfg", "clk_dsp")
UNSCANNED = re.compile(r"\.u_controller\.|\.g_config\.u_test_mode_sync\.")

FRAME_BUFFER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SEGMENT_TABLE = "RM_IHPSG13_1P_512x64_c2_bm_bist"
EVENT_LOG = "RM_IHPSG13_1P_256x64_c2_bm_bist"

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)
    return condition


def read_block(path):
    if not path.is_file():
        sys.exit(f"check_floorplan: missing {path}")
    database = odb.read_db(odb.dbDatabase.create(), str(path))
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def is_register(inst):
    return "df" in inst.getMaster().getName()


def is_buffer(inst):
    return inst.getMaster().getName().startswith("sg13g2_buf_")


def macros(block):
    return sorted((i for i in block.getInsts() if i.getMaster().isBlock()), key=lambda i: i.getName())


def area_um2(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


# OUTLINE
def check_outline(block):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    expect(ASPECT[0] <= aspect <= ASPECT[1], f"die aspect {aspect:.3f} outside {ASPECT[0]} to {ASPECT[1]}")
    expect(DIE_AREA_UM2[0] <= width * height <= DIE_AREA_UM2[1],
           f"die area {width * height:.0f} um2 outside the outline of the RTL freeze, {DIE_AREA_UM2[0]:.0f} to "
           f"{DIE_AREA_UM2[1]:.0f} um2")
    used = sum(area_um2(block, inst) for inst in block.getInsts())
    utilization = used / ((core[2] - core[0]) * (core[3] - core[1]))
    print(f"outline: die {width:.2f} x {height:.2f} um (aspect {aspect:.3f}), floorplan utilization "
          f"{100 * utilization:.2f}%")


# MACROS AND KEEP-OUTS
def check_macros(block):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    middle_x = (die[0] + die[2]) / 2
    found = {FRAME_BUFFER: [], SEGMENT_TABLE: [], EVENT_LOG: []}
    boxes = []
    for inst in macros(block):
        box = box_um(block, inst.getBBox())
        boxes.append((inst.getName(), box))
        expect(inst.getMaster().getName() in found, f"unexpected macro {inst.getName()}")
        found.setdefault(inst.getMaster().getName(), []).append((inst, box))
        expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{inst.getName()} is not fixed")
        expect(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3],
               f"{inst.getName()} leaves the core")
        expect(inst.getBBox().xMin() % 5 == 0 and inst.getBBox().yMin() % 5 == 0,
               f"{inst.getName()} is off the manufacturing grid")
        expect(not (box[3] > die[3] - 50 and box[0] < NORTH_SPAN_UM[1] and box[2] > NORTH_SPAN_UM[0]),
               f"{inst.getName()} touches the north edge between {NORTH_SPAN_UM[0]:.0f} and "
               f"{NORTH_SPAN_UM[1]:.0f} um")
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            expect(box[2] <= other_box[0] or other_box[2] <= box[0] or box[3] <= other_box[1]
                   or other_box[3] <= box[1], f"{name} overlaps {other}")

    # Frame buffers: unturned in the south-west, two rows of two with every pin edge to the north, and the
    # lower row's pins facing the upper row's back across the channel.
    frames = sorted(found[FRAME_BUFFER], key=lambda item: (item[1][1], item[1][0]))
    if expect(len(frames) == 4, f"{len(frames)} frame-buffer macros, not 4"):
        for inst, box in frames:
            expect(inst.getOrient() not in UPRIGHT, f"{inst.getName()} is turned upright ({inst.getOrient()})")
            side = pin_side(block, inst)
            expect(side == "north", f"{inst.getName()} has its pins facing {side}, not north")
            expect(box[0] + box[2] < 2 * middle_x, f"{inst.getName()} is not in the south-west")
        lower, upper = frames[0:2], frames[2:4]
        for inst, box in lower:
            expect(box[1] - core[1] < 1, f"{inst.getName()} is not on the south edge")
        for (below, below_box), (above, above_box) in zip(lower, sorted(upper, key=lambda item: item[1][0])):
            channel = above_box[1] - below_box[3]
            expect(abs(channel - FRAME_CHANNEL_UM) < 4, f"frame-buffer channel between {below.getName()} and "
                   f"{above.getName()} {channel:.2f} um, not {FRAME_CHANNEL_UM:.0f}")

    # Segment tables: a facing pair on the east edge, in the north-east under the event log.
    tables = sorted(found[SEGMENT_TABLE], key=lambda item: item[1][1])
    if expect(len(tables) == 2, f"{len(tables)} segment-table macros, not 2"):
        (lower, lower_box), (upper, upper_box) = tables
        for inst, box in tables:
            expect(core[2] - box[2] < 4, f"{inst.getName()} is not on the east edge")
            expect(box[1] + box[3] > core[1] + core[3], f"{inst.getName()} is not in the north-east")
        expect(pin_side(block, lower) == "north" and pin_side(block, upper) == "south",
               "the segment tables do not face each other")

    # Event log: north-east corner, pins to the south.
    logs = found[EVENT_LOG]
    if expect(len(logs) == 1, f"{len(logs)} event-log macros, not 1"):
        inst, box = logs[0]
        expect(core[3] - box[3] < 4 and core[2] - box[2] < 4, f"{inst.getName()} is not in the north-east corner")
        expect(pin_side(block, inst) == "south", f"{inst.getName()} has its pins {pin_side(block, inst)}")

    # Halos: no standard cell within the halo of a macro.
    halo = int(HALO_UM * block.getDbUnitsPerMicron()) - 1
    keep_outs = [(b.xMin() - halo, b.yMin() - halo, b.xMax() + halo, b.yMax() + halo)
                 for b in (inst.getBBox() for inst in macros(block))]
    inside = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        if any(cell.xMax() > x0 and cell.xMin() < x1 and cell.yMax() > y0 and cell.yMin() < y1
               for x0, y0, x1, y1 in keep_outs):
            inside += 1
    expect(inside == 0, f"{inside} cells inside the {HALO_UM:.0f} um macro halos")
    print(f"macros: {sum(len(v) for v in found.values())} placed, {inside} cells in halos")


def pin_side(block, inst):
    box = inst.getBBox()
    sides = set()
    for iterm in inst.getITerms():
        if not iterm.getMTerm().getSigType() in ("SIGNAL", "CLOCK"):
            continue
        pin = iterm.getBBox()
        if pin.xMin() - box.xMin() < 2000:
            sides.add("west")
        elif box.xMax() - pin.xMax() < 2000:
            sides.add("east")
        elif pin.yMin() - box.yMin() < 2000:
            sides.add("south")
        elif box.yMax() - pin.yMax() < 2000:
            sides.add("north")
    return sides.pop() if len(sides) == 1 else "/".join(sorted(sides))


# CLOCK ROOTS
def check_roots(block):
    roots = {
        "clk_adc": ["u_adc_root.g_fast.u_controller_gate.u_cell", "u_adc_root.g_fast.u_scan_mux.u_cell",
                    "u_adc_root.g_fast.u_idle_gate.u_cell"],
        "clk_dsp": ["u_dsp_root.g_fast.u_controller_gate.u_cell", "u_dsp_root.g_fast.u_scan_mux.u_cell",
                    "u_dsp_root.g_fast.u_idle_gate.u_cell"],
        "clk_cfg": ["u_cfg_root.g_config.u_scan_mux.u_cell"],
    }
    core = box_um(block, block.getCoreArea())
    for clock, names in roots.items():
        cells = [block.findInst(name) for name in names]
        if not expect(all(cells), f"{clock} root cells missing"):
            continue
        expect(all(cell.getPlacementStatus() == "FIRM" for cell in cells), f"{clock} root cells are not fixed")
        boxes = [box_um(block, cell.getBBox()) for cell in cells]
        expect(all(abs(box[1] - boxes[0][1]) < 0.01 for box in boxes)
               and all(abs(first[2] - second[0]) < 0.01 for first, second in zip(boxes, boxes[1:])),
               f"{clock} root cells are not side by side in clock order")
    dsp = box_um(block, block.findInst(roots["clk_dsp"][0]).getBBox()) if block.findInst(roots["clk_dsp"][0]) else None
    if dsp:
        expect(abs(dsp[0] - (core[0] + core[2]) / 2) < 50 and abs(dsp[1] - (core[1] + core[3]) / 2) < 50,
               "the clk_dsp root is not at the core centre")
    print("clock roots: " + ", ".join(roots))


# PINS
def check_pins(block):
    die = box_um(block, block.getDieArea())
    middle_y = (die[1] + die[3]) / 2
    groups = {
        "west": re.compile(r"^(clk_adc|adc_rst_n|adc_valid|adc_data\[\d+\])$"),
        "east": re.compile(r"^(out_valid|out_data\[\d+\])$"),
        "north": re.compile(r"^(clk_dsp|dsp_rst_n|sta_.*|clk_cfg|cfg_rst_n|s_axi_.*|scan_.*|test_mode)$"),
    }
    counts = {side: 0 for side in groups}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                for shape in pin.getBoxes():
                    expect(shape.getTechLayer().getName() == "TopMetal1",
                           f"supply pin {name} on {shape.getTechLayer().getName()}")
            continue
        side = next((s for s, pattern in groups.items() if pattern.match(name)), None)
        if not expect(side is not None, f"port {name} belongs to no interface"):
            continue
        if not expect(bterm.getBPins() and bterm.getFirstPinPlacementStatus() != "NONE", f"port {name} unplaced"):
            continue
        x0, y0, x1, y1 = box_um(block, bterm.getBBox())
        layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
        expect(layer in ("Metal3", "Metal4"), f"port {name} on {layer}")
        if side == "west":
            expect(x0 <= die[0] + 1 and y0 + y1 >= 2 * middle_y, f"{name} is not on the upper half of the west edge")
        elif side == "east":
            expect(x1 >= die[2] - 1 and abs((y0 + y1) / 2 - middle_y) <= SAMPLES_HALF_SPAN_UM + 1,
                   f"{name} is not in the middle of the east edge")
        else:
            expect(y1 >= die[3] - 1 and NORTH_SPAN_UM[0] - 1 <= x0 and x1 <= NORTH_SPAN_UM[1] + 1,
                   f"{name} is not on the north edge between {NORTH_SPAN_UM[0]:.0f} and {NORTH_SPAN_UM[1]:.0f} um")
        counts[side] += 1
    print("pins: " + ", ".join(f"{count} {side}" for side, count in counts.items()))


# POWER GRID AND LAYERS
def check_grid(block, flow_dir):
    straps = {"VDD": [], "VSS": []}
    for name in straps:
        for wire in block.findNet(name).getSWires():
            for shape in wire.getWires():
                if shape.isVia():
                    continue
                layer = shape.getTechLayer().getName()
                expect(layer != "TopMetal2", f"{name} has a TopMetal2 shape")
                if layer == "TopMetal1":
                    straps[name].append(box_um(block, shape))
    for inst in macros(block):
        box = box_um(block, inst.getBBox())
        for name, shapes in straps.items():
            over = [s for s in shapes if s[0] >= box[0] and s[2] <= box[2] and s[1] <= box[1] and s[3] >= box[3]]
            if inst.getOrient() in UPRIGHT:
                expect(len(over) >= 3, f"{len(over)} {name} TopMetal1 straps over {inst.getName()}, not 3 or more")
    for name, shapes in straps.items():
        for first in shapes:
            for second in shapes + straps["VSS" if name == "VDD" else "VDD"]:
                if first is second or max(first[2] - first[0], second[2] - second[0]) <= 5.0:
                    continue
                gap = max(second[0] - first[2], first[0] - second[2])
                run = min(first[3], second[3]) - max(first[1], second[1])
                expect(not (0 <= gap < 5.0 and run > 50.0), f"wide TopMetal1 straps {gap:.2f} um apart over {run:.0f} um")

    tech = block.getDataBase().getTech()
    lowest = tech.findRoutingLayer(block.getMinRoutingLayer())
    highest = tech.findRoutingLayer(block.getMaxRoutingLayer())
    expect(lowest is not None and highest is not None
           and (lowest.getName(), highest.getName()) == SIGNAL_LAYERS,
           f"signal routing layers {lowest.getName() if lowest else '?'} to {highest.getName() if highest else '?'}")
    settings = (flow_dir / "timing.tcl").read_text() if (flow_dir / "timing.tcl").is_file() else ""
    expect(f"set_routing_layers -signal {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}" in settings,
           "flow/timing.tcl does not keep signals on Metal2 to Metal5")
    print(f"grid: {len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS TopMetal1 straps, signal layers "
          f"{lowest.getName() if lowest else '?'} to {highest.getName() if highest else '?'}")


# SCAN
class Netlist:
    def __init__(self, block):
        self.block = block
        self.sources = {}

    def driver(self, net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def ports_behind(self, net):
        """Input ports that reach this net through combinational cells and clock gates."""
        key = net.getName()
        if key in self.sources:
            return self.sources[key]
        self.sources[key] = set()
        found = {bterm.getName() for bterm in net.getBTerms()}
        driver = self.driver(net)
        if driver is not None and not is_register(driver.getInst()):
            for iterm in driver.getInst().getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    found |= self.ports_behind(iterm.getNet())
        self.sources[key] = found
        return found

    def through_buffers(self, net):
        """Input pins and ports fed by a net, through buffers."""
        pins, ports = [], []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                output = next(i for i in inst.getITerms() if i.isOutputSignal())
                if output.getNet() is not None:
                    more_pins, more_ports = self.through_buffers(output.getNet())
                    pins += more_pins
                    ports += more_ports
            else:
                pins.append(iterm)
        ports += [bterm.getName() for bterm in net.getBTerms()]
        return pins, ports

    def source_port(self, iterm):
        net = iterm.getNet()
        while net is not None:
            if net.getBTerms():
                return net.getBTerms()[0].getName()
            driver = self.driver(net)
            if driver is None or not is_buffer(driver.getInst()):
                return None
            net = next(i for i in driver.getInst().getITerms() if i.isInputSignal()).getNet()
        return None

    def domain(self, inst):
        ports = self.ports_behind(inst.findITerm("CLK").getNet()) & set(DOMAINS)
        return ports.pop() if len(ports) == 1 else None


def check_scan(block):
    netlist = Netlist(block)
    scan_registers = set()
    for inst in block.getInsts():
        if not is_register(inst):
            continue
        if inst.getMaster().getName().startswith("sg13g2_sdf"):
            scan_registers.add(inst.getName())
            expect(netlist.source_port(inst.findITerm("SCE")) == "scan_en", f"{inst.getName()} SCE is not on scan_en")
        else:
            expect(UNSCANNED.search(inst.getName()) is not None, f"{inst.getName()} is not a scan register")
    gates = exempt = 0
    for inst in block.getInsts():
        if inst.getMaster().getName() != "sg13g2_slgcp_1":
            continue
        if "scan_clk" not in netlist.ports_behind(inst.findITerm("CLK").getNet()):
            exempt += 1
            continue
        gates += 1
        expect(netlist.source_port(inst.findITerm("SCE")) == "scan_en", f"clock gate {inst.getName()} SCE is not on scan_en")

    chained = set()
    lengths = []
    for chain in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = f"scan_out[{chain}]"
        if not expect(scan_in is not None and scan_in.getNet() is not None, f"scan_in[{chain}] is not connected"):
            continue
        net, previous, domains, length = scan_in.getNet(), None, set(), 0
        while True:
            pins, ports = netlist.through_buffers(net)
            following = [pin for pin in pins if pin.getMTerm().getName() == "SCD"]
            if scan_out in ports:
                expect(not following, f"chain {chain} continues past {scan_out}")
                break
            if not expect(len(following) == 1, f"chain {chain} branches or stops after "
                          f"{previous.getName() if previous else 'scan_in'}"):
                break
            inst = following[0].getInst()
            if not expect(inst.getName() not in chained, f"chain {chain} reaches {inst.getName()} twice"):
                break
            chained.add(inst.getName())
            domains.add(netlist.domain(inst))
            previous, length = inst, length + 1
            net = inst.findITerm("Q").getNet()
            if not expect(net is not None, f"chain {chain} ends at {inst.getName()} without a net"):
                break
        lengths.append(length)
        expect(len(domains) == 1 and None not in domains, f"chain {chain} spans clocks {sorted(map(str, domains))}")
        if previous is not None:
            loads = [pin for pin in netlist.through_buffers(previous.findITerm("Q").getNet())[0]
                     if pin.getMTerm().getName() != "SCD"]
            expect(not (len(loads) == 1 and loads[0].getMTerm().getName() == "D"
                        and netlist.domain(loads[0].getInst()) == netlist.domain(previous)),
                   f"chain {chain} ends on a synchronizer first stage {previous.getName()}")
    missing = scan_registers - chained
    expect(not missing, f"{len(missing)} scan registers on no chain, such as {sorted(missing)[:3]}")
    print(f"scan: {len(chained)} registers on {len(lengths)} chains of {min(lengths, default=0)} to "
          f"{max(lengths, default=0)}, {gates} clock gates on scan_en, {exempt} ahead of the scan muxes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", nargs="?", default="build/flow", type=pathlib.Path)
    parser.add_argument("--flow", default="flow", type=pathlib.Path)
    args = parser.parse_args()

    check_outline(read_block(args.build / "2_floorplan.odb"))
    placed = read_block(args.build / "3_place.odb")
    check_macros(placed)
    check_roots(placed)
    check_pins(placed)
    check_grid(placed, args.flow)
    check_scan(placed)

    for failure in failures:
        print(f"FAIL {failure}")
    print("FLOORPLAN AND SCAN CHECK " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
