import argparse
import math
import re
import sys


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e20 else None


def read_arcs(path):
    inputs = {}
    outputs = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 9 or fields[0] not in ("input", "output"):
            sys.exit(f"view_arcs: unparsed line in {path}: {line.rstrip()}")
        kind, port, clock_port, period, slew = fields[:5]
        slacks = [number(field) for field in fields[5:]]
        period = float(period)
        if kind == "input":
            inputs.setdefault((port, clock_port), []).append((float(slew), period, slacks))
        else:
            outputs[(port, clock_port)] = (period, slacks)
    return inputs, outputs


# CHECKS
# Setup counts back from the capture edge and hold forward from it, each with no uncertainty.
def check_tables(rows, timing_type):
    rows = sorted(rows)
    slews = [slew for slew, _, _ in rows]
    tables = {}
    for edge, setup_index, hold_index in (("rise", 0, 2), ("fall", 1, 3)):
        values = []
        for _, period, slacks in rows:
            if timing_type == "setup_rising":
                slack = slacks[setup_index]
                values.append(None if slack is None else period - slack)
            else:
                slack = slacks[hold_index]
                values.append(None if slack is None else -slack)
        tables[edge] = values
    return slews, tables


def format_list(values):
    return ", ".join(f"{value:.5f}" for value in values)


def patch(source, arcs_path, target, max_transition, late_derate):
    inputs, outputs = read_arcs(arcs_path)
    lines = open(source).read().split("\n")
    slews = sorted({slew for rows in inputs.values() for slew, _, _ in rows})
    if not slews:
        sys.exit(f"view_arcs: {arcs_path} has no input row")

    out = []
    checks = 0
    copies = 0
    limits = 0
    worst_gain = 0.0
    worst_spread = 1.0
    pin = None
    clock_pin = False
    index = 0
    while index < len(lines):
        line = lines[index]
        found = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if found:
            pin = found.group(1)
            clock_pin = any(re.match(r"\s*clock\s*:\s*true", text) for text in lines[index:index + 4])
        if re.match(r"\s*lu_table_template\(template_1\)", line):
            indent = line[:len(line) - len(line.lstrip())]
            out += [f"{indent}lu_table_template(constraint_slew) {{",
                    f"{indent}  variable_1 : constrained_pin_transition;",
                    f'{indent}  index_1("{format_list(slews)}");',
                    f"{indent}}}"]
        if re.match(r"\s*direction\s*:\s*input;", line) and pin is not None and not clock_pin:
            out.append(line)
            out.append(line[:len(line) - len(line.lstrip())] + f"max_transition : {max_transition};")
            limits += 1
            index += 1
            continue
        if not re.match(r"\s*timing\(\)\s*\{", line):
            out.append(line)
            index += 1
            continue

        # One timing group
        depth = 0
        group = []
        while True:
            group.append(lines[index])
            depth += lines[index].count("{") - lines[index].count("}")
            index += 1
            if depth == 0:
                break
        text = "\n".join(group)
        timing_type = re.search(r"timing_type\s*:\s*(\w+)", text)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', text)
        timing_type = timing_type.group(1) if timing_type else None
        related = related.group(1) if related else None

        if timing_type in ("setup_rising", "hold_rising"):
            rows = inputs.get((pin, related))
            if rows is None:
                sys.exit(f"view_arcs: no characterization of {pin} against {related}")
            row_slews, tables = check_tables(rows, timing_type)
            if row_slews != slews:
                sys.exit(f"view_arcs: {pin} was timed at slews {row_slews}, not {slews}")
            for edge in ("rise", "fall"):
                pattern = re.compile(r"(\s*)%s_constraint\(scalar\) \{\n\s*values\(\"([^\"]+)\"\);\n\s*\}" % edge)
                found = pattern.search(text)
                if found is None:
                    sys.exit(f"view_arcs: {pin} {timing_type} has no scalar {edge}_constraint")
                values = tables[edge]
                if None in values:
                    sys.exit(f"view_arcs: {pin} {timing_type} {edge} has no timed path at some slew")
                # The derates only add to a check, so a derated figure below the model's nominal one
                # means that the two sessions timed different paths.
                gain = values[0] - float(found.group(2))
                if gain < -1.0:
                    sys.exit(f"view_arcs: {pin} {timing_type} {edge} reads {values[0]:.1f} ps against the model's {found.group(2)}")
                worst_gain = max(worst_gain, gain)
                indent = found.group(1).lstrip("\n")
                replacement = (f"\n{indent}{edge}_constraint(constraint_slew) {{\n"
                               f'{indent}  values("{format_list(values)}");\n'
                               f"{indent}}}")
                text = text[:found.start()] + replacement + text[found.end():]
                checks += 1
            out += text.split("\n")
            continue

        if timing_type == "rising_edge":
            entry = outputs.get((pin, related))
            if entry is None:
                sys.exit(f"view_arcs: no arrival of {pin} from {related}")
            period, slacks = entry
            for edge, latest, earliest in (("rise", slacks[0], slacks[2]), ("fall", slacks[1], slacks[3])):
                if latest is None or earliest is None:
                    sys.exit(f"view_arcs: {pin} has no timed {edge} arrival")
                latest = period - latest
                if earliest > latest + 0.5:
                    sys.exit(f"view_arcs: {pin} {edge} arrives earliest {earliest - latest:.1f} ps after its latest")
                worst_spread = max(worst_spread, latest / earliest)
                pattern = re.compile(r"(cell_%s\(\w+\) \{\n(?:\s*index_1\([^)]*\);\n)?\s*values\(\")([^\"]+)(\"\);)" % edge)
                found = pattern.search(text)
                if found is None:
                    sys.exit(f"view_arcs: {pin} has no cell_{edge} table")
                values = [float(value) + earliest - latest for value in found.group(2).split(",")]
                text = text[:found.start()] + found.group(1) + format_list(values) + found.group(3) + text[found.end():]
            copies += 1
        out += text.split("\n")

    if checks == 0 or copies == 0:
        sys.exit(f"view_arcs: {source} gave {checks} checks and {copies} output arcs")
    if worst_spread * NOMINAL_LATE > late_derate:
        sys.exit(f"view_arcs: an output's latest arrival is {worst_spread:.4f} times its earliest, "
                 f"beyond the level above's late derate of {late_derate}")
    open(target, "w").write("\n".join(out))
    print(f"view_arcs: {target} with {checks} checks over input slews of {slews[0]:g} to {slews[-1]:g} ps "
          f"(largest gain over the model {worst_gain:.1f} ps), {copies} output arcs at their earliest "
          f"(latest up to {worst_spread:.4f} times as long) "
          f"and {limits} input limits of {max_transition} ps")


# OUTPUTS
# The timer keeps one arc from the clock to each output, so the arc gives the earliest arrival and
# the level above times the view's data delays late with a derate that covers the latest.
NOMINAL_LATE = 1.05

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("arcs")
parser.add_argument("target")
parser.add_argument("--max-transition", type=float, required=True)
parser.add_argument("--late-derate", type=float, required=True)
arguments = parser.parse_args()
patch(arguments.source, arguments.arcs, arguments.target, arguments.max_transition, arguments.late_derate)
