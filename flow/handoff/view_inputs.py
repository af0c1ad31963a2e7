"""Data input capacitances of a level's late and early Liberty views.

usage: view_inputs.py LATE.lib EARLY.lib TOTALS LOADS

TOTALS is the model's capacitance of every data input (view_tables.py), LOADS the rise and fall
loads that input_loads.tcl found for setup (late view) and hold (early view) with the slack each
leaves. An input without a constrained path keeps the model's capacitance. Both views are
rewritten in place.
"""

import re
import sys

INPUT = re.compile(r'(?P<head>pin\("(?P<pin>[^"]+)"\) \{\s*direction : input;\s*)capacitance : [\d.]+;')


def fail(message):
    sys.exit(f"view_inputs: {message}")


def main():
    if len(sys.argv) != 5:
        fail("usage: view_inputs.py LATE.lib EARLY.lib TOTALS LOADS")
    late_path, early_path, totals_path, loads_path = sys.argv[1:]
    totals = {}
    for line in open(totals_path):
        fields = line.split()
        if len(fields) != 2:
            fail(f"{totals_path}: unparsed line {line.strip()!r}")
        totals[fields[0]] = float(fields[1])
    loads = {}
    for line in open(loads_path):
        fields = line.split()
        if len(fields) != 9:
            fail(f"{loads_path}: unparsed line {line.strip()!r}")
        loads[fields[0]] = [float(value) for value in fields[1:]]
    if not totals or not loads:
        fail("no input to set")
    unknown = sorted(set(loads) - set(totals))
    if unknown:
        fail(f"loads found for pins that are no data inputs of the view: {unknown[:5]}")

    for side, path, columns in (("late", late_path, (0, 1)), ("early", early_path, (2, 3))):
        text = open(path).read()
        seen = set()
        ratios = []

        def capacitance(match):
            pin = match.group("pin")
            if pin not in totals:
                return match.group(0)
            seen.add(pin)
            if pin not in loads:
                rise = fall = totals[pin]
            else:
                rise, fall = (loads[pin][column] for column in columns)
                ratios.append((min(rise, fall) / totals[pin] if totals[pin] else 1.0, pin))
            indent = " " * 6
            return (f"{match.group('head')}capacitance : {max(rise, fall):.4f};\n"
                    f"{indent}rise_capacitance : {rise:.4f};\n{indent}fall_capacitance : {fall:.4f};")

        text = INPUT.sub(capacitance, text)
        if seen != set(totals):
            fail(f"{path} lacks data inputs {sorted(set(totals) - seen)[:5]}")
        open(path, "w").write(text)
        residual = max(((abs(value), pin) for pin, values in loads.items() for value in values[4 + 2 * (side == "early"):6 + 2 * (side == "early")]))
        lowest, highest = min(ratios), max(ratios)
        print(f"view_inputs: {side} view {path}: {len(ratios)} inputs from their slack, {len(seen) - len(ratios)} at the model's "
              f"capacitance; {lowest[0]:.2f} ({lowest[1]}) to {highest[0]:.2f} ({highest[1]}) times the model's; "
              f"slack left up to {residual[0]:.2f} ps ({residual[1]})")


if __name__ == "__main__":
    main()
