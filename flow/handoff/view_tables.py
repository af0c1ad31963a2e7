"""Hold over the input edge and measured clock-to-output tables in a Liberty view.

usage: view_tables.py VIEW.lib LOADS EDGE_PS=EDGE.lib [EDGE_PS=EDGE.lib ...]

Runs after flow/tile/view_edges.py has made every setup arc a table over the input edge. Each
hold arc becomes a table over the same edges, taken from the edge models. Each clock-to-output
arc becomes a table over the loads in LOADS, written by views.tcl, of the latest arrival and
slew measured at the pin, in place of the model's lumped-load estimate. Since the measured loads
lie outside the level and its own wire is already in the arrival, each such output's pin
capacitance is set to 0 (OpenSTA adds an output pin's capacitance to the load of its net).
VIEW.lib is rewritten in place.
"""

import re
import sys
from collections import defaultdict

HOLD_TEMPLATE = "hold_edge_template"
LOAD_TEMPLATE = "output_load_template"
HOLD = re.compile(
    r'(?P<head>pin\("(?P<pin>[^"]+)"\) \{(?:(?!pin\(").)*?timing\(\) \{\s*related_pin : "(?P<related>[^"]+)";\s*'
    r'timing_type : hold_rising;\s*)'
    r'rise_constraint\(scalar\) \{\s*values\("(?P<rise>[^"]+)"\);\s*\}\s*'
    r'fall_constraint\(scalar\) \{\s*values\("(?P<fall>[^"]+)"\);\s*\}',
    re.S,
)
OUTPUT = re.compile(
    r'(?P<head>pin\("(?P<pin>[^"]+)"\) \{\s*direction : output;(?:(?!pin\(").)*?timing\(\) \{\s*'
    r'related_pin : "clk";\s*timing_type : rising_edge;\s*)'
    r'(?P<tables>(?:\w+\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("[^"]*"\);\s*\}\s*)+)',
    re.S,
)
TABLE = re.compile(r'(?P<kind>\w+)\((?P<template>\w+)\) \{\s*index_1\("(?P<index>[^"]*)"\);\s*values\("(?P<values>[^"]*)"\);')
COLUMNS = {"cell_rise": 0, "rise_transition": 2, "cell_fall": 3, "fall_transition": 5}


def fail(message):
    sys.exit(f"view_tables: {message}")


def number(value):
    return f"{value:.5f}"


def holds(text, name):
    found = {}
    for match in HOLD.finditer(text):
        key = (match.group("pin"), match.group("related"))
        if key in found:
            fail(f"{name}: two hold arcs of {key[0]} to {key[1]}")
        found[key] = (float(match.group("rise")), float(match.group("fall")))
    if len(found) != text.count("timing_type : hold_rising;"):
        fail(f"{name}: {text.count('timing_type : hold_rising;')} hold arcs, {len(found)} of them scalar rise and fall")
    return found


def main():
    if len(sys.argv) < 4:
        fail("usage: view_tables.py VIEW.lib LOADS EDGE_PS=EDGE.lib [EDGE_PS=EDGE.lib ...]")
    view_path, loads_path = sys.argv[1], sys.argv[2]
    text = open(view_path).read()
    if HOLD_TEMPLATE in text or LOAD_TEMPLATE in text:
        fail(f"{view_path} already holds {HOLD_TEMPLATE} or {LOAD_TEMPLATE}")
    scalar_setups = len(re.findall(r"timing_type : setup_rising;\s*rise_constraint\(scalar\)", text))
    if scalar_setups:
        fail(f"{view_path} has {scalar_setups} scalar setup arcs; run view_edges.py first")

    # Hold over the edge
    base = holds(text, view_path)
    edges = []
    for argument in sys.argv[3:]:
        edge, _, path = argument.partition("=")
        edge_arcs = holds(open(path).read(), path)
        if set(edge_arcs) != set(base):
            fail(f"{path} and {view_path} differ in their hold arcs")
        edges.append((float(edge), edge_arcs))
    edges.sort(key=lambda entry: entry[0])
    index = [0.0] + [edge for edge, _ in edges]

    def hold_table(match):
        key = (match.group("pin"), match.group("related"))
        rises = [base[key][0]] + [arcs[key][0] for _, arcs in edges]
        falls = [base[key][1]] + [arcs[key][1] for _, arcs in edges]
        indent = " " * 8
        return (f'{match.group("head")}rise_constraint({HOLD_TEMPLATE}) {{\n'
                f'{indent}  values("{", ".join(number(v) for v in rises)}");\n{indent}}}\n'
                f'{indent}fall_constraint({HOLD_TEMPLATE}) {{\n'
                f'{indent}  values("{", ".join(number(v) for v in falls)}");\n{indent}}}')

    text, hold_count = HOLD.subn(hold_table, text)
    if hold_count != len(base):
        fail(f"rewrote {hold_count} of {len(base)} hold arcs")

    # Clock to output, measured
    measured = defaultdict(dict)
    for line in open(loads_path):
        fields = line.split()
        if len(fields) != 8:
            fail(f"{loads_path}: unparsed line {line.strip()!r}")
        measured[fields[0]][float(fields[1])] = [float(value) for value in fields[2:]]
    if not measured:
        fail(f"{loads_path} holds no output")
    loads = sorted(next(iter(measured.values())))
    for pin, points in measured.items():
        if sorted(points) != loads:
            fail(f"{pin} measured at {sorted(points)} fF, the others at {loads} fF")
    spread = (0.0, "")
    change = (0.0, "")

    def output_tables(match):
        nonlocal spread, change
        pin = match.group("pin")
        if pin not in measured:
            fail(f"{pin} has a clock-to-output arc but no measured arrival")
        points = measured.pop(pin)

        def table(found):
            column = COLUMNS.get(found.group("kind"))
            if column is None:
                fail(f"{pin}: unexpected table {found.group('kind')}")
            nonlocal spread, change
            new = [points[load][column] for load in loads]
            if found.group("kind").startswith("cell_"):
                index = [float(value) for value in found.group("index").split(",")]
                old = [float(value) for value in found.group("values").split(",")]
                for load, value in zip(index, old):
                    if load in points and abs(points[load][column] - value) > change[0]:
                        change = (abs(points[load][column] - value), pin)
                gap = max(points[load][column] - points[load][column + 1] for load in loads)
                if gap > spread[0]:
                    spread = (gap, pin)
            return (f'{found.group("kind")}({LOAD_TEMPLATE}) {{\n'
                    f'          values("{", ".join(number(value) for value in new)}");')

        tables, count = TABLE.subn(table, match.group("tables"))
        if count != 4:
            fail(f"{pin}: {count} tables in its clock-to-output arc, 4 expected")
        head, count = re.subn(r"capacitance : [\d.]+;", "capacitance : 0.0000;", match.group("head"), count=1)
        if count != 1:
            fail(f"{pin}: no pin capacitance")
        return head + tables

    text, output_count = OUTPUT.subn(output_tables, text)
    if measured:
        fail(f"measured outputs without a clock-to-output arc: {sorted(measured)[:5]}")
    if output_count != text.count("timing_type : rising_edge;"):
        fail(f"rewrote {output_count} of {text.count('timing_type : rising_edge;')} clock-to-output arcs")

    header = re.search(r"^([ \t]*)lu_table_template\(", text, re.M)
    if not header:
        fail(f"{view_path} has no lu_table_template to place the new one beside")
    indent = header.group(1)
    template = (f"{indent}lu_table_template({HOLD_TEMPLATE}) {{\n"
                f"{indent}  variable_1 : constrained_pin_transition;\n"
                f'{indent}  index_1("{", ".join(number(v) for v in index)}");\n'
                f"{indent}}}\n"
                f"{indent}lu_table_template({LOAD_TEMPLATE}) {{\n"
                f"{indent}  variable_1 : total_output_net_capacitance;\n"
                f'{indent}  index_1("{", ".join(number(v) for v in loads)}");\n'
                f"{indent}}}\n")
    text = text[:header.start()] + template + text[header.start():]
    open(view_path, "w").write(text)

    print(f"view_tables: {hold_count} hold arcs as tables over {', '.join(number(v) for v in index)} ps; "
          f"{output_count} clock-to-output arcs measured over {', '.join(f'{load:g}' for load in loads)} fF, "
          f"up to {change[0]:.1f} ps off the model ({change[1]}); "
          f"min to max spread up to {spread[0]:.1f} ps ({spread[1]})")


if __name__ == "__main__":
    main()
