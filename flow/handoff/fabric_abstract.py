"""wsf_fabric abstract for the chip, with the supply grid and bumps as the chip meets them.

usage: fabric_abstract.py ABSTRACT.lef BUMPS OUT.lef

ABSTRACT.lef is write_abstract_lef's, whose VDD and VSS pins hold every supply shape and whose
obstructions cover only the occupied area. Here the signal pins are kept as written, and every
layer up to M7 is obstructed over the whole block. The supply pins are the M8 and M9 straps, and
each bump's pad on Pad, centred on its bump, is a BUMP port of its net. M8 and M9 stay free
between the straps, since the fabric routes no signal there.
"""

import re
import sys

OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
GRID = ["M8", "M9"]


def fail(message):
    sys.exit(f"fabric_abstract: {message}")


def main():
    if len(sys.argv) != 4:
        fail("usage: fabric_abstract.py ABSTRACT.lef BUMPS OUT.lef")
    abstract_path, bumps_path, out_path = sys.argv[1:]
    text = open(abstract_path).read()

    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        fail(f"no MACRO in {abstract_path}")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^  SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        fail(f"no SIZE in {abstract_path}")
    width, height = size.group(1), size.group(2)

    pins = re.findall(r"^  PIN (\S+)\n.*?^  END \1\n", body, re.M | re.S)
    blocks = {pin: re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", body, re.M | re.S).group(0)
              for pin in pins}
    signals = [pin for pin in pins if pin not in ("VDD", "VSS")]
    for supply in ("VDD", "VSS"):
        if supply not in blocks:
            fail(f"no {supply} pin in {abstract_path}")
    implants = re.findall(r"^    LAYER ((?:LVT|RVT|SLVT)[NP]) ;", body, re.M)

    # Supply straps on M8 and M9
    straps = {}
    for supply in ("VDD", "VSS"):
        current = None
        for line in blocks[supply].splitlines():
            layer = re.match(r"\s*LAYER (\S+) ;", line)
            if layer:
                current = layer.group(1)
            elif current in GRID and line.strip().startswith("RECT"):
                straps.setdefault(supply, {}).setdefault(current, []).append(line.strip())
        for layer in GRID:
            if not straps.get(supply, {}).get(layer):
                fail(f"{supply} has no straps on {layer}")

    # Bump pads
    pads = {"VDD": [], "VSS": []}
    for line in open(bumps_path):
        fields = line.split()
        if len(fields) != 5 or fields[1] not in pads:
            fail(f"{bumps_path}: unparsed line {line.strip()!r}")
        x, y, pad = (float(value) for value in fields[2:])
        if x - pad / 2 < 0 or y - pad / 2 < 0 or x + pad / 2 > float(width) or y + pad / 2 > float(height):
            fail(f"bump {fields[0]} lies outside the block")
        pads[fields[1]].append(f"RECT  {x - pad / 2:.3f} {y - pad / 2:.3f} {x + pad / 2:.3f} {y + pad / 2:.3f} ;")
    for supply, rects in pads.items():
        if not rects:
            fail(f"no bump of {supply}")

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", f"MACRO {name}", "  CLASS BLOCK ;", f"  FOREIGN {name} 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {width} BY {height} ;"]
    for pin in signals:
        lines.append(blocks[pin].rstrip("\n"))
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {supply}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        for layer in GRID:
            lines.append(f"      LAYER {layer} ;")
            lines += [f"        {rect}" for rect in straps[supply][layer]]
        lines += ["    END", "    PORT", "      CLASS BUMP ;", "      LAYER Pad ;"]
        lines += [f"        {rect}" for rect in pads[supply]]
        lines += ["    END", f"  END {supply}"]
    lines.append("  OBS")
    for layer in implants + OBSTRUCTED:
        lines += [f"    LAYER {layer} ;", f"      RECT  0 0 {width} {height} ;"]
    lines += ["  END", f"END {name}", "", "END LIBRARY", ""]
    open(out_path, "w").write("\n".join(lines))
    print(f"fabric_abstract: {len(signals)} signal pins; VDD {len(straps['VDD']['M8'])} M8 and "
          f"{len(straps['VDD']['M9'])} M9 straps, {len(pads['VDD'])} bumps; VSS {len(straps['VSS']['M8'])} M8 and "
          f"{len(straps['VSS']['M9'])} M9 straps, {len(pads['VSS'])} bumps; obstructed to M7")


if __name__ == "__main__":
    main()
