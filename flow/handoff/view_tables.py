"""Hold over the input edge and measured clock-to-output tables in the late and early Liberty views
of a level.

usage: view_tables.py VIEW.lib LOADS EARLY.lib EDGE_PS=EDGE.lib [EDGE_PS=EDGE.lib ...]

Runs after flow/tile/view_edges.py has made every setup arc a table over the input edge. Each
hold arc becomes a table over the same edges, taken from the edge models. Each clock-to-output
arc becomes a table over the loads in LOADS, written by views.tcl, of the arrival and slew
measured at the pin, in place of the model's lumped-load estimate: the latest in the late view
(VIEW.lib, rewritten in place) and the earliest in the early view (EARLY.lib). Since the measured
loads lie outside the level and its own wire is already in the arrival, each such output's pin
capacitance is 0 (OpenSTA adds an output pin's capacitance to the load of its net).

Every data input's capacitance is left at 0 in both views, and the model's value is written to
VIEW.lib.totals, for view_inputs.py to set once input_loads.tcl has found it.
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
# Columns of LOADS after the pin and the load, and of INPUTS after the pin
LATE = {"cell_rise": 0, "rise_transition": 2, "cell_fall": 4, "fall_transition": 6}
EARLY = {"cell_rise": 1, "rise_transition": 3, "cell_fall": 5, "fall_transition": 7}
INPUT = re.compile(r'(?P<head>pin\("(?P<pin>[^"]+)"\) \{\s*direction : input;\s*)capacitance : [\d.]+;')
LIBRARY = re.compile(r"^library \((?P<name>\w+)\) \{", re.M)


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
    if len(sys.argv) < 5:
        fail("usage: view_tables.py VIEW.lib LOADS EARLY.lib EDGE_PS=EDGE.lib [...]")
    view_path, loads_path, early_path = sys.argv[1:4]
    text = open(view_path).read()
    if HOLD_TEMPLATE in text or LOAD_TEMPLATE in text:
        fail(f"{view_path} already holds {HOLD_TEMPLATE} or {LOAD_TEMPLATE}")
    scalar_setups = len(re.findall(r"timing_type : setup_rising;\s*rise_constraint\(scalar\)", text))
    if scalar_setups:
        fail(f"{view_path} has {scalar_setups} scalar setup arcs; run view_edges.py first")
    library = LIBRARY.search(text)
    if not library:
        fail(f"{view_path} has no library line")

    # Hold over the edge
    base = holds(text, view_path)
    edges = []
    for argument in sys.argv[4:]:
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
        if len(fields) != 10:
            fail(f"{loads_path}: unparsed line {line.strip()!r}")
        measured[fields[0]][float(fields[1])] = [float(value) for value in fields[2:]]
    if not measured:
        fail(f"{loads_path} holds no output")
    loads = sorted(next(iter(measured.values())))
    for pin, points in measured.items():
        if sorted(points) != loads:
            fail(f"{pin} measured at {sorted(points)} fF, the others at {loads} fF")
    spread = (0.0, "")
    for pin, points in measured.items():
        for load in loads:
            for late, early in ((0, 1), (4, 5)):
                if points[load][late] - points[load][early] > spread[0]:
                    spread = (points[load][late] - points[load][early], pin)
                if points[load][late] < points[load][early]:
                    fail(f"{pin}: latest arrival before the earliest at {load} fF")

    def with_outputs(source, columns):
        remaining = dict(measured)

        def output_tables(match):
            pin = match.group("pin")
            if pin not in remaining:
                fail(f"{pin} has a clock-to-output arc but no measured arrival")
            points = remaining.pop(pin)

            def table(found):
                column = columns.get(found.group("kind"))
                if column is None:
                    fail(f"{pin}: unexpected table {found.group('kind')}")
                new = [points[load][column] for load in loads]
                return (f'{found.group("kind")}({LOAD_TEMPLATE}) {{\n'
                        f'          values("{", ".join(number(value) for value in new)}");')

            tables, count = TABLE.subn(table, match.group("tables"))
            if count != 4:
                fail(f"{pin}: {count} tables in its clock-to-output arc, 4 expected")
            head, count = re.subn(r"capacitance : [\d.]+;", "capacitance : 0.0000;", match.group("head"), count=1)
            if count != 1:
                fail(f"{pin}: no pin capacitance")
            return head + tables

        result, output_count = OUTPUT.subn(output_tables, source)
        if remaining:
            fail(f"measured outputs without a clock-to-output arc: {sorted(remaining)[:5]}")
        if output_count != result.count("timing_type : rising_edge;"):
            fail(f"rewrote {output_count} of {result.count('timing_type : rising_edge;')} clock-to-output arcs")
        return result, output_count

    # Data inputs at 0 until their capacitance is found
    totals = {}

    def input_capacitance(match):
        pin = match.group("pin")
        if pin == "clk":
            return match.group(0)
        totals[pin] = float(re.search(r"capacitance : ([\d.]+);", match.group(0)).group(1))
        return f"{match.group('head')}capacitance : 0.0000;"

    text = INPUT.sub(input_capacitance, text)
    if not totals:
        fail(f"{view_path} has no data input")
    with open(f"{view_path}.totals", "w") as written:
        for pin, total in totals.items():
            written.write(f"{pin} {total:.4f}\n")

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

    name = library.group("name")
    for side, columns, path in (("late", LATE, view_path), ("early", EARLY, early_path)):
        view, output_count = with_outputs(text, columns)
        view = LIBRARY.sub(f"library ({name}_{side}) {{", view, count=1)
        open(path, "w").write(view)
        print(f"view_tables: {side} view {path}: {output_count} clock-to-output arcs measured over "
              f"{', '.join(f'{load:g}' for load in loads)} fF")
    print(f"view_tables: {hold_count} hold arcs as tables over {', '.join(number(v) for v in index)} ps; "
          f"latest to earliest arrival up to {spread[0]:.1f} ps apart ({spread[1]})")


if __name__ == "__main__":
    main()
