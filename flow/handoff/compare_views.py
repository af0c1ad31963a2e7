"""Port slacks of a level through its Liberty view against those through its netlist and SPEF.

usage: compare_views.py [--not-judged] TOLERANCE_PS LABEL NETLIST.slacks VIEW.slacks [LABEL NETLIST.slacks VIEW.slacks ...]

The .slacks files come from port_slacks.tcl, one pair for each corner (LABEL). For each check the
table gives the least and most difference, view minus netlist, over every port and both edges of
the data, and where it is largest. The script fails if a difference passes the tolerance, if a
port is missing or constrained on one side only, or if a line does not parse. With --not-judged,
the differences are printed and only a missing port or an unparsed line fails.

A clock-to-output arc carries one delay for setup and hold, the latest, so hold at an output is
judged against the netlist's latest arrival. The gap to its earliest arrival is the view's
optimism for hold and is printed without being judged.
"""

import sys

# check, direction, netlist columns and view columns (rise, fall) of the .slacks files
CHECKS = [
    ("setup at inputs", "input", (0, 1), (0, 1)),
    ("hold at inputs", "input", (2, 3), (2, 3)),
    ("setup at outputs", "output", (0, 1), (0, 1)),
    ("hold at outputs", "output", (4, 5), (2, 3)),
    ("hold at outputs, earliest arrival", "output", (2, 3), (2, 3)),
]
JUDGED = 4


def fail(message):
    sys.exit(f"compare_views: {message}")


def load(path):
    ports = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 8 or fields[1] not in ("input", "output"):
            fail(f"{path}:{number}: unparsed line {line.strip()!r}")
        values = [None if field == "-" else float(field) for field in fields[2:]]
        ports[fields[0]] = (fields[1], values)
    if not ports:
        fail(f"{path} holds no port")
    return ports


def main():
    arguments = sys.argv[1:]
    judged = JUDGED
    if arguments[:1] == ["--not-judged"]:
        arguments, judged = arguments[1:], 0
    if len(arguments) < 4 or (len(arguments) - 1) % 3:
        fail("usage: compare_views.py [--not-judged] TOLERANCE_PS LABEL NETLIST.slacks VIEW.slacks [...]")
    tolerance = float(arguments[0])
    failed = []
    if judged:
        print(f"Liberty view against netlist and SPEF, view minus netlist in ps, tolerance {tolerance:g} ps")
    else:
        print("Liberty view against netlist and SPEF, view minus netlist in ps, not judged")
    for start in range(1, len(arguments), 3):
        label, netlist_path, view_path = arguments[start:start + 3]
        netlist, view = load(netlist_path), load(view_path)
        if set(netlist) != set(view):
            only = sorted(set(netlist) ^ set(view))
            failed.append(f"{label}: {len(only)} ports on one side only ({', '.join(only[:3])})")
            continue

        print(f"\n{label}")
        print(f"  {'check':36} {'ports':>6} {'least':>8} {'most':>8}  {'largest at':28} result")
        for index, (check, direction, netlist_columns, view_columns) in enumerate(CHECKS):
            differences = []
            for port, (port_direction, values) in sorted(netlist.items()):
                if port_direction != direction:
                    continue
                if view[port][0] != direction:
                    failed.append(f"{label}: {port} is an {direction} in the netlist only")
                    continue
                for edge, netlist_column, view_column in zip(("rise", "fall"), netlist_columns, view_columns):
                    ours, theirs = view[port][1][view_column], values[netlist_column]
                    if (ours is None) != (theirs is None):
                        failed.append(f"{label}: {check} at {port} ({edge}) is constrained on one side only")
                    elif ours is not None:
                        differences.append((ours - theirs, f"{port} {edge}"))
            if not differences:
                print(f"  {check:36} {0:6}")
                if index < judged:
                    failed.append(f"{label}: no port to compare for {check}")
                continue
            least, most = min(differences), max(differences)
            largest = max(differences, key=lambda entry: abs(entry[0]))
            if index < judged:
                result = "pass" if abs(largest[0]) <= tolerance else "FAIL"
                if result == "FAIL":
                    failed.append(f"{label}: {check} differs by {largest[0]:+.2f} ps at {largest[1]}")
            else:
                result = "not judged"
            ports = len({name.split()[0] for _, name in differences})
            print(f"  {check:36} {ports:6} {least[0]:+8.2f} {most[0]:+8.2f}  {largest[1]:28} {result}")

    print()
    if failed:
        for line in failed:
            print(f"FAIL {line}")
        sys.exit(1)
    print("PASS every judged check within the tolerance" if judged else "every port compared")


if __name__ == "__main__":
    main()
