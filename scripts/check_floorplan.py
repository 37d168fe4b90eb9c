#!/usr/bin/env python3
import argparse
import os
import re
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

try:
    import odb
except ImportError:
    # Plain Python has no OpenDB, so run again inside OpenROAD's interpreter.
    if os.environ.get("CHECK_FLOORPLAN_INNER"):
        print("FAIL setup: OpenROAD's Python has no odb module")
        print("0 passed, 1 failed")
        sys.exit(1)
    os.environ["CHECK_FLOORPLAN_INNER"] = "1"
    command = ["openroad", "-no_splash", "-exit", "-python", os.path.abspath(__file__)] + sys.argv[1:]
    try:
        os.execvp(command[0], command)
    except OSError as error:
        print(f"FAIL setup: cannot run openroad ({error})")
        print("0 passed, 1 failed")
        sys.exit(1)

# TARGETS
# The specification puts 56% at the top of the range, and placement is held to it within 3 points,
# which keeps the upper end under the 60% local limit. Local bins are 20 um squares that are at
# least half covered by rows. The halo test looks 0.5 um out, inside the 1 um that the rows leave.
UTILIZATION_TARGET = 56.0
UTILIZATION_TOLERANCE = 3.0
LOCAL_LIMIT = 60.0
LOCAL_GRID_UM = 20.0
LOCAL_MIN_ROWS = 0.5
HALO_UM = 0.5
CHANNEL_MAX_UM = 10.0
ENGINE_ASPECT = (1.6, 1.7)

# The specification derives 1.16:1 for the top ("Top outline"). Both band channels at their
# 10 um maximum give 389.88 x 334.28 um, still 1.166:1.
TOP_ASPECT = (1.16, 1.20)
ROUTING_LAYER = {"ldpc_engine": "M6", "ldpc_frontend": "M6", "ldpc_top": "M7"}
TOP_SUPPLY_LAYERS = ("M8", "M9")
NON_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")

# Pin edges, in each level's own frame. Ports not listed may sit on any edge.
PIN_EDGES = {
    "ldpc_engine": [
        ("every port", r".*", "south"),
    ],
    "ldpc_frontend": [
        ("codeword input", r"cw_in_", "west"),
        ("sector output", r"sec_out_", "east"),
        ("status output", r"sts_out_", "east"),
        ("load bus", r"(ld_|cmd_ld_|ev_ld_)", "north"),
        ("unload bus", r"(ul_|cmd_ul_|ev_ul_)", "south"),
        ("clock, reset and test", r"(core_clk|core_rst_n|scan_)", "north south"),
    ],
    "ldpc_top": [
        ("codeword input", r"cw_in_", "west band"),
        ("sector output", r"sec_out_", "east band"),
        ("status output", r"sts_out_", "east band"),
        ("register ring", r"ring_(in|out)_", "south"),
        ("clocks and resets", r"(core_clk|ring_clk|core_rst_n|ring_rst_n)$", "south"),
        ("test", r"scan_", "south"),
    ],
}

# Macro orientations that the floorplan scripts intend, by instance name.
ORIENTATIONS = {
    "ldpc_engine": [
        ("channel RAMs", r"u_channel/", "MY"),
        ("hard-decision RAMs", r"u_hd/", "R0"),
        ("even register files", r"syndrome_macro\\?\[[0246]\\?\]", "MY"),
        ("odd register files", r"syndrome_macro\\?\[[1357]\\?\]", "R0"),
    ],
    "ldpc_frontend": [
        ("staging buffers", r"u_staging/", "MY"),
        ("sector buffer", r"u_sector/", "R0"),
    ],
    "ldpc_top": [
        ("upper-left engine", r"u_engine0$", "R0"),
        ("upper-right engine", r"u_engine1$", "MY"),
        ("lower-left engine", r"u_engine2$", "MX"),
        ("lower-right engine", r"u_engine3$", "R180"),
        ("front end", r"u_frontend$", "R0"),
    ],
}

# Group 3's two register files stand at the west and east ends of the engine's datapath strip,
# so that its rotator slot opens to the strip; groups 0 to 2 form facing pairs.
REGISTER_FILE_ENDS = r"syndrome_macro\\?\[[67]\\?\]"

# Chains through the top: scan_in[k] and scan_out[k] reach this partition pin.
TOP_CHAINS = {2 * e + i: (f"u_engine{e}", i) for e in range(4) for i in range(2)}
TOP_CHAINS.update({8: ("u_frontend", 0), 9: ("u_frontend", 1)})


# OPEN ITEMS
# A miss that is written down in signoff/pending under its key (floorplan/ and the item's name with
# underscores) prints as OPEN and does not fail the run. A listed item that passes, or a listed key
# that names no item, fails, so the list cannot go stale.
PENDING = os.path.join(PROJECT, "signoff", "pending")


def read_pending(path):
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as listing:
        for line in listing:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            if key.startswith("floorplan/"):
                rows[key] = reason.strip()
    return rows


class Checker:
    def __init__(self, pending):
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.pending = pending
        self.seen = set()

    def item(self, name, ok, detail):
        key = "floorplan/" + name.replace(" ", "_")
        self.seen.add(key)
        if key in self.pending and ok:
            print(f"FAIL {name}: {detail}, but {key} is still listed in signoff/pending")
            self.failed += 1
        elif key in self.pending:
            print(f"OPEN {name}: {detail} (listed as {key})")
            self.open += 1
        elif ok:
            print(f"PASS {name}: {detail}")
            self.passed += 1
        else:
            print(f"FAIL {name}: {detail}")
            self.failed += 1

    def run(self, name, function, *arguments):
        try:
            ok, detail = function(*arguments)
        except Exception as error:  # an item that can't be evaluated fails
            ok, detail = False, f"cannot evaluate ({type(error).__name__}: {error})"
        self.item(name, ok, detail)

    def finish(self):
        for key in sorted(set(self.pending) - self.seen):
            print(f"FAIL {key}: listed in signoff/pending but names no item")
            self.failed += 1


# DATABASE HELPERS
def load(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        raise ValueError(f"{path}: only .odb databases are read")
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise ValueError(f"{path}: no block")
    return block


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def area_um2(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def signal_ports(block):
    return [t for t in block.getBTerms() if t.getSigType() not in ("POWER", "GROUND")]


def read_config(flow, level):
    settings = {}
    path = os.path.join(flow, level, "config.mk")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# UTILIZATION
def cell_boxes(block):
    boxes = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or NON_CELLS.match(master.getName()):
            continue
        if not inst.isPlaced():
            raise ValueError(f"{inst.getName()} is not placed")
        boxes.append(box_um(block, inst.getBBox()))
    return boxes


def row_boxes(block):
    return [box_um(block, row.getBBox()) for row in block.getRows()]


def check_utilization(block):
    cells = sum(area_um2(b) for b in cell_boxes(block))
    rows = sum(area_um2(b) for b in row_boxes(block))
    if rows <= 0:
        raise ValueError("no rows")
    value = 100.0 * cells / rows
    low, high = UTILIZATION_TARGET - UTILIZATION_TOLERANCE, UTILIZATION_TARGET + UTILIZATION_TOLERANCE
    return low <= value <= high, (f"{value:.1f}% ({cells:.0f} um2 of cells in {rows:.0f} um2 of rows, "
                                  f"accepted {low:.0f} to {high:.0f}%)")


def check_local(block):
    die = box_um(block, block.getDieArea())
    columns = int((die[2] - die[0]) // LOCAL_GRID_UM) + 1
    lines = int((die[3] - die[1]) // LOCAL_GRID_UM) + 1
    cell_area = [[0.0] * columns for _ in range(lines)]
    row_area = [[0.0] * columns for _ in range(lines)]

    def spread(box, table):
        first_x, last_x = int(box[0] // LOCAL_GRID_UM), int(box[2] // LOCAL_GRID_UM)
        first_y, last_y = int(box[1] // LOCAL_GRID_UM), int(box[3] // LOCAL_GRID_UM)
        for j in range(max(0, first_y), min(lines - 1, last_y) + 1):
            for i in range(max(0, first_x), min(columns - 1, last_x) + 1):
                bin_box = (i * LOCAL_GRID_UM, j * LOCAL_GRID_UM, (i + 1) * LOCAL_GRID_UM, (j + 1) * LOCAL_GRID_UM)
                table[j][i] += area_um2(overlap(box, bin_box))

    for box in cell_boxes(block):
        spread(box, cell_area)
    for box in row_boxes(block):
        spread(box, row_area)

    worst, where, counted = 0.0, None, 0
    for j in range(lines):
        for i in range(columns):
            if row_area[j][i] < LOCAL_MIN_ROWS * LOCAL_GRID_UM * LOCAL_GRID_UM:
                continue
            counted += 1
            value = 100.0 * cell_area[j][i] / row_area[j][i]
            if value > worst:
                worst, where = value, (i * LOCAL_GRID_UM, j * LOCAL_GRID_UM)
    if counted == 0:
        raise ValueError("no bin is half covered by rows")
    return worst <= LOCAL_LIMIT, (f"worst {worst:.1f}% in the {LOCAL_GRID_UM:.0f} um bin at "
                                  f"({where[0]:.0f}, {where[1]:.0f}) um, {counted} bins, limit {LOCAL_LIMIT:.0f}%")


# KEEP-OUTS
def check_keepouts(block):
    die = box_um(block, block.getDieArea())
    rows = row_boxes(block)
    blockages = [box_um(block, b.getBBox()) for b in block.getBlockages()]
    found = macros(block)
    if not found:
        raise ValueError("no macro")
    bare = []
    for inst in found:
        box = box_um(block, inst.getBBox())
        halo = (max(die[0], box[0] - HALO_UM), max(die[1], box[1] - HALO_UM),
                min(die[2], box[2] + HALO_UM), min(die[3], box[3] + HALO_UM))
        for row in rows:
            shared = overlap(row, halo)
            if area_um2(shared) <= 0:
                continue
            if any(area_um2(overlap(shared, b)) >= area_um2(shared) - 1e-6 for b in blockages):
                continue
            bare.append(inst.getName())
            break
    return not bare, (f"{len(found)} macros, each with no row within {HALO_UM} um"
                      if not bare else f"rows within {HALO_UM} um of {', '.join(bare[:4])}")


# PIN SIDES
def pin_edges(block, port):
    die = box_um(block, block.getDieArea())
    edges = set()
    pins = port.getBPins()
    if not pins:
        raise ValueError(f"{port.getName()} has no pin")
    for pin in pins:
        for shape in pin.getBoxes():
            box = box_um(block, shape)
            if abs(box[0] - die[0]) < 1e-3:
                edges.add("west")
            if abs(box[2] - die[2]) < 1e-3:
                edges.add("east")
            if abs(box[1] - die[1]) < 1e-3:
                edges.add("south")
            if abs(box[3] - die[3]) < 1e-3:
                edges.add("north")
    return edges, box


def check_pins(block, pattern, wanted, band):
    allowed = set(wanted.split()) - {"band"}
    ports = [p for p in signal_ports(block) if re.match(pattern, p.getName())]
    if not ports:
        raise ValueError(f"no port matches {pattern}")
    wrong = []
    for port in ports:
        edges, box = pin_edges(block, port)
        ok = len(edges) == 1 and edges <= allowed
        if ok and "band" in wanted:
            ok = band[0] <= box[1] and box[3] <= band[1]
        if not ok:
            wrong.append(f"{port.getName()} on {'/'.join(sorted(edges)) or 'no edge'}")
    where = " or ".join(sorted(allowed)) + (" within the band" if "band" in wanted else "")
    return not wrong, (f"{len(ports)} pins on {where}" if not wrong
                       else f"{len(wrong)} of {len(ports)} off {where}: {', '.join(wrong[:4])}")


def check_engine_buses(block):
    die = box_um(block, block.getDieArea())
    middle = (die[0] + die[2]) / 2
    ports = [p for p in signal_ports(block) if re.match(r"(ld_|ul_|cmd_|ev_)", p.getName())]
    if not ports:
        raise ValueError("no bus port")
    outer = [p.getName() for p in ports if pin_edges(block, p)[1][0] < middle]
    return not outer, (f"{len(ports)} bus pins in the inner (east) half of the band edge" if not outer
                       else f"{len(outer)} bus pins in the outer half: {', '.join(outer[:4])}")


# MACRO ORIENTATION
def check_orientation(block, pattern, orient):
    found = [m for m in macros(block) if re.search(pattern, m.getName())]
    if not found:
        raise ValueError(f"no macro matches {pattern}")
    wrong = [f"{m.getName()} {m.getOrient()}" for m in found if m.getOrient() != orient]
    return not wrong, (f"{len(found)} in {orient}" if not wrong else f"not {orient}: {', '.join(wrong[:4])}")


def check_facing(block, master, ends=None):
    # Pins are on the west edge in R0, so in a facing pair the MY macro has an R0 one as its
    # nearest eastern neighbour in the same row, and the R0 one has the MY one to its west.
    found = [(m, box_um(block, m.getBBox())) for m in macros(block) if m.getMaster().getName() == master]
    if not found:
        raise ValueError(f"no {master}")
    lonely = []
    if ends:
        # Macros named in ends stand at the two ends of the strip, facing inwards, one MY at the
        # west edge and one R0 at the east edge.
        width = um(block, block.getDieArea().xMax())
        at_ends = [(inst, box) for inst, box in found if re.search(ends, inst.getName())]
        west = [inst for inst, box in at_ends if inst.getOrient() == "MY" and box[0] <= 1e-6]
        east = [inst for inst, box in at_ends if inst.getOrient() == "R0" and box[2] >= width - 1e-6]
        if len(at_ends) != 2 or len(west) != 1 or len(east) != 1:
            lonely += [inst.getName() for inst, box in at_ends] or [ends]
        found = [(inst, box) for inst, box in found if not re.search(ends, inst.getName())]
    for inst, box in found:
        facing_east = inst.getOrient() == "MY"
        row = [(other, other_box) for other, other_box in found
               if other is not inst and abs(other_box[1] - box[1]) <= 1.0
               and (other_box[0] >= box[2] - 1e-6 if facing_east else other_box[2] <= box[0] + 1e-6)]
        if inst.getOrient() not in ("MY", "R0") or not row:
            lonely.append(inst.getName())
            continue
        nearest = min(row, key=lambda entry: abs(entry[1][0] - box[0]))[0]
        if nearest.getOrient() != ("R0" if facing_east else "MY"):
            lonely.append(inst.getName())
    return not lonely, (f"{len(found)} {master} in facing pairs" if not lonely
                        else f"without a facing partner: {', '.join(lonely[:4])}")


# TOP CHANNELS AND ASPECT
def check_channels(block):
    boxes = [(m.getName(), box_um(block, m.getBBox())) for m in macros(block)]
    if len(boxes) < 2:
        raise ValueError("fewer than two partitions")
    widest, where = 0.0, ""
    for name, box in boxes:
        east = [o[0] - box[2] for n, o in boxes if n != name and o[0] >= box[2] - 1e-6
                and min(o[3], box[3]) - max(o[1], box[1]) > 0]
        north = [o[1] - box[3] for n, o in boxes if n != name and o[1] >= box[3] - 1e-6
                 and min(o[2], box[2]) - max(o[0], box[0]) > 0]
        for gap, side in ((min(east), "east") if east else (None, None), (min(north), "north") if north else (None, None)):
            if gap is not None and gap > widest:
                widest, where = gap, f"{side} of {name}"
    return widest <= CHANNEL_MAX_UM + 1e-6, f"widest {widest:.2f} um ({where}), limit {CHANNEL_MAX_UM:.0f} um"


def check_aspect(block, limits):
    core = box_um(block, block.getCoreArea())
    ratio = (core[2] - core[0]) / (core[3] - core[1])
    return limits[0] <= ratio <= limits[1], (f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
                                             f"{ratio:.3f}:1, accepted {limits[0]} to {limits[1]}")


# LAYERS
def layer_number(block, name):
    layer = block.getDataBase().getTech().findLayer(name)
    if layer is None:
        raise ValueError(f"no layer {name}")
    return layer.getRoutingLevel()


def check_routing_setting(settings, level):
    value = settings.get("MAX_ROUTING_LAYER")
    if value is None:
        raise ValueError("MAX_ROUTING_LAYER is not set")
    return value == ROUTING_LAYER[level], f"MAX_ROUTING_LAYER {value}, wanted {ROUTING_LAYER[level]}"


def check_pin_layers(block, level):
    top = layer_number(block, ROUTING_LAYER[level])
    high = []
    for port in block.getBTerms():
        for pin in port.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer()
                if layer.getRoutingLevel() > top and port.getSigType() not in ("POWER", "GROUND"):
                    high.append(f"{port.getName()} on {layer.getName()}")
    return not high, (f"no signal pin above {ROUTING_LAYER[level]}" if not high
                      else f"{len(high)} above {ROUTING_LAYER[level]}: {', '.join(high[:4])}")


def supply_layers(block):
    layers = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia():
                    layers.setdefault(shape.getTechLayer().getName(), set()).add(net.getName())
        for port in net.getBTerms():
            for pin in port.getBPins():
                for shape in pin.getBoxes():
                    layers.setdefault("pin " + shape.getTechLayer().getName(), set()).add(net.getName())
    return layers


def check_partition_supply(block):
    layers = supply_layers(block)
    top = layer_number(block, "M6")
    above = [name for name in layers if not name.startswith("pin ") and layer_number(block, name) > top]
    pins = layers.get("pin M6", set())
    ok = not above and {"VDD", "VSS"} <= pins
    return ok, (f"straps up to M6, supply pins on M6 for {', '.join(sorted(pins)) or 'no net'}"
                + (f", straps above M6 on {', '.join(above)}" if above else ""))


def check_top_supply(block):
    layers = supply_layers(block)
    missing = [f"{net} on {layer}" for layer in TOP_SUPPLY_LAYERS for net in ("VDD", "VSS")
               if net not in layers.get(layer, set())]
    return not missing, (f"VDD and VSS straps on {' and '.join(TOP_SUPPLY_LAYERS)}" if not missing
                         else f"missing {', '.join(missing)}")


def check_partition_joins(block):
    partitions = [(m.getName(), box_um(block, m.getBBox())) for m in macros(block)]
    if not partitions:
        raise ValueError("no partition")
    joins = {(name, net): 0 for name, _ in partitions for net in ("VDD", "VSS")}
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            raise ValueError(f"no net {net_name}")
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia():
                    continue
                via = shape.getTechVia() or shape.getBlockVia()
                if via is None or via.getBottomLayer().getName() != "M6":
                    continue
                box = box_um(block, shape)
                for name, partition in partitions:
                    if partition[0] <= box[0] and box[2] <= partition[2] and partition[1] <= box[1] and box[3] <= partition[3]:
                        joins[(name, net_name)] += 1
    bare = [f"{name} {net}" for (name, net), count in joins.items() if count == 0]
    fewest = min(joins.values())
    return not bare, (f"every partition's M6 supply pins joined from above, at least {fewest} vias a net"
                      if not bare else f"no via onto the M6 pins of {', '.join(bare)}")


# SCAN CHAINS
def loads_through(net, seen):
    """Scan inputs and ports that a net reaches through buffers and inverters."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if PASS_THROUGH.match(name) and not inst.getMaster().isBlock():
            output = [t for t in inst.getITerms() if t.isOutputSignal()]
            if output and output[0].getNet() is not None and inst.getName() not in seen:
                seen.add(inst.getName())
                found += loads_through(output[0].getNet(), seen)
        else:
            found.append(("pin", iterm))
    for port in net.getBTerms():
        if port.getIoType() == "OUTPUT":
            found.append(("port", port))
    return found


def trace_chain(block, index):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        raise ValueError(f"scan_in[{index}] is missing or unconnected")
    net, flops, visited = port.getNet(), 0, set()
    while True:
        scan_inputs = [(kind, obj) for kind, obj in loads_through(net, set())
                       if (kind == "pin" and obj.getMTerm().getName() == "SI")
                       or (kind == "port" and obj.getName().startswith("scan_out["))]
        if len(scan_inputs) != 1:
            raise ValueError(f"after {flops} flops the chain reaches {len(scan_inputs)} scan inputs")
        kind, target = scan_inputs[0]
        if kind == "port":
            return target.getName(), flops, visited
        flop = target.getInst()
        if flop.getName() in visited:
            raise ValueError(f"the chain loops at {flop.getName()}")
        visited.add(flop.getName())
        flops += 1
        output = flop.findITerm("QN") or flop.findITerm("Q")
        if output is None or output.getNet() is None:
            raise ValueError(f"{flop.getName()} has no scan output")
        net = output.getNet()


def check_chains(block, indexes):
    scan_flops = {i.getName() for i in block.getInsts() if i.findITerm("SI") is not None
                  and not i.getMaster().isBlock()}
    if not scan_flops:
        raise ValueError("no scan flop")
    on_chains, details, ok = set(), [], True
    for index in indexes:
        end, flops, members = trace_chain(block, index)
        ok &= end == f"scan_out[{index}]" and flops > 0
        on_chains |= members
        details.append(f"scan_in[{index}] to {end} through {flops}")
    missing = scan_flops - on_chains
    ok &= not missing
    return ok, "; ".join(details) + (f"; {len(missing)} scan flops on no chain" if missing else "")


def check_scan_port_buffers(block, indexes):
    """Each chain's scan_out port is driven by a buffer of its own, not by the chain's last flop."""
    wrong = []
    for index in indexes:
        port = block.findBTerm(f"scan_out[{index}]")
        if port is None or port.getNet() is None:
            raise ValueError(f"scan_out[{index}] is missing or unconnected")
        drivers = [t for t in port.getNet().getITerms() if t.isOutputSignal()]
        if len(drivers) != 1:
            raise ValueError(f"scan_out[{index}] has {len(drivers)} drivers")
        master = drivers[0].getInst().getMaster().getName()
        if not master.startswith("BUF"):
            wrong.append(f"scan_out[{index}] by {master}")
    return not wrong, ("every scan_out port has its own buffer" if not wrong
                       else f"unbuffered: {', '.join(wrong)}")


def driver_through(net, seen=None):
    """The output pin or input port that drives a net, seen back through buffers and inverters."""
    seen = seen or set()
    for port in net.getBTerms():
        if port.getIoType() == "INPUT":
            return ("port", port)
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if PASS_THROUGH.match(inst.getMaster().getName()) and not inst.getMaster().isBlock() \
                    and inst.getName() not in seen:
                seen.add(inst.getName())
                inputs = [t for t in inst.getITerms() if t.isInputSignal() and t.getNet() is not None]
                if inputs:
                    return driver_through(inputs[0].getNet(), seen)
            return ("pin", iterm)
    return (None, None)


def check_top_partition_chains(block):
    wrong = []
    for index, (instance, pin) in sorted(TOP_CHAINS.items()):
        inst = block.findInst(instance)
        if inst is None:
            raise ValueError(f"no instance {instance}")
        port = block.findBTerm(f"scan_in[{index}]")
        loads = loads_through(port.getNet(), set()) if port and port.getNet() else []
        reached = [o for k, o in loads if k == "pin" and o.getInst().getName() == instance
                   and o.getMTerm().getName() == f"scan_in[{pin}]"]
        if len(loads) != 1 or not reached:
            wrong.append(f"scan_in[{index}]")
        out = block.findBTerm(f"scan_out[{index}]")
        kind, driver = driver_through(out.getNet()) if out and out.getNet() else (None, None)
        if kind != "pin" or driver.getInst().getName() != instance or driver.getMTerm().getName() != f"scan_out[{pin}]":
            wrong.append(f"scan_out[{index}]")
    return not wrong, ("chains 0 to 9 reach their partitions' scan pins in order" if not wrong
                       else f"misrouted: {', '.join(wrong)}")


# LEVELS
def check_level(checker, level, path, flow):
    try:
        block = load(path)
    except Exception as error:
        checker.item(f"{level} database", False, f"cannot read {path} ({error})")
        return
    checker.item(f"{level} database", True, os.path.relpath(path, PROJECT))
    try:
        settings = read_config(flow, level)
    except OSError as error:
        settings = None
        checker.item(f"{level} settings", False, f"cannot read the flow settings ({error})")

    if level != "ldpc_top":
        checker.run(f"{level} utilization", check_utilization, block)
        checker.run(f"{level} local utilization", check_local, block)
    checker.run(f"{level} keep-outs", check_keepouts, block)
    for title, pattern, edges in PIN_EDGES[level]:
        band = None
        if "band" in edges:
            frontend = block.findInst("u_frontend")
            if frontend is None:
                checker.item(f"{level} pins {title}", False, "cannot evaluate (no u_frontend for the band)")
                continue
            box = box_um(block, frontend.getBBox())
            band = (box[1], box[3])
        checker.run(f"{level} pins {title}", check_pins, block, pattern, edges, band)
    if level == "ldpc_engine":
        checker.run(f"{level} pins bus end", check_engine_buses, block)
    for title, pattern, orient in ORIENTATIONS[level]:
        checker.run(f"{level} orientation {title}", check_orientation, block, pattern, orient)
    if level == "ldpc_engine":
        checker.run(f"{level} facing fakeram_256x128", check_facing, block, "fakeram_256x128")
        checker.run(f"{level} facing fakeregfile_64x64", check_facing, block, "fakeregfile_64x64",
                    REGISTER_FILE_ENDS)
        checker.run(f"{level} aspect", check_aspect, block, ENGINE_ASPECT)
    if level == "ldpc_top":
        checker.run(f"{level} channels", check_channels, block)
        checker.run(f"{level} aspect", check_aspect, block, TOP_ASPECT)
    if settings is not None:
        checker.run(f"{level} routing layer setting", check_routing_setting, settings, level)
    checker.run(f"{level} pin layers", check_pin_layers, block, level)
    if level == "ldpc_top":
        checker.run(f"{level} supply layers", check_top_supply, block)
        checker.run(f"{level} partition supply", check_partition_joins, block)
        checker.run(f"{level} scan chains", check_chains, block, (10, 11))
        checker.run(f"{level} scan port buffers", check_scan_port_buffers, block, (10, 11))
        checker.run(f"{level} partition chains", check_top_partition_chains, block)
    else:
        checker.run(f"{level} supply layers", check_partition_supply, block)
        checker.run(f"{level} scan chains", check_chains, block, (0, 1))
        checker.run(f"{level} scan port buffers", check_scan_port_buffers, block, (0, 1))


def main():
    results = "build/{0}/results/asap7/{0}/base/3_place.odb"
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of the placed levels")
    for level in ("engine", "frontend", "top"):
        parser.add_argument(f"--{level}", default=os.path.join(PROJECT, results.format(f"ldpc_{level}")))
    parser.add_argument("--flow", default=os.path.join(PROJECT, "flow"))
    parser.add_argument("--pending", default=PENDING)
    arguments = parser.parse_args()

    checker = Checker(read_pending(arguments.pending))
    for level in ("engine", "frontend", "top"):
        check_level(checker, f"ldpc_{level}", os.path.abspath(getattr(arguments, level)), arguments.flow)
    checker.finish()
    print(f"{checker.open} open, listed in signoff/pending")
    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
