#!/usr/bin/env python3
"""SAIF of every cell pin of a level, from the VCD of the power virus's window and the level's netlists."""

import argparse
import csv
import re
import sys
from pathlib import Path

import netlist


class Failed(Exception):
    pass


# VCD
class Activity:
    """Per dumped bit: state durations and 0-1 transitions over the dump's window."""

    def __init__(self):
        self.index = {}       # (scope, net bit): bit number
        self.codes = {}       # VCD code: [[bit numbers, MSB first] of each variable with that code]
        self.start = None
        self.end = None
        self.timescale_ps = None

    def read(self, path):
        path = Path(path)
        if not path.is_file() or path.stat().st_size == 0:
            raise Failed(f"missing {path}")
        with open(path, "rb") as stream:
            self.header(stream, path)
            self.changes(stream, path)

    def header(self, stream, path):
        words = []
        for raw in stream:
            line = raw.decode().split()
            words += line
            if "$enddefinitions" in line:
                break
        else:
            raise Failed(f"{path}: the header has no $enddefinitions")
        scope = []
        position = 0
        while words[position] != "$enddefinitions":
            keyword = words[position]
            if not keyword.startswith("$"):
                raise Failed(f"{path}: unparsed header word '{keyword}'")
            close = words.index("$end", position)
            body = words[position + 1:close]
            position = close + 1
            if keyword == "$timescale":
                self.set_timescale(" ".join(body), path)
            elif keyword == "$scope":
                scope.append(body[1])
            elif keyword == "$upscope":
                scope.pop()
            elif keyword == "$var":
                # wire 4 " d [3:0]
                if len(body) not in (4, 5):
                    raise Failed(f"{path}: unparsed $var {' '.join(body)}")
                width, code, name = int(body[1]), body[2], body[3]
                name = name[1:] if name.startswith("\\") else name
                if len(body) == 5:
                    found = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", body[4])
                    if not found:
                        raise Failed(f"{path}: unparsed range in $var {' '.join(body)}")
                    names = netlist.bits(name, int(found[1]), int(found[2] or found[1]))
                else:
                    names = [name]
                if len(names) != width:
                    raise Failed(f"{path}: {width} bits for {len(names)} names in $var {' '.join(body)}")
                key = tuple(scope)
                bits = []
                for bit in names:
                    self.index.setdefault((key, bit), len(self.index))
                    bits.append(self.index[key, bit])
                self.codes.setdefault(code, []).append(bits)
            elif keyword not in ("$date", "$version", "$comment"):
                raise Failed(f"{path}: unparsed header section {keyword}")
        if self.timescale_ps is None:
            raise Failed(f"{path}: no $timescale")
        if not self.codes:
            raise Failed(f"{path}: no variable was dumped")

    def set_timescale(self, text, path):
        found = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text.strip())
        if not found:
            raise Failed(f"{path}: unparsed timescale '{text}'")
        self.timescale_ps = int(found[1]) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1, "fs": 1e-3}[found[2]]

    def changes(self, stream, path):
        count = len(self.index)
        settled = ["x"] * count
        since = [0] * count
        durations = {state: [0] * count for state in "01x"}
        toggles = [0] * count
        rises = [0] * count
        pending = {}
        codes = self.codes
        now = None
        closing = False
        ended = False

        def settle(time):
            for bit, value in pending.items():
                old = settled[bit]
                if value == old:
                    continue
                durations[old][bit] += time - since[bit]
                if old != "x" and value != "x":
                    toggles[bit] += 1
                    rises[bit] += value == "1"
                since[bit] = time
                settled[bit] = value
            pending.clear()

        states = {ord("0"): "0", ord("1"): "1", ord("x"): "x", ord("X"): "x", ord("z"): "x", ord("Z"): "x"}
        scalars = {code.encode(): [bits[0] for bits in groups] for code, groups in codes.items() if len(groups[0]) == 1}
        for number, raw in enumerate(stream, 1):
            state = states.get(raw[0]) if raw else None
            if state is not None and not closing:
                found = scalars.get(raw[1:].rstrip())
                if found is None:
                    raise Failed(f"{path} change line {number}: unknown scalar code in {raw.decode().strip()}")
                for bit in found:
                    pending[bit] = state
                continue
            first = raw[:1]
            if first == b"#":
                time = int(raw[1:])
                if now is None:
                    self.start = time
                    since = [time] * count
                elif time < now:
                    raise Failed(f"{path}: time runs back at #{time}")
                settle(now if now is not None else time)
                now = time
                continue
            if closing:
                if raw.startswith(b"$end"):
                    ended = True
                    break
                continue
            if first in (b"b", b"B"):
                parts = raw[1:].split()
                if len(parts) != 2:
                    raise Failed(f"{path} change line {number}: unparsed {raw.decode().strip()}")
                groups = codes.get(parts[1].decode())
                if groups is None:
                    raise Failed(f"{path} change line {number}: unknown code in {raw.decode().strip()}")
                value = parts[0].decode().lower().replace("z", "x")
                for bits in groups:
                    if len(value) < len(bits):
                        value = value.rjust(len(bits), "x" if value[0] == "x" else "0")
                    for bit, digit in zip(bits, value[-len(bits):]):
                        pending[bit] = digit
            elif raw.startswith(b"$dumpoff"):
                if now is None:
                    raise Failed(f"{path}: $dumpoff before any time")
                settle(now)
                closing = True
                self.end = now
            elif raw.startswith((b"$dumpvars", b"$end", b"$dumpall", b"$comment")) or not raw.strip():
                continue
            elif first in (b"r", b"R", b"s", b"S"):
                raise Failed(f"{path} change line {number}: real or string values are not expected: {raw.decode().strip()}")
            else:
                raise Failed(f"{path} change line {number}: unparsed {raw.decode().strip()}")
        if not ended:
            raise Failed(f"{path}: the dump ends before the window closed ($dumpoff)")
        for bit in range(count):
            durations[settled[bit]][bit] += self.end - since[bit]
        self.durations, self.toggles, self.rises = durations, toggles, rises

    def of(self, scope, bit):
        """(T0, T1, TX, TC) in dump time units, or None if the bit was not dumped."""
        if bit in ("1'b0", "1'b1"):
            duration = self.end - self.start
            return (duration, 0, 0, 0) if bit == "1'b0" else (0, duration, 0, 0)
        number = self.index.get((scope, bit))
        if number is None:
            return None
        return (self.durations["0"][number], self.durations["1"][number], self.durations["x"][number], self.toggles[number])


# SAIF
def quoted(name):
    """A flat instance name such as u_stop0/_1040_ in the form that OpenSTA's read_saif finds.

    Its reader takes no '/' in an identifier, escaped or not, but looks up the quoted name of
    (INSTANCE "name" cell ...) as it stands, so the name is quoted with the divider and brackets escaped
    as OpenSTA stores them. A reader that expects u_stop0\\/_1040_ must have these lines rewritten.
    """
    sta = re.sub(r"([/\[\]])", r"\\\1", name)
    return '"' + sta.replace("\\", "\\\\").replace('"', '\\"') + '"'


def identifier(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def states(values):
    zero, one, unknown, toggles = values
    return f"(T0 {zero}) (T1 {one}) (TX {unknown}) (TC {toggles})"


class Writer:
    def __init__(self, activity, modules, stream):
        self.activity, self.modules, self.stream = activity, modules, stream
        self.pins = 0
        self.missing = []

    def net(self, scope, bit, where):
        values = self.activity.of(scope, bit)
        if values is None:
            self.missing.append(f"{'.'.join(scope)}: {bit} ({where})")
        return values

    def module(self, module, scope, depth):
        pad = "  " * depth
        write = self.stream.write
        ports = []
        for _, (_, bits) in module.ports.items():
            for bit in bits:
                values = self.net(scope, bit, "port")
                if values:
                    ports.append(f"{pad}  ({identifier(bit)} {states(values)})\n")
        if ports:
            write(f"{pad}(NET\n")
            write("".join(ports))
            write(f"{pad})\n")
        for cell, name, pins in module.instances:
            if cell in self.modules:
                write(f"{pad}(INSTANCE {identifier(name)}\n")
                self.module(self.modules[cell], scope + (name,), depth + 1)
                write(f"{pad})\n")
                continue
            if not pins:
                continue
            entries = []
            for pin, bit in pins.items():
                values = self.net(scope, bit, f"{name}/{pin}")
                if values:
                    entries.append(f"({identifier(pin)} {states(values)})")
                    self.pins += 1
            head = f"{pad}(INSTANCE {identifier(name)}" if identifier(name) == name else f"{pad}(INSTANCE {quoted(name)} {cell}"
            write(f"{head} (NET {' '.join(entries)}))\n")


def write_saif(path, activity, top, modules, scope, design):
    with open(path, "w") as stream:
        stream.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n')
        stream.write(f'(DESIGN "{design}")\n(PROGRAM_NAME "flow/power/saif.py")\n(DIVIDER / )\n')
        unit = activity.timescale_ps
        if unit not in (1, 10, 100):
            raise Failed(f"a dump unit of {unit} ps has no SAIF timescale here")
        stream.write(f"(TIMESCALE {int(unit)} ps)\n(DURATION {activity.end - activity.start})\n")
        for depth, name in enumerate(scope):
            stream.write("  " * depth + f"(INSTANCE {identifier(name)}\n")
        writer = Writer(activity, modules, stream)
        writer.module(top, tuple(scope), len(scope))
        for depth in reversed(range(len(scope))):
            stream.write("  " * depth + ")\n")
        stream.write(")\n")
    if writer.missing:
        raise Failed(f"{len(writer.missing)} nets of {design} were not in the dump, e.g. {'; '.join(writer.missing[:5])}")
    return writer.pins


# Toggle rates of named groups. The flip-flops have only QN, so a register's high share is QN's low share.
GROUPS = [
    ("clock gates, GCLK", "tile", r"lane\[\d+\]\.u_deque/u_clock_gate/u_icg", "GCLK", False),
    ("clock gates, ENA", "tile", r"lane\[\d+\]\.u_deque/u_clock_gate/u_icg", "ENA", False),
    ("deque entries, Q", "tile", r"lane\[\d+\]\.u_deque/slot\[\d+\]\.value\[\d+\]\$.*", "QN", True),
    ("deque entries, CLK", "tile", r"lane\[\d+\]\.u_deque/slot\[\d+\]\.value\[\d+\]\$.*", "CLK", False),
    ("ring stop body, Q", "top", r"u_stop\d+/ring_body\[\d+\]\$.*", "QN", True),
    ("ring stop valid, Q", "top", r"u_stop\d+/ring_valid\$.*", "QN", True),
    ("ring stop eject body, Q", "top", r"u_stop\d+/eject_body\[\d+\]\$.*", "QN", True),
    ("tile ring_out", "port", r"ring_out\[\d+\]", None, False),
    ("tile ring_in", "port", r"ring_in\[\d+\]", None, False),
]


def toggle_rates(activity, top, block, block_scopes, top_scope, cycles, out):
    """Rows for each group and scope, and a summary line for each group over all its scopes."""
    rows, summary = [], []
    duration = activity.end - activity.start
    for label, where, pattern, pin, inverted in GROUPS:
        matcher = re.compile(pattern)
        module, scopes = (top, [top_scope]) if where == "top" else (block, block_scopes)
        every = []
        for scope in scopes:
            if where == "port":
                bits = [bit for _, (_, names) in module.ports.items() for bit in names if matcher.fullmatch(bit)]
            else:
                bits = [pins[pin] for cell, name, pins in module.instances if matcher.fullmatch(name) and pin in pins]
            if not bits:
                raise Failed(f"no {label} found in {'.'.join(scope)}")
            values = [activity.of(scope, bit) for bit in bits]
            if None in values:
                raise Failed(f"{label}: a net of {'.'.join(scope)} was not dumped")
            rates = [value[3] / cycles for value in values]
            high = [(value[0] if inverted else value[1]) / duration for value in values]
            every += list(zip(rates, high))
            rows.append({"group": label, "scope": scope[-1], "bits": len(bits),
                         "toggles_per_cycle_mean": f"{sum(rates) / len(rates):.4f}",
                         "toggles_per_cycle_max": f"{max(rates):.4f}", "high_share": f"{sum(high) / len(high):.4f}"})
        rates, high = zip(*every)
        summary.append(f"{label:24} {len(scopes)} x {len(every) // len(scopes):4} bits  {sum(rates) / len(rates):.4f} "
                       f"toggles a cycle (max {max(rates):.4f}), high {sum(high) / len(high):.4f} of the time")
    with open(out, "w", newline="") as stream:
        table = csv.DictWriter(stream, fieldnames=list(rows[0]))
        table.writeheader()
        table.writerows(rows)
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", type=Path, required=True)
    parser.add_argument("--log", type=Path, required=True, help="the run's log, with the bench's verdict and window")
    parser.add_argument("--top", type=Path, required=True, help="the top's final netlist")
    parser.add_argument("--block", type=Path, required=True, help="the hardened block's final netlist")
    parser.add_argument("--scope", default="wsf_fabric_tb.dut", help="the top's instance in the dump")
    parser.add_argument("--named", default="u_tile0", help="the block instance whose activity stands for the block")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if not args.log.is_file():
        raise Failed(f"missing {args.log}")
    log = args.log.read_text()
    if not re.search(r"^BENCH PASS$", log, re.M) or re.search(r"^(BENCH FAIL|ERROR)", log, re.M):
        raise Failed(f"the bench did not pass in {args.log}")
    opened = re.search(r"^POWER window opens at ([\d.]+) ns$", log, re.M)
    closed = re.search(r"^POWER window closes at ([\d.]+) ns after (\d+) cycles$", log, re.M)
    if not opened or not closed:
        raise Failed(f"{args.log} does not say when the window opened and closed")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", log, re.M))

    top = netlist.read(args.top)
    block = netlist.read(args.block)
    activity = Activity()
    activity.read(args.vcd)
    if activity.start is None or activity.end is None or activity.end <= activity.start:
        raise Failed(f"{args.vcd}: no window")
    scope = tuple(args.scope.split("."))
    clock = activity.of(scope, args.clock)
    if clock is None or clock[3] == 0:
        raise Failed(f"{args.clock} does not toggle in {args.vcd}")
    cycles = activity.rises[activity.index[scope, args.clock]]
    unit = activity.timescale_ps
    if abs(activity.start * unit / 1e3 - float(opened[1])) > 1e-3 or abs(activity.end * unit / 1e3 - float(closed[1])) > 1e-3:
        raise Failed(f"the dump runs from {activity.start * unit / 1e3} to {activity.end * unit / 1e3} ns, "
                     f"and the log's window from {opened[1]} to {closed[1]} ns")
    if cycles != int(closed[2]):
        raise Failed(f"{args.clock} rises {cycles} times in the dump, and the log counts {closed[2]} cycles")
    tiles = [scope + (name,) for cell, name, _ in top.instances if cell == block.name]
    if tuple(scope) + (args.named,) not in tiles:
        raise Failed(f"{args.named} is no instance of {block.name} in {top.name}")

    args.out.mkdir(parents=True, exist_ok=True)
    pins = {}
    pins[top.name] = write_saif(args.out / f"{top.name}.saif", activity, top, {block.name: block}, scope, top.name)
    pins[block.name] = write_saif(args.out / f"{block.name}.saif", activity, block, {}, scope + (args.named,), block.name)
    rows = toggle_rates(activity, top, block, tiles, scope, cycles, args.out / "toggle_rates.csv")

    lines = [f"window {activity.start * unit / 1e3:.3f} ns to {activity.end * unit / 1e3:.3f} ns "
             f"({(activity.end - activity.start) * unit / 1e3:.3f} ns), {cycles:g} cycles of {args.clock}"]
    lines += [f"bench {name} {figures[name]}" for name in ("window_start_ns", "window_end_ns", "push_rate", "pop_rate",
                                                           "stolen_rate", "cycles") if name in figures]
    lines += [f"pins {name} {count}" for name, count in pins.items()]
    lines += rows
    (args.out / "window.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (Failed, netlist.NetlistError) as error:
        print(f"FAIL saif: {error}")
        sys.exit(1)
