"""Port slacks of a level through its Liberty view against those through its netlist and SPEF.

usage: compare_views.py TOLERANCE_PS LABEL NETLIST.slacks VIEW.slacks [LABEL NETLIST.slacks VIEW.slacks ...]

The .slacks files come from port_slacks.tcl, one pair for each corner and input model (LABEL),
the view side timed with the late view for setup and the early view for hold. For each check the
table gives the least and most difference, view minus netlist, over every port and both edges of
the data, and where it is largest. The script fails if a difference passes the tolerance, if a
port is missing or constrained on one side only, if a check has no port, or if a line does not
parse.
"""

import sys

# check, direction and columns (rise, fall) of the .slacks files
CHECKS = [
    ("setup at inputs", "input", (0, 1)),
    ("hold at inputs", "input", (2, 3)),
    ("setup at outputs", "output", (0, 1)),
    ("hold at outputs", "output", (2, 3)),
]


def fail(message):
    sys.exit(f"compare_views: {message}")


def load(path):
    ports = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 6 or fields[1] not in ("input", "output"):
            fail(f"{path}:{number}: unparsed line {line.strip()!r}")
        values = [None if field == "-" else float(field) for field in fields[2:]]
        ports[fields[0]] = (fields[1], values)
    if not ports:
        fail(f"{path} holds no port")
    return ports


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 4 or (len(arguments) - 1) % 3:
        fail("usage: compare_views.py TOLERANCE_PS LABEL NETLIST.slacks VIEW.slacks [...]")
    tolerance = float(arguments[0])
    failed = []
    print(f"Liberty views against netlist and SPEF, view minus netlist in ps, tolerance {tolerance:g} ps")
    for start in range(1, len(arguments), 3):
        label, netlist_path, view_path = arguments[start:start + 3]
        netlist, view = load(netlist_path), load(view_path)
        if set(netlist) != set(view):
            only = sorted(set(netlist) ^ set(view))
            failed.append(f"{label}: {len(only)} ports on one side only ({', '.join(only[:3])})")
            continue

        print(f"\n{label}")
        print(f"  {'check':36} {'ports':>6} {'least':>8} {'most':>8}  {'largest at':28} result")
        for check, direction, columns in CHECKS:
            differences = []
            for port, (port_direction, values) in sorted(netlist.items()):
                if port_direction != direction:
                    continue
                if view[port][0] != direction:
                    failed.append(f"{label}: {port} is an {direction} in the netlist only")
                    continue
                for edge, column in zip(("rise", "fall"), columns):
                    ours, theirs = view[port][1][column], values[column]
                    if (ours is None) != (theirs is None):
                        failed.append(f"{label}: {check} at {port} ({edge}) is constrained on one side only")
                    elif ours is not None:
                        differences.append((ours - theirs, f"{port} {edge}"))
            if not differences:
                print(f"  {check:36} {0:6}")
                failed.append(f"{label}: no port to compare for {check}")
                continue
            least, most = min(differences), max(differences)
            largest = max(differences, key=lambda entry: abs(entry[0]))
            result = "pass" if abs(largest[0]) <= tolerance else "FAIL"
            if result == "FAIL":
                failed.append(f"{label}: {check} differs by {largest[0]:+.2f} ps at {largest[1]}")
            ports = len({name.split()[0] for _, name in differences})
            print(f"  {check:36} {ports:6} {least[0]:+8.2f} {most[0]:+8.2f}  {largest[1]:28} {result}")

    print()
    if failed:
        for line in failed:
            print(f"FAIL {line}")
        sys.exit(1)
    print("PASS every check within the tolerance")


if __name__ == "__main__":
    main()
