#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist in Icarus, every chain at once."""

import argparse
import os
import random
import re
import subprocess
import sys

SETTLE = 8
WINDOW = 64


def fail(message):
    print(f"FAIL scan: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("netlists", nargs="+")
arguments = parser.parse_args()

for path in [arguments.chains] + arguments.netlists:
    if not os.path.isfile(path):
        fail(f"missing {path}")

chains = {}
with open(arguments.chains) as handle:
    for line in handle:
        match = re.fullmatch(r"chain (\d+) length (\d+) invert (\d)\n?", line)
        if not match:
            fail(f"unparsed line in {arguments.chains}: {line.strip()}")
        chains[int(match[1])] = (int(match[2]), int(match[3]))
if sorted(chains) != list(range(len(chains))):
    fail(f"chains {sorted(chains)} are not numbered from 0")

count = len(chains)
cycles = max(length for length, _ in chains.values()) + WINDOW
random.seed(1)
patterns = [[random.randint(0, 1) for _ in range(cycles)] for _ in range(count)]

# The cell models have every Vt's function, so L and SL masters simulate as their R twins.
cells = os.path.join(os.environ.get("FLOW_HOME", "/missing"), "platforms/asap7/verilog/stdcell")
if not os.path.isdir(cells):
    fail(f"missing {cells}")
os.makedirs(arguments.work, exist_ok=True)
sources = []
for index, netlist in enumerate(arguments.netlists):
    target = os.path.join(arguments.work, f"{index}_{os.path.basename(netlist)}")
    with open(netlist) as source:
        text = re.sub(r"_ASAP7_75t_S?L\b", "_ASAP7_75t_R", source.read())

    # The hand-placed clock buffers share their output nets' names, which Verilog allows no instance
    wires = set(re.findall(r"^ wire (\w+);$", text, re.M))
    text = re.sub(r"^( \w+ )(\w+)( \()", lambda match: match[1] + match[2] + ("_cell" if match[2] in wires else "") + match[3],
                  text, flags=re.M)
    with open(target, "w") as copy:
        copy.write(text)
    sources.append(target)

# scan_en rises SETTLE cycles before the first counted bit and falls SETTLE cycles after the last.
# This zero-delay run shows only the chains' order and inversions; scan_en's settling time to the SE
# pins is timed by sign-off's shift mode.
rows = []
for chain in range(count):
    bits = "".join(str(bit) for bit in reversed(patterns[chain]))
    rows.append(f"    pattern[{chain}] = {cycles}'b{bits};")
expected = []
for chain, (length, invert) in sorted(chains.items()):
    expected.append(f"      if (cycle >= {length} && cycle < {cycles}) begin")
    expected.append(f"        checked[{chain}] = checked[{chain}] + 1;")
    expected.append(f"        if (scan_out[{chain}] !== (pattern[{chain}][cycle - {length}] ^ 1'b{invert})) begin")
    expected.append(f"          if (errors[{chain}] == 0) $display(\"ERROR chain {chain} cycle %0d: scan_out %b\", cycle, scan_out[{chain}]);")
    expected.append(f"          errors[{chain}] = errors[{chain}] + 1;")
    expected.append("        end")
    expected.append("      end")
results = [f"    $display(\"CHAIN {chain} length {chains[chain][0]} invert {chains[chain][1]} checked %0d errors %0d\", checked[{chain}], errors[{chain}]);"
           for chain in range(count)]

bench = f"""`timescale 1ns/10ps
module scan_tb;
  reg clk = 0;
  reg scan_en = 0;
  reg [{count - 1}:0] scan_in = 0;
  wire [{count - 1}:0] scan_out;
  reg [{cycles - 1}:0] pattern [0:{count - 1}];
  integer checked [0:{count - 1}];
  integer errors [0:{count - 1}];
  integer cycle;
  integer chain;

  {arguments.top} dut (.clk(clk), .rst_n(1'b1), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));

  always #5 clk = ~clk;

  initial begin
{chr(10).join(rows)}
    for (chain = 0; chain < {count}; chain = chain + 1) begin
      checked[chain] = 0;
      errors[chain] = 0;
    end
    repeat ({SETTLE}) @(negedge clk);
    scan_en = 1;
    repeat ({SETTLE}) @(negedge clk);

    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
{chr(10).join(expected)}
      for (chain = 0; chain < {count}; chain = chain + 1) scan_in[chain] = pattern[chain][cycle];
      @(negedge clk);
    end

    repeat ({SETTLE}) @(negedge clk);
    scan_en = 0;
    repeat ({SETTLE}) @(negedge clk);
{chr(10).join(results)}
    $finish;
  end
endmodule
"""
bench_path = os.path.join(arguments.work, "scan_tb.v")
with open(bench_path, "w") as handle:
    handle.write(bench)

models = [os.path.join(cells, name) for name in sorted(os.listdir(cells)) if name.startswith("asap7sc7p5t_")]
binary = os.path.join(arguments.work, "scan_tb.vvp")
log_path = os.path.join(arguments.work, "scan_tb.log")
command = ["iverilog", "-g2012", "-s", "scan_tb", "-o", binary, bench_path] + sources + models
build = subprocess.run(command, capture_output=True, text=True)
if build.returncode:
    print(build.stdout + build.stderr)
    fail("iverilog failed")
with open(log_path, "w") as log:
    run = subprocess.run(["vvp", "-n", binary], stdout=log, stderr=subprocess.STDOUT, timeout=3600)

summary = re.findall(r"^CHAIN (\d+) length (\d+) invert (\d) checked (\d+) errors (\d+)$", open(log_path).read(), re.M)
if run.returncode or len(summary) != count:
    fail(f"simulation ended early, see {log_path}")
missed = 0
for chain, length, invert, checked, errors in summary:
    status = "ok" if int(errors) == 0 and int(checked) >= WINDOW else "MISS"
    missed += status != "ok"
    print(f"{arguments.top} chain {chain}: {length} flops, inversion {invert}, {checked} bits compared, {errors} wrong  {status}")
if missed:
    fail(f"{missed} of {count} chains of {arguments.top} do not shift")
print(f"PASS scan: {count} chains of {arguments.top}")
