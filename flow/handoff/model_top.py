"""A top that holds one instance of a level's Liberty view, with the level's own ports.

usage: model_top.py NETLIST.v MODULE OUT.v
"""

import re
import sys


def main():
    netlist, module, out = sys.argv[1:4]
    declarations = []
    inside = False
    with open(netlist) as lines:
        for line in lines:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\s*\(", line) is not None
                continue
            found = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;", line)
            if found:
                declarations.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
            elif declarations and line.strip() and not line.strip().startswith("//"):
                break
    if not declarations:
        sys.exit(f"model_top: no ports of {module} in {netlist}")

    names = [name for _, _, name in declarations]
    with open(out, "w") as top:
        top.write(f"module {module}_view ({', '.join(names)});\n")
        for direction, width, name in declarations:
            top.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        top.write(f"  {module} u_view ({', '.join(f'.{name}({name})' for name in names)});\n")
        top.write("endmodule\n")
    print(f"model_top: {len(names)} ports of {module}")


if __name__ == "__main__":
    main()
