#!/usr/bin/env python3
# ECO route rounds: the changed nets routed with every other net held, written back into the
# patched database and checked there against the base; a net at a marker that the base lacks is
# routed again in the next round, kept off the marker's place, with every other net held

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold  # noqa: E402

SUPPLIES = {'VDD', 'VSS'}
PIN_ACCESS_LAYER = 'M2'


def markers(path):
    """Type, layer, box and net and cell names of each marker of a router report."""
    found = []
    current = None
    for line in open(path):
        if line.startswith('violation type:'):
            current = {'type': line.split(':', 1)[1].strip(), 'nets': [], 'cells': [], 'where': ''}
            found.append(current)
        elif 'srcs:' in line and current is not None:
            current['nets'] = [word[4:].replace('\\', '') for word in line.split() if word.startswith('net:')]
            current['cells'] = [word[5:].replace('\\', '') for word in line.split() if word.startswith('inst:')]
        elif 'bbox' in line and current is not None:
            current['where'] = line.split('=', 1)[1].strip()
    return found


def same_net(marker):
    """A router marker between a branch net and the held copy of its own base wires, which are
    one net once the branch is written back, is no marker."""
    nets = {name[:-len(hold.HELD)] if name.endswith(hold.HELD) else name for name in marker['nets']}
    return len(nets) == 1 and len(marker['nets']) == 2 and not marker['cells']


# Anchors that a branch net may try, nearest first, before it is routed whole
ANCHORS = 3


def find_branches(base_def, patched_def, changed, cell_lefs, output):
    """Changed nets that only gain pins keep the base's wires (flow/eco/eco_apply.tcl). Each is
    routed as a branch: its new pins and a base pin near them, the anchor, whose cell's box is
    written beside it. The anchors that each net may take are its three base pins nearest the
    middle of its new pins; the first is taken unless its cell is another branch net's anchor
    cell, since the wires that a hold leaves out in an anchor cell are seen by no other net (on
    the fabric's rehearsal u_distributor/_1760_ and _1761_, anchored on pins A and B of one
    cell, shorted each other there on M2). Returns each net's candidate lines and the index of
    the one taken."""
    sizes = {}
    for path in cell_lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
            elif macro and words[:1] == ['SIZE']:
                sizes[macro] = (float(words[1]), float(words[3]))
    head, patched, _, _ = hold.read_def(patched_def)
    units = next(float(line.split()[3]) for line in head if line.startswith('UNITS DISTANCE MICRONS'))
    places = {}
    for line in head:
        match = re.match(r'^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
        if match:
            places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    _, base, _, _ = hold.read_def(base_def)
    connections = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
    base_pins = {}
    for block in base:
        name = hold.net_name(block)
        if name in changed:
            base_pins[name] = connections.findall(hold.split_net(block)[0])
    candidates = {}
    choice = {}
    taken_boxes = []
    for block in patched:
        name = hold.net_name(block)
        header, kind, _ = hold.split_net(block)
        if name not in changed or kind is None or name not in base_pins:
            continue
        pins = connections.findall(header)
        new = [pin for pin in pins if pin not in base_pins[name]]
        anchors = [pin for pin in base_pins[name] if pin[0] in places]
        if not new or not anchors or any(pin not in pins for pin in base_pins[name]):
            continue
        points = [places[pin[0]][1:] for pin in new if pin[0] in places]
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        anchors.sort(key=lambda pin: (abs(places[pin[0]][1] - middle[0]) + abs(places[pin[0]][2] - middle[1]), pin))
        lines = []
        boxes = []
        for anchor in anchors[:ANCHORS]:
            master, x, y = places[anchor[0]]
            width, height = sizes.get(master, (0.0, 0.0))
            box = (x, y, x + round(width * units), y + round(height * units))
            boxes.append(box)
            lines.append('%s %d %d %d %d %s\n' % (name, *box, ' '.join('%s|%s' % pin for pin in new + [anchor])))
        candidates[name] = lines
        free = [index for index, box in enumerate(boxes) if not any(boxes_meet(box, other) for other in taken_boxes)]
        choice[name] = free[0] if free else 0
        taken_boxes.append(boxes[choice[name]])
    with open(output, 'w') as handle:
        handle.writelines(candidates[name][choice[name]] for name in candidates)
    return candidates, choice


def boxes_meet(one, other):
    return one[0] <= other[2] and other[0] <= one[2] and one[1] <= other[3] and other[1] <= one[3]


def macro_bands(patched_def, cell_lefs):
    """Routing blockages over the margin that a block macro's abstract leaves free inside its
    outline: on each metal layer whose obstruction covers most of the macro and stops short of
    every edge, the strips between the obstruction and the outline, less the macro's pins on that
    layer and 30 nm on either side of each (M4's tracks lie 48 nm apart). A changed net routed
    into that margin ends too close to the obstruction (the fabric's rehearsal: M4 and M6 spacing
    at u_tile7's edge, round after round), and the router, which meets the obstruction only
    there, does not mend it. In um: layer x1 y1 x2 y2."""
    macros = {}
    for path in cell_lefs:
        macro = None
        layer = None
        section = None
        for line in open(path):
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = {'size': None, 'block': False, 'pins': [], 'obs': []}
                macros[words[1]] = macro
                section = None
            elif macro is None:
                continue
            elif words[0] == 'CLASS' and words[1:2] == ['BLOCK'] and section is None:
                macro['block'] = True
            elif words[0] == 'SIZE':
                macro['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                section = 'pins'
            elif words[0] == 'OBS':
                section = 'obs'
            elif words[0] == 'LAYER':
                layer = words[1]
            elif words[0] == 'RECT' and section in ('pins', 'obs'):
                macro[section].append((layer, *(float(value) for value in words[1:5])))
            elif words[0] == 'END' and len(words) > 1 and words[1] in macros:
                macro = None
    head, _, _, _ = hold.read_def(patched_def)
    units = next(float(line.split()[3]) for line in head if line.startswith('UNITS DISTANCE MICRONS'))
    bands = []
    clearance = 0.03
    for line in head:
        match = re.match(r'^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', line)
        if not match or match.group(2) not in macros or not macros[match.group(2)]['block']:
            continue
        macro = macros[match.group(2)]
        width, height = macro['size']
        origin = (int(match.group(3)) / units, int(match.group(4)) / units)
        orientation = match.group(5)
        if orientation not in ('N', 'S', 'FN', 'FS'):
            sys.exit('macro %s: orientation %s is not read' % (match.group(1), orientation))

        def place(x1, y1, x2, y2):
            if orientation in ('S', 'FN'):
                x1, x2 = width - x2, width - x1
            if orientation in ('S', 'FS'):
                y1, y2 = height - y2, height - y1
            return (round(origin[0] + x1, 4), round(origin[1] + y1, 4), round(origin[0] + x2, 4), round(origin[1] + y2, 4))

        for layer in sorted({rect[0] for rect in macro['obs'] if rect[0].startswith('M')}):
            rects = [rect[1:] for rect in macro['obs'] if rect[0] == layer]
            x1, y1, x2, y2 = max(rects, key=lambda rect: (rect[2] - rect[0]) * (rect[3] - rect[1]))
            # A margin all round only: an obstruction that reaches an edge leaves a way in on
            # purpose (the tile's monitor macro opens 0.3 um on M4 and M5 to its pins)
            if (x2 - x1) * (y2 - y1) < 0.5 * width * height or min(x1, y1, width - x2, height - y2) <= 0:
                continue
            pins = [rect[1:] for rect in macro['pins'] if rect[0] == layer]
            strips = [((0.0, 0.0, x1, height), 1), ((x2, 0.0, width, height), 1),
                      ((x1, 0.0, x2, y1), 0), ((x1, y2, x2, height), 0)]
            for (sx1, sy1, sx2, sy2), along in strips:
                if sx2 - sx1 <= 0 or sy2 - sy1 <= 0:
                    continue
                # The strip less the pins that reach into it, along its length
                low, high = (sy1, sy2) if along else (sx1, sx2)
                cuts = sorted(((py1 - clearance, py2 + clearance) if along else (px1 - clearance, px2 + clearance))
                              for px1, py1, px2, py2 in pins
                              if px1 < sx2 + clearance and sx1 - clearance < px2 and py1 < sy2 + clearance and sy1 - clearance < py2)
                start = low
                for cut_low, cut_high in cuts + [(high, high)]:
                    if cut_low > start:
                        box = (sx1, start, sx2, min(cut_low, high)) if along else (start, sy1, min(cut_low, high), sy2)
                        bands.append([layer, *place(*box)])
                    start = max(start, cut_high)
    return bands


def key(marker):
    return (marker['type'], marker['where'], tuple(sorted(marker['nets'])), tuple(sorted(marker['cells'])))


def in_square(marker, square, step=15.0):
    """Whether a marker's box starts in a square of the check's grid (x y, in steps)."""
    numbers = [float(value) for value in re.findall(r'-?\d+\.\d+', marker['where'])[:2]]
    column, row = (int(value) for value in square.split())
    return len(numbers) == 2 and column * step <= numbers[0] < (column + 1) * step and row * step <= numbers[1] < (row + 1) * step


def write_list(path, nets):
    with open(path, 'w') as handle:
        handle.write('set eco_nets {\n')
        for name in sorted(nets):
            handle.write('  {%s}\n' % name)
        handle.write('}\n')


def run(command, script, environment, log):
    with open(log, 'w') as handle:
        return subprocess.run(command + [script], env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patched', required=True, help='patched base, changed nets unrouted (.odb beside its .def)')
    parser.add_argument('--base', required=True, help='routed base database, for the markers it already has')
    parser.add_argument('--changes', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--folder', required=True)
    parser.add_argument('--rounds', type=int, default=4)
    parser.add_argument('--cell-lef', nargs='*', default=[], help='cell LEFs, for the anchor cells\' sizes')
    parser.add_argument('command', nargs='+', help='OpenROAD command line, without the script')
    arguments = parser.parse_args()

    scripts = os.path.dirname(os.path.abspath(__file__))
    patched_def = os.path.splitext(arguments.patched)[0] + '.def'
    changed = hold.touched_nets(arguments.changes)
    routed = set(changed)
    base_markers = {}
    # Changed nets that only gain pins keep their wires and are routed as branches
    branches_file = os.path.join(os.path.abspath(arguments.folder), 'branches.txt')
    candidates, choice = find_branches(os.path.splitext(arguments.base)[0] + '.def', patched_def, changed, arguments.cell_lef,
                                       branches_file)
    branches = sorted(candidates)
    print('[INFO ECO-4] %d nets keep their wires and are routed as branches from their nearest pin: %s' %
          (len(branches), ', '.join(sorted(branches)) or 'none'))
    for name in branches:
        if choice[name]:
            print('[INFO ECO-4] %s is anchored on its pin number %d by distance, since its nearer pins\' cells anchor other branch nets'
                  % (name, choice[name] + 1))
    with open(patched_def) as handle:
        units = next(float(line.split()[3]) for line in handle if line.startswith('UNITS DISTANCE MICRONS'))
    # A branch net with a marker on itself alone is routed whole from the next round on
    whole = set()
    bands = macro_bands(patched_def, arguments.cell_lef)
    print('[INFO ECO-4] %d routing blockages over the free margin inside block macros\' outlines' % len(bands))

    # A round whose inputs are those of an earlier run of the stage is read back, not run again
    digest = hashlib.sha256()
    for path in (arguments.changes, patched_def, arguments.base, __file__, hold.__file__):
        with open(path, 'rb') as handle:
            for block in iter(lambda: handle.read(1 << 20), b''):
                digest.update(block)
    stamp = digest.hexdigest()

    # The first round routes the changed nets on the patched base. Each later round starts from
    # the one before and routes again only the nets at its markers that an earlier round routed,
    # holding every other net, and a small routing blockage on each marker's layer keeps the new
    # route from taking the same place again. The router keeps no corner-spacing or end-of-line
    # rule against held wiring, so any net that it routes again can meet held wiring anew: taking
    # up the held nets at the markers too (and the nets that they had met before) left 7 to 16
    # markers a round on the tile's deque columns, and without the blockages a net taken up alone
    # went back to the same place.
    current_odb = os.path.abspath(arguments.patched)
    current_def = patched_def
    to_route = set(changed)
    blockages = []
    for round_number in range(1, arguments.rounds + 1):
        if round_number > 1:
            stamp = hashlib.sha256((stamp + json.dumps([sorted(to_route), blockages, sorted(whole), sorted(choice.items())])).encode()).hexdigest()
        folder = os.path.abspath(os.path.join(arguments.folder, 'round%d' % round_number))
        # This round's branch nets, written where both its hold and its encode read them
        round_branches = os.path.join(os.path.abspath(arguments.folder), 'branches_round%d.txt' % round_number)
        with open(round_branches, 'w') as handle:
            handle.writelines(candidates[name][choice[name]] for name in branches if name not in whole)
        branch_options = ['--branches', round_branches, '--patched', patched_def]
        outcome = os.path.join(folder, 'outcome.json')
        if os.path.exists(outcome):
            earlier = json.load(open(outcome))
            if earlier['stamp'] == stamp and earlier['nets'] == sorted(to_route) and earlier.get('router'):
                found = earlier['found']
                print('[INFO ECO-4] round %d: read back from an earlier run, %d router markers' % (round_number, len(found)))
                after_router_markers(found, to_route, routed, blockages, current_def, round_number)
                continue
        if os.path.exists(outcome) and os.path.exists(os.path.join(folder, 'eco.odb')):
            earlier = json.load(open(outcome))
            if earlier['stamp'] == stamp and earlier['nets'] == sorted(to_route) and not earlier.get('router'):
                found = earlier['found']
                print('[INFO ECO-4] round %d: read back from an earlier run, %d markers between nets' % (round_number, len(found)))
                current_odb = os.path.join(folder, 'eco.odb')
                current_def = os.path.join(folder, 'eco.def')
                if not found:
                    finish(arguments.folder, folder, routed, changed)
                    return
                to_route = take_up(found, routed, blockages, round_number, candidates, choice, whole, units)
                continue
        # A route that ended while the stage itself was stopped is taken as it stands
        listing = os.path.join(folder, 'nets.tcl')
        routed_def = os.path.join(folder, 'held_routed.def')
        started = os.path.join(folder, 'started.json')
        log = os.path.join(folder, 'route.log')
        ended = (os.path.exists(started) and json.load(open(started)) == {'stamp': stamp, 'nets': sorted(to_route)}
                 and os.path.exists(routed_def) and os.path.exists(log) and 'violations after the detailed route' in open(log).read())
        if ended:
            print('[INFO ECO-4] round %d: route read back from an earlier run' % round_number)
        else:
            shutil.rmtree(folder, ignore_errors=True)
            os.makedirs(folder, exist_ok=True)
            write_list(listing, to_route)
            blocked = os.path.join(folder, 'blockages.txt')
            with open(blocked, 'w') as handle:
                handle.writelines('%s %.4f %.4f %.4f %.4f\n' % tuple(box[:5]) for box in bands + blockages)
            held = os.path.join(folder, 'held.def')
            subprocess.run([sys.executable, hold.__file__, 'hold', '--input', current_def, '--changes', listing,
                            '--lef', arguments.lef, '--blockages', blocked, '--output', held] + branch_options, check=True)
            with open(started, 'w') as handle:
                json.dump({'stamp': stamp, 'nets': sorted(to_route)}, handle)

            # Route of this round's nets alone
            run(arguments.command, os.path.join(scripts, 'eco_route.tcl'),
                dict(os.environ, ECO_INPUT=held, ECO_OUTPUT=routed_def), log)
        report = os.path.join(folder, 'route_drc.rpt')
        if not os.path.exists(report) or not os.path.exists(routed_def):
            sys.exit('round %d: the router stopped without a result (%s)' % (round_number, os.path.join(folder, 'route.log')))
        found = markers(report)
        alike = [marker for marker in found if same_net(marker)]
        found = [marker for marker in found if not same_net(marker)]
        for marker in found:
            marker['nets'] = [name[:-len(hold.HELD)] if name.endswith(hold.HELD) else name for name in marker['nets']]
        print('[INFO ECO-4] round %d: %d nets routed, %d router markers (and %d between a branch and its own held wires)' %
              (round_number, len(to_route), len(found), len(alike)))
        if found:
            # Written down, so that a later run of the stage reads the round back
            with open(outcome, 'w') as handle:
                json.dump({'stamp': stamp, 'nets': sorted(to_route), 'found': found, 'router': True}, handle)
            after_router_markers(found, to_route, routed, blockages, current_def, round_number)
            continue

        # Routes written back, then the whole database checked around them
        wires = os.path.join(folder, 'wires.tcl')
        subprocess.run([sys.executable, hold.__file__, 'encode', '--input', routed_def, '--changes', listing,
                        '--output', wires] + branch_options, check=True)
        spliced = os.path.join(folder, 'eco.odb')
        if run(arguments.command, os.path.join(scripts, 'eco_splice.tcl'),
               dict(os.environ, ECO_INPUT=current_odb, ECO_WIRES=wires, ECO_OUTPUT=spliced),
               os.path.join(folder, 'splice.log')):
            sys.exit('round %d: the routes did not go back into the database (%s)' % (round_number, os.path.join(folder, 'splice.log')))
        checked = os.path.join(folder, 'check.rpt')
        environment = dict(os.environ, ECO_INPUT=spliced, ECO_NETS=listing, ECO_OUTPUT=checked)
        if run(arguments.command, os.path.join(scripts, 'eco_check.tcl'), environment, os.path.join(folder, 'check.log')):
            sys.exit('round %d: the check did not run (%s)' % (round_number, os.path.join(folder, 'check.log')))
        everything = list({key(marker): marker for marker in markers(checked)}.values())

        # The base is checked on the squares with a marker, once for each square
        squares = open(os.path.join(folder, 'check.squares')).read().split('} {')
        wanted = sorted({square.strip('{} \n') for square in squares
                         if any(in_square(marker, square.strip('{} \n')) for marker in everything)})
        missing = [square for square in wanted if square not in base_markers]
        if missing:
            before = os.path.join(folder, 'check_base.rpt')
            environment = dict(os.environ, ECO_INPUT=os.path.abspath(arguments.base), ECO_OUTPUT=before,
                               ECO_SQUARES=' '.join('{%s}' % square for square in missing))
            if run(arguments.command, os.path.join(scripts, 'eco_check.tcl'), environment, os.path.join(folder, 'check_base.log')):
                sys.exit('round %d: the check of the base did not run (%s)' % (round_number, os.path.join(folder, 'check_base.log')))
            for square in missing:
                base_markers[square] = set()
            for marker in markers(before):
                for square in missing:
                    if in_square(marker, square):
                        base_markers[square].add(key(marker))
        old = set().union(*base_markers.values()) if base_markers else set()
        # The checker gives many markers on one net on the untouched base (118 on the 16 squares
        # of the tile rehearsal's first round), which the base's own check removes. Every other
        # marker between nets, or between a net and a cell, counts, and so does a marker on one
        # net that the stage routed: the branch routes' repeated cuts at anchor pins (tile
        # record 19) were such markers, and sign-off failed them.
        found = [marker for marker in everything if key(marker) not in old
                 and (len(marker['nets']) + len(marker['cells']) >= 2 or set(marker['nets']) & routed)]
        alone = [marker for marker in everything if key(marker) not in old and marker not in found]
        for marker in alone:
            print('  on one net that the stage did not route, not in the base, left to sign-off: %s: %s at %s' %
                  (marker['type'], ', '.join(marker['nets']), marker['where']))
        print('[INFO ECO-4] round %d: %d markers on %d squares around the routed nets, %d new ones on routed nets or between nets' %
              (round_number, len(everything), len(squares), len(found)))
        with open(outcome, 'w') as handle:
            json.dump({'stamp': stamp, 'nets': sorted(to_route), 'found': found}, handle)
        current_odb = spliced
        current_def = os.path.join(folder, 'eco.def')
        if not found:
            finish(arguments.folder, folder, routed, changed)
            return
        to_route = take_up(found, routed, blockages, round_number, candidates, choice, whole, units)
    sys.exit('markers remain after %d rounds' % arguments.rounds)


def after_router_markers(found, to_route, routed, blockages, current_def, round_number):
    """The next round after one that the router left with its own markers. Those lie between
    nets that it routes, against held wiring or on a blockage that a net needs (an M2 blockage
    by a pin it must reach). Such a blockage is dropped, and the held net of its marker is routed
    again instead; every signal net named is routed again. The router repeats a round exactly, so
    a marker that no blockage caused and whose nets it routed already (a spacing or a short
    against supply wiring) gets a blockage on its place, as a marker of the check does, except on
    M2, where the router reaches the cells' pins."""
    earlier = list(blockages)
    for marker in found:
        box = marker_box(marker)
        nets = set(marker['nets']) - SUPPLIES
        caused = [blockage for blockage in earlier if box and overlap(blockage, box)]
        for blockage in caused:
            if blockage not in blockages:
                continue
            blockages.remove(blockage)
            print('[INFO ECO-4] round %d: blockage at %s dropped, its nets routed again: %s' %
                  (round_number, ' '.join(str(value) for value in blockage[:5]), ', '.join(blockage[5:])))
            to_route |= set(blockage[5:])
        if box and not caused and nets <= to_route and box[0] != PIN_ACCESS_LAYER:
            blockages.append([box[0], round(box[1] - 0.05, 4), round(box[2] - 0.05, 4),
                              round(box[3] + 0.05, 4), round(box[4] + 0.05, 4)] + sorted(nets))
            print('[INFO ECO-4] round %d: blockage on %s at %s for %s' %
                  (round_number, box[0], ' '.join(str(value) for value in box[1:]), ', '.join(marker['nets'])))
    to_route |= {net for marker in found for net in marker['nets']} - SUPPLIES
    routed |= to_route


def finish(top, folder, routed, changed):
    for suffix in ('odb', 'def', 'v'):
        shutil.copy(os.path.join(folder, 'eco.' + suffix), os.path.join(top, 'eco.new.' + suffix))
    write_list(os.path.join(top, 'routed_nets.tcl'), routed)
    taken = sorted(routed - changed)
    print('[INFO ECO-4] %d unchanged nets taken up and routed again: %s' % (len(taken), ', '.join(taken) or 'none'))


def marker_box(marker):
    """Layer and box of a marker, in um."""
    numbers = [float(value) for value in re.findall(r'-?\d+\.\d+', marker['where'])[:4]]
    layer = re.search(r'on Layer (\S+)', marker['where'])
    if len(numbers) < 4 or not layer:
        return None
    x1, y1, x2, y2 = numbers
    return [layer.group(1), min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]


def overlap(blockage, box):
    return (blockage[0] == box[0] and blockage[1] <= box[3] and box[1] <= blockage[3]
            and blockage[2] <= box[4] and box[2] <= blockage[4])


def near_anchor(line, box, units, margin=1.0):
    """Whether a marker's box lies within a margin of a branch net's anchor cell."""
    if not box:
        return False
    x1, y1, x2, y2 = (int(value) / units for value in line.split()[1:5])
    return box[1] <= x2 + margin and x1 - margin <= box[3] and box[2] <= y2 + margin and y1 - margin <= box[4]


def take_up(found, routed, blockages, round_number, candidates, choice, whole, units):
    """The nets at the markers that an earlier round routed (both nets where neither was, or on
    M2), and a blockage on the marker's layer around each marker above M2, 50 nm wider on every
    side, that names the marker's nets. A branch net with a marker on itself alone, or named by a
    marker within 1 um of its anchor cell, takes its next anchor, and after its last one is
    routed whole: the base's wires that the branch's hold leaves out at the anchor are seen by no
    other net either (on the tile's rehearsal another branch net's route shorted them on M2)."""
    moving = set()
    # A net changes its anchor once a round, however many of the round's markers name it
    changed_anchor = set()
    for marker in found:
        nets = set(marker['nets']) - SUPPLIES
        box = marker_box(marker)
        branches = {name for name in nets & (set(candidates) - whole)
                    if (len(nets) == 1 and not marker['cells']) or near_anchor(candidates[name][choice[name]], box, units)}
        for name in sorted(branches):
            moving.add(name)
            if name in changed_anchor:
                continue
            changed_anchor.add(name)
            if choice[name] + 1 < len(candidates[name]):
                choice[name] += 1
                print('  %s: %s at %s; %s takes the anchor %s' % (marker['type'], ', '.join(marker['nets']), marker['where'],
                                                                 name, candidates[name][choice[name]].split()[-1]))
            else:
                whole.add(name)
                print('  %s: %s at %s; %s is routed whole from now on' % (marker['type'], ', '.join(marker['nets']), marker['where'], name))
        if branches and len(nets) == 1 and not marker['cells']:
            continue
        # M2 is where the router reaches the cells' M1 pins, and a blockage there shorted the
        # net to it, so both nets of an M2 marker are routed again instead.
        if box and box[0] == PIN_ACCESS_LAYER:
            moving |= nets
        else:
            moving |= (nets & routed) or nets
        if box and box[0] != PIN_ACCESS_LAYER:
            blockages.append([box[0], round(box[1] - 0.05, 4), round(box[2] - 0.05, 4),
                              round(box[3] + 0.05, 4), round(box[4] + 0.05, 4)] + sorted(nets))
        print('  %s: %s at %s' % (marker['type'], ', '.join(marker['nets'] + ['cell ' + cell for cell in marker['cells']]),
                                   marker['where']))
    if not moving:
        sys.exit('round %d: no marker names a signal net that could be routed again' % round_number)
    taken = sorted(moving - routed)
    print('[INFO ECO-4] round %d: nets routed again in the next round, each kept off its marker: %s' %
          (round_number, ', '.join(sorted(moving))))
    if taken:
        print('[INFO ECO-4] round %d: held nets among them: %s' % (round_number, ', '.join(taken)))
    routed |= moving
    return moving


if __name__ == '__main__':
    main()
