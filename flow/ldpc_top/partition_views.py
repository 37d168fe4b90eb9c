import argparse
import re
import sys


# ROUTING COPY OF AN ABSTRACT
# The global router takes a partition's obstruction on its top layer as blocking the layer above
# too, so the top reads a copy without it and draws that layer as a routing blockage of its own.
def routing_lef(source, target):
    lines = open(source).read().split("\n")
    pin_levels = []
    section = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            section = "pin"
        elif words[:1] == ["OBS"]:
            section = "obs"
        elif words[:1] == ["END"] and section == "obs":
            section = None
        elif section == "pin" and words[:1] == ["LAYER"]:
            pin_levels.append(words[1])
    levels = [int(name[1:]) for name in pin_levels if re.fullmatch(r"M\d+", name)]
    if not levels:
        sys.exit(f"partition_views: {source} has no pin on a metal layer")
    top_layer = f"M{max(levels)}"

    size = [line.split() for line in lines if line.split()[:1] == ["SIZE"]]
    if len(size) != 1:
        sys.exit(f"partition_views: {source} has no single SIZE")
    width = float(size[0][1])
    height = float(size[0][3])

    # The obstructions are drawn 22 nm past the outline, in front of the edge pins, where the
    # top's router then cannot reach the pins. They are cut back to the outline.
    kept = []
    section = None
    dropped = 0
    clipped = 0
    skipping = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            section = "obs"
        elif words[:1] == ["END"] and section == "obs":
            section = None
            skipping = False
        elif section == "obs" and words[:1] == ["LAYER"]:
            skipping = words[1] == top_layer
        if section == "obs" and skipping:
            dropped += words[:1] == ["RECT"]
            continue
        if section == "obs" and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            box = (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))
            if box != (x0, y0, x1, y1):
                clipped += 1
            if box[0] >= box[2] or box[1] >= box[3]:
                continue
            indent = line[:len(line) - len(line.lstrip())]
            line = indent + "RECT  " + " ".join(f"{value:g}" for value in box) + " ;"
        kept.append(line)
    if dropped == 0:
        sys.exit(f"partition_views: {source} has no {top_layer} obstruction to drop")
    open(target, "w").write("\n".join(kept))
    print(f"partition_views: {target} without its {dropped} {top_layer} obstruction shapes, {clipped} cut back to the outline")


# TIMING COPY OF A VIEW
# A view of a placed partition has an ideal clock, so its clock pin carries every flop's clock
# pin and its arcs count from that pin with no tree. The top's copy gets the load of one tree
# root, and the planned insertion in every clock arc.
SHIFTS = {"rising_edge": 1, "hold_rising": 1, "setup_rising": -1}
TREE_PATHS = {"min_clock_tree_path", "max_clock_tree_path"}
DELAY_TABLES = {"cell_rise", "cell_fall", "rise_constraint", "fall_constraint"}


def timing_lib(source, target, clock_pin, clock_load, insertion):
    out = []
    pin = None
    timing_type = None
    table = None
    loads = 0
    shifted = 0
    for line in open(source).read().split("\n"):
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
            timing_type = None
        found = re.search(r"timing_type\s*:\s*(\w+)", line)
        if found:
            timing_type = found.group(1)
        found = re.match(r"\s*(\w+)\s*\(.*\{\s*$", line)
        if found:
            table = found.group(1)
        if pin == clock_pin and timing_type is None and re.match(r"\s*capacitance\s*:", line):
            line = re.sub(r"capacitance\s*:\s*[-0-9.]+", f"capacitance : {clock_load:.5f}", line)
            loads += 1
        found = re.search(r'values\("([^"]*)"\)', line)
        if found and table in DELAY_TABLES and (timing_type in SHIFTS or timing_type in TREE_PATHS):
            values = [float(value) for value in found.group(1).split(",")]
            if timing_type in TREE_PATHS:
                values = [insertion for value in values]
            else:
                values = [value + SHIFTS[timing_type] * insertion for value in values]
            line = line.replace(found.group(0), 'values("%s")' % ",".join(f"{value:.5f}" for value in values))
            shifted += 1
        out.append(line)
    if loads != 1:
        sys.exit(f"partition_views: {source} has {loads} capacitances on pin {clock_pin}")
    if shifted == 0:
        sys.exit(f"partition_views: {source} has no clock arc")
    open(target, "w").write("\n".join(out))
    print(f"partition_views: {target} with {clock_pin} at {clock_load} fF, {shifted} tables {insertion:.1f} ps later")


parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["lef", "lib"])
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--clock-pin", default="core_clk")
parser.add_argument("--clock-load", type=float)
parser.add_argument("--insertion", type=float)
arguments = parser.parse_args()
if arguments.kind == "lef":
    routing_lef(arguments.source, arguments.target)
elif arguments.clock_load is None or arguments.insertion is None:
    # ROUTED PARTITION
    open(arguments.target, "w").write(open(arguments.source).read())
    print(f"partition_views: {arguments.target} as written")
else:
    timing_lib(arguments.source, arguments.target, arguments.clock_pin, arguments.clock_load, arguments.insertion)
