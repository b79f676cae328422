#!/usr/bin/env python3
# Stand-in for the activity simulation

import os
import sys
from pathlib import Path

HALF = 354500
mode = os.environ.get("STANDIN", "pass")
args_file = Path(sys.argv[1])
dump = next(word[len("+dump="):] for word in sys.argv[3:] if word.startswith("+dump="))
(args_file.parent / "simulator.txt").write_text("stand-in simulation\n")
if mode == "slow_clock":
    HALF = 400000

# Count the runs, so that the drifting mode differs from one run to the next
runs = args_file.parent.parent / "standin_runs.txt"
count = int(runs.read_text()) + 1 if runs.exists() else 1
runs.write_text(str(count))

events = {}
for step in range(1, 34):
    events.setdefault(step * HALF, []).append(f"{step % 2}!")
events.setdefault(3000000, []).append('1"')
events.setdefault(5000000, []).append('0"')
events.setdefault(6000000, []).extend(['1"', '0"'])
events.setdefault(4000000, []).append("b101 #")
events.setdefault(8000000, []).append("bx1 #")
events.setdefault(10000000, []).append('1"')
if mode == "drift" and count % 2 == 0:
    events.setdefault(7000000, []).append('1"')
events.setdefault(12000000, [])

with open(dump, "w") as out:
    out.write("$date unknown $end\n$version stand-in $end\n$timescale 1 fs $end\n")
    out.write("$scope module activity_top $end\n$scope module bench $end\n$scope module dut $end\n")
    out.write("$var wire 1 ! clk $end\n$var wire 1 \" d $end\n$var wire 4 # bus [3:0] $end\n")
    out.write("$var wire 1 $ \\u_a/b_1 $end\n")
    out.write("$upscope $end\n$upscope $end\n$upscope $end\n$enddefinitions $end\n")
    out.write("#0\n$dumpvars\n0!\n0\"\nb0000 #\n1$\n$end\n")
    for moment in sorted(events):
        out.write(f"#{moment}\n" + "".join(line + "\n" for line in events[moment]))

print("run virus, clk period 0.709 ns")
if mode != "no_figure":
    print("FIGURE traffic_start_ns 2.127")
print("FIGURE traffic_end_ns 9.217")
if mode == "bench_fail":
    print("ERROR cycle 5: color mismatch")
    print("run virus: 16 cycles, 3 colors, 0 responses and 0 counter values checked, 1 errors")
    print("BENCH FAIL")
    sys.exit(1)
print("run virus: 16 cycles, 3 colors, 0 responses and 0 counter values checked, 0 errors")
print("BENCH PASS")
