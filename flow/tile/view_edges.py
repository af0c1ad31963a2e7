"""Setup of the tile's Liberty view as a table over the input edge.

usage: view_edges.py VIEW.lib [--derates=FILE] EDGE_PS=EDGE.lib [EDGE_PS=EDGE.lib ...]

write_timing_model gives each input's setup as one value, computed at the input edge that the
SDC sets; the views are written at ideal edges. A slow edge into the tile slows the tile's input
buffer, which the top then never sees: flat timing across both levels missed by 17.7 ps where an
INVx1 drove a ring_in pin with a 111 ps edge, while sign-off on the views read +8.2 ps
(runs/wsf_fabric record 11).

views.tcl writes the model again with each data input at the edges given here. This script puts
each setup_rising arc of VIEW.lib (written at ideal edges, taken as 0 ps) and the same arc of the
edge models together as a table over constrained_pin_transition, and rewrites VIEW.lib in place.
Hold stays the value at the ideal edge: a slower edge only delays the data inside the tile, so
that value is the largest. The script stops if the models differ in their pins or arcs, if an
edge model lacks an arc, or if VIEW.lib already holds the table.

write_timing_model also leaves out the SDC's derates, and the top derates only a model's delay
arcs. With --derates, FILE holds one line per input, "PIN SETUP_PS HOLD_PS": the growth of the
input's worst setup and hold requirement under the derates. It is added to every value of the
input's setup and hold arcs. The script stops on a line it cannot read, on an arc whose pin has no
line, and on a line whose pin has no arc.
"""

import re
import sys

TEMPLATE = "setup_edge_template"
ARC = re.compile(
    r'(?P<head>pin\("(?P<pin>[^"]+)"\) \{(?:(?!pin\(").)*?timing\(\) \{\s*related_pin : "(?P<related>[^"]+)";\s*'
    r'timing_type : setup_rising;\s*)'
    r'rise_constraint\(scalar\) \{\s*values\("(?P<rise>[^"]+)"\);\s*\}\s*'
    r'fall_constraint\(scalar\) \{\s*values\("(?P<fall>[^"]+)"\);\s*\}',
    re.S,
)


def fail(message):
    sys.exit(f"view_edges: {message}")


def arcs(text, name):
    found = {}
    for match in ARC.finditer(text):
        key = (match.group("pin"), match.group("related"))
        if key in found:
            fail(f"{name}: two setup arcs of {key[0]} to {key[1]}")
        found[key] = (float(match.group("rise")), float(match.group("fall")))
    if not found:
        fail(f"{name}: no scalar setup_rising arc")
    return found


HOLD = re.compile(
    r'(?P<head>pin\("(?P<pin>[^"]+)"\) \{(?:(?!pin\(").)*?timing\(\) \{\s*related_pin : "(?P<related>[^"]+)";\s*'
    r'timing_type : hold_rising;\s*)'
    r'rise_constraint\(scalar\) \{\s*values\("(?P<rise>[^"]+)"\);\s*\}\s*'
    r'fall_constraint\(scalar\) \{\s*values\("(?P<fall>[^"]+)"\);\s*\}',
    re.S,
)


def read_derates(path):
    derates = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            pin, setup, hold = fields[0], float(fields[1]), float(fields[2])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot read {line.strip()!r}")
        if len(fields) != 3 or pin in derates:
            fail(f"{path}:{number}: cannot read {line.strip()!r}")
        derates[pin] = (setup, hold)
    if not derates:
        fail(f"{path} holds no input")
    return derates


def main():
    arguments = sys.argv[1:]
    derates = None
    for argument in list(arguments):
        if argument.startswith("--derates="):
            derates = read_derates(argument.split("=", 1)[1])
            arguments.remove(argument)
    if len(arguments) < 2:
        fail("usage: view_edges.py VIEW.lib [--derates=FILE] EDGE_PS=EDGE.lib [EDGE_PS=EDGE.lib ...]")
    view_path = arguments[0]
    text = open(view_path).read()
    if TEMPLATE in text:
        fail(f"{view_path} already holds {TEMPLATE}")
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        fail(f"{view_path} is not in ps")
    base = arcs(text, view_path)

    edges = []
    for argument in arguments[1:]:
        edge, _, path = argument.partition("=")
        edge_text = open(path).read()
        if not re.search(r'time_unit\s*:\s*"1ps"', edge_text):
            fail(f"{path} is not in ps")
        edge_arcs = arcs(edge_text, path)
        if set(edge_arcs) != set(base):
            fail(f"{path} and {view_path} differ in their setup arcs")
        edges.append((float(edge), edge_arcs))
    edges.sort(key=lambda entry: entry[0])
    if edges[0][0] <= 0:
        fail("edges must lie above the ideal edge of 0 ps")
    index = [0.0] + [edge for edge, _ in edges]

    def number(value):
        return f"{value:.5f}"

    def growth(pin, which):
        if derates is None:
            return 0.0
        if pin not in derates:
            fail(f"{pin} has a check arc but no derate line")
        return derates[pin][which]

    def table(match):
        key = (match.group("pin"), match.group("related"))
        extra = growth(key[0], 0)
        rises = [value + extra for value in [base[key][0]] + [arcs_at[key][0] for _, arcs_at in edges]]
        falls = [value + extra for value in [base[key][1]] + [arcs_at[key][1] for _, arcs_at in edges]]
        indent = " " * 8
        return (f'{match.group("head")}rise_constraint({TEMPLATE}) {{\n'
                f'{indent}  values("{", ".join(number(v) for v in rises)}");\n{indent}}}\n'
                f'{indent}fall_constraint({TEMPLATE}) {{\n'
                f'{indent}  values("{", ".join(number(v) for v in falls)}");\n{indent}}}')

    text, count = ARC.subn(table, text)
    if count != len(base):
        fail(f"rewrote {count} of {len(base)} setup arcs")

    held = set()

    def hold(match):
        extra = growth(match.group("pin"), 1)
        held.add(match.group("pin"))
        return (f'{match.group("head")}rise_constraint(scalar) {{ values("{number(float(match.group("rise")) + extra)}"); }}\n'
                f'        fall_constraint(scalar) {{ values("{number(float(match.group("fall")) + extra)}"); }}')

    if derates is not None:
        text, holds = HOLD.subn(hold, text)
        unused = set(derates) - {pin for pin, _ in base} - held
        if unused:
            fail(f"derate lines for pins without a check arc: {', '.join(sorted(unused)[:5])}")

    header = re.search(r"^([ \t]*)lu_table_template\(", text, re.M)
    if not header:
        fail(f"{view_path} has no lu_table_template to place the new one beside")
    indent = header.group(1)
    template = (f"{indent}lu_table_template({TEMPLATE}) {{\n"
                f"{indent}  variable_1 : constrained_pin_transition;\n"
                f'{indent}  index_1("{", ".join(number(v) for v in index)}");\n'
                f"{indent}}}\n")
    text = text[:header.start()] + template + text[header.start():]
    open(view_path, "w").write(text)

    # The largest growth of setup over the edges, for the log
    edge_growth = max(max(arcs_at[key][0] - base[key][0], arcs_at[key][1] - base[key][1])
                 for key in base for _, arcs_at in edges[-1:])
    print(f"view_edges: {count} setup arcs as tables over {', '.join(number(v) for v in index)} ps; "
          f"at {number(index[-1])} ps setup grows by up to {edge_growth:.1f} ps")
    if derates is not None:
        print(f"view_edges: derates added to {count} setup and {holds} hold arcs, setup up to "
              f"{max(v[0] for v in derates.values()):.1f} ps, hold up to {max(v[1] for v in derates.values()):.1f} ps")


if __name__ == "__main__":
    main()
