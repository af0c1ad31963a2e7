#!/usr/bin/env python3
# Routes held in place for an ECO route: a DEF whose unchanged nets become special wiring, and the
# changed nets' new routes read back from the routed DEF as wire-encoder commands

import argparse
import re
import sys


def lef_widths(path):
    widths = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == 'LAYER':
            layer = words[1]
        elif words[:1] == ['END']:
            layer = None
        elif layer and words[:1] == ['WIDTH'] and layer not in widths:
            widths[layer] = float(words[1])
    return widths


def read_def(path):
    """Lines before NETS, the net blocks in order, the lines after, and the rules' widths."""
    head, nets, tail = [], [], []
    rules = {}
    rule = None
    section = 'head'
    block = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section == 'head':
                if re.match(r'^NETS \d+ ;', stripped):
                    section = 'nets'
                    continue
                head.append(line)
                if stripped.startswith('- ') and rule is not None:
                    rule = stripped.split()[1]
                elif stripped.startswith('NONDEFAULTRULES'):
                    rule = ''
                elif stripped.startswith('END NONDEFAULTRULES'):
                    rule = None
                elif rule and stripped.startswith('+ LAYER'):
                    words = stripped.split()
                    rules.setdefault(rule, {})[words[2]] = int(words[4])
            elif section == 'nets':
                if stripped == 'END NETS':
                    section = 'tail'
                    continue
                if stripped.startswith('- '):
                    block = [line]
                    nets.append(block)
                else:
                    block.append(line)
            else:
                tail.append(line)
    return head, nets, tail, rules


def net_name(block):
    return block[0].split()[1].replace('\\', '')


def split_net(block):
    """Connections and options of a net, and its routing statements as token lists."""
    text = ' '.join(line.strip() for line in block).rstrip()
    if text.endswith(';'):
        text = text[:-1]
    match = re.search(r'\+ (ROUTED|FIXED|COVER|NOSHIELD) ', text)
    if not match:
        return text, None, []
    header = text[:match.start()]
    kind = match.group(1)
    statements = [part.split() for part in re.split(r'\bNEW\b', text[match.end():])]
    return header, kind, statements


def special_statement(tokens, width, units):
    """One regular routing statement as special wiring, with the regular ends' extension."""
    layer = tokens[0]
    rest = tokens[1:]
    points = []
    vias = []
    rects = []
    position = 0
    while position < len(rest):
        token = rest[position]
        if token == '(':
            end = rest.index(')', position)
            points.append(rest[position + 1:end])
            position = end + 1
        elif token == 'RECT':
            end = rest.index(')', position)
            rects.append([int(value) for value in rest[position + 2:end]])
            position = end + 1
        elif re.match(r'^[A-Za-z_]\w*$', token) and token not in ('TAPER', 'TAPERRULE', 'MASK', 'VIRTUAL', 'STYLE'):
            vias.append(token)
            position += 1
        else:
            raise ValueError('unread routing token %s in %s' % (token, ' '.join(tokens)))
    out = []
    half = int(round(width * units / 2))
    full = int(round(width * units))
    last = None
    coordinates = []
    for point in points:
        x = point[0] if point[0] != '*' else last[0]
        y = point[1] if point[1] != '*' else last[1]
        extension = point[2] if len(point) > 2 else str(half)
        coordinates.append((x, y, extension))
        last = (x, y)
    if len(coordinates) >= 2:
        out.append('%s %d %s' % (layer, full, ' '.join('( %s %s %s )' % item for item in coordinates)))
    for via in vias:
        x, y, _ = coordinates[-1]
        out.append('%s 0 ( %s %s ) %s' % (layer, x, y, via))
    shapes = []
    for x1, y1, x2, y2 in rects:
        x, y = int(coordinates[-1][0]), int(coordinates[-1][1])
        shapes.append('RECT %s ( %d %d ) ( %d %d )' % (layer, x + x1, y + y1, x + x2, y + y2))
    return out, shapes


def touched_nets(path):
    """Nets in the eco_nets list of a change list or route list."""
    names = set()
    inside = False
    for line in open(path):
        if line.startswith('set eco_nets {'):
            inside = True
            continue
        if inside:
            if line.startswith('}'):
                break
            names.add(line.strip().strip('{}').replace('\\', ''))
    return names


def as_special(header, kind, statements, rules, widths, units):
    """A net's regular routing statements as special wiring under the same header."""
    rule = re.search(r'\+ NONDEFAULTRULE (\S+)', header)
    special = []
    shapes = []
    for tokens in statements:
        layer = tokens[0]
        width = rules[rule.group(1)][layer] / units if rule else widths[layer]
        # TAPER returns a rule's wire to the default width from that point on.
        if tokens[1:2] == ['TAPER']:
            tokens = [layer] + tokens[2:]
            width = widths[layer]
        elif tokens[1:2] == ['TAPERRULE']:
            width = rules[tokens[2]][layer] / units
            tokens = [layer] + tokens[3:]
        wires, rectangles = special_statement(tokens, width, units)
        special.extend(wires)
        shapes.extend(rectangles)
    header = re.sub(r'\+ NONDEFAULTRULE \S+', '', header)
    text = header
    if special:
        text += '\n  + %s %s' % (kind, '\n    NEW '.join(special))
    for shape in shapes:
        text += '\n  + ' + shape
    return text + ' ;\n'


# Suffix of the held copy of a branch net's own wires in the scratch DEF
HELD = '__eco_held'


def statement_points(tokens):
    """The points of a routing statement, with * resolved."""
    points = []
    position = 1
    while position < len(tokens):
        if tokens[position] == '(':
            end = tokens.index(')', position)
            x, y = tokens[position + 1:position + 3]
            x = points[-1][0] if x == '*' else int(x)
            y = points[-1][1] if y == '*' else int(y)
            points.append((x, y))
            position = end + 1
        elif tokens[position] == 'RECT':
            position = tokens.index(')', position) + 1
        else:
            position += 1
    return points


def branch_nets(arguments):
    """Branch nets (flow/eco/route.py): name to its anchor box, its routing statements in the
    patched DEF (the base's wires) and the connections that the router is given."""
    if not arguments.branches:
        return {}
    branches = {}
    for line in open(arguments.branches):
        words = line.split()
        branches[words[0]] = {'box': [int(value) for value in words[1:5]], 'pins': words[5:]}
    _, nets, _, _ = read_def(arguments.patched)
    for block in nets:
        name = net_name(block)
        if name in branches:
            header, kind, statements = split_net(block)
            branches[name].update(header=header, kind=kind, statements=statements, raw=block[0].split()[1])
    missing = [name for name in branches if 'statements' not in branches[name]]
    if missing:
        sys.exit('branch nets without wires in %s: %s' % (arguments.patched, ', '.join(missing)))
    return branches


def hold(arguments):
    widths = lef_widths(arguments.lef)
    head, nets, tail, rules = read_def(arguments.input)
    units = 1000
    for line in head:
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = int(line.split()[3])
    touched = touched_nets(arguments.changes)
    branches = branch_nets(arguments)
    kept, held = [], []
    for block in nets:
        header, kind, statements = split_net(block)
        name = net_name(block)
        if name in touched and name in branches:
            # A branch net: its new pins and one anchor pin go to the router, and the base's
            # wires are held under another name, less the statements that reach into the anchor
            # cell, so that the router can reach the anchor pin
            branch = branches[name]
            pins = ' '.join('( %s )' % pin.replace('|', ' ') for pin in branch['pins'])
            kept.append('- %s %s + USE SIGNAL ;\n' % (branch['raw'], pins))
            x1, y1, x2, y2 = branch['box']
            away = [tokens for tokens in branch['statements']
                    if not any(x1 <= x <= x2 and y1 <= y <= y2 for x, y in statement_points(tokens))]
            if away:
                held.append(as_special('- %s%s + USE SIGNAL' % (branch['raw'], HELD), branch['kind'], away, rules, widths, units))
            continue
        if kind is None:
            kept.append(block)
            continue
        if name in touched:
            kept.append(header + ' ;\n')
            continue
        held.append(as_special(header, kind, statements, rules, widths, units))
    # Blockages that keep a net routed again off the place of its earlier marker
    extra = []
    if arguments.blockages:
        for line in open(arguments.blockages):
            layer, x1, y1, x2, y2 = line.split()
            extra.append('    - LAYER %s RECT ( %d %d ) ( %d %d ) ;\n' % (layer, *(round(float(value) * units) for value in (x1, y1, x2, y2))))
    out = []
    special_done = False
    blockages_done = not extra
    for line in head:
        match = re.match(r'^BLOCKAGES (\d+) ;', line.strip())
        if match and extra:
            out.append('BLOCKAGES %d ;\n' % (int(match.group(1)) + len(extra)))
            out.extend(extra)
            blockages_done = True
            continue
        if line.startswith('SPECIALNETS') and not blockages_done:
            out.append('BLOCKAGES %d ;\n' % len(extra))
            out.extend(extra)
            out.append('END BLOCKAGES\n')
            blockages_done = True
        match = re.match(r'^SPECIALNETS (\d+) ;', line.strip())
        if match:
            out.append('SPECIALNETS %d ;\n' % (int(match.group(1)) + len(held)))
            out.extend(held)
            special_done = True
            continue
        out.append(line)
    if not special_done:
        sys.exit('no SPECIALNETS section ahead of NETS in ' + arguments.input)
    out.append('NETS %d ;\n' % len(kept))
    for block in kept:
        out.extend(block)
    out.append('END NETS\n')
    out.extend(tail)
    with open(arguments.output, 'w') as handle:
        handle.writelines(out)
    print('%d nets held as special wiring, %d left to the router' % (len(held), len(kept)))


def encode(arguments):
    """The changed nets' routes of the routed DEF as dbWireEncoder commands."""
    _, nets, _, _ = read_def(arguments.input)
    touched = touched_nets(arguments.changes)
    branches = branch_nets(arguments)
    found = set()
    with open(arguments.output, 'w') as handle:
        handle.write('# generated by flow/eco/hold.py from %s\n' % arguments.input)
        for block in nets:
            name = net_name(block)
            if name not in touched:
                continue
            header, kind, statements = split_net(block)
            if kind is None:
                continue
            found.add(name)
            handle.write('eco_wire_begin {%s}\n' % name)
            # A branch net keeps the base's wires, and the new branch is added to them. The
            # router reaches the anchor pin the way the base did, so the branch repeats some of
            # the base's statements there (the same via on the same point), and a repeated cut
            # is a cut short: a statement that the base's wires already have is left out.
            if name in branches:
                kind_old = branches[name]['kind']
                own = {tuple(tokens) for tokens in branches[name]['statements']}
                repeated = [tokens for tokens in statements if tuple(tokens) in own]
                if repeated:
                    print('net %s: %d statements of the branch repeat the base\'s wires and are left out' % (name, len(repeated)))
                statements = [(kind_old, tokens) for tokens in branches[name]['statements']] + \
                    [(kind, tokens) for tokens in statements if tuple(tokens) not in own]
            else:
                statements = [(kind, tokens) for tokens in statements]
            for kind, tokens in statements:
                if tokens[1:2] in (['TAPER'], ['TAPERRULE'], ['MASK']):
                    sys.exit('net %s: %s in a new route is not read back' % (name, tokens[1]))
                handle.write('eco_wire_path %s %s\n' % (tokens[0], kind))
                rest = tokens[1:]
                position = 0
                while position < len(rest):
                    token = rest[position]
                    if token == '(':
                        end = rest.index(')', position)
                        handle.write('eco_wire_point %s\n' % ' '.join(rest[position + 1:end]))
                        position = end + 1
                    elif token == 'RECT':
                        end = rest.index(')', position)
                        handle.write('eco_wire_rect %s\n' % ' '.join(rest[position + 2:end]))
                        position = end + 1
                    else:
                        handle.write('eco_wire_via %s\n' % token)
                        position += 1
            handle.write('eco_wire_end\n')
    unrouted = sorted(touched - found)
    print('%d changed nets with routes, %d without: %s' % (len(found), len(unrouted), ', '.join(unrouted)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('mode', choices=['hold', 'encode'])
    parser.add_argument('--input', required=True)
    parser.add_argument('--changes', required=True)
    parser.add_argument('--lef', help='technology LEF, for the default wire widths')
    parser.add_argument('--blockages', help='routing blockages to add, a line each: layer x1 y1 x2 y2 in um')
    parser.add_argument('--branches', help='branch nets, a line each: name, anchor box in DEF units, then inst|pin of each connection to route')
    parser.add_argument('--patched', help='patched DEF that holds the branch nets\' own wires')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()
    if arguments.mode == 'hold':
        hold(arguments)
    else:
        encode(arguments)


if __name__ == '__main__':
    main()
