#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import os
import random
import re
import subprocess
import sys

CELL_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
MACRO_MODELS = ["rtl/macros/fakeregfile_128x64.v", "rtl/macros/fakeram7_128x64.v"]
SIMULATE = os.environ.get("NETLIST_SIMULATION",
                          os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools", "simulate_netlist.sh"))
PATTERN_BITS = 600

# Sequential cells modelled with non-blocking assignments
# The kit's models update QN in the same step as the clock edge, so a register
# whose clock passes more tree buffers than its neighbour's would see the new
# value. These models are race-free for a zero-delay clock tree. Combinational
# cells use the kit's models.
SCAN_FLOP_MODEL = """
module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
"""
FLOP_MODEL = """
module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule
"""
SET_RESET_FLOP_MODEL = """
module {name} (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule
"""
CLOCK_GATE_MODEL = """
module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def read_chains(path):
    chains = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            words = line.split()
            if words and words[0] == "chain":
                chains.append({"index": int(words[1]), "in": words[2], "out": words[3],
                               "length": int(words[4]), "registers": []})
            elif words:
                chains[-1]["registers"].append(words[0])
    for chain in chains:
        if len(chain["registers"]) != chain["length"]:
            sys.exit(f"check_scan: chain {chain['index']} lists {len(chain['registers'])} registers, "
                     f"not {chain['length']}")
    return chains


def kit_ports():
    """Port declarations of the kit's combinational cells, by name without the threshold suffix."""
    ports = {}
    for name in sorted(os.listdir(CELL_MODELS)):
        if not name.startswith("asap7sc7p5t_") or "_SEQ_" in name:
            continue
        text = open(os.path.join(CELL_MODELS, name)).read()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)endmodule", text, re.M | re.S):
            body = match.group(3)
            declared = re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M)
            ports[match.group(1)] = [(kind, pin.strip()) for kind, pins in declared for pin in pins.split(",")]
    return ports


def write_models(netlist_text, path):
    """Own models for the scan flops and gates, and wrappers that map the L and SL cells onto the R models."""
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", netlist_text, re.M))
    ports = kit_ports()
    lines = []
    for cell in sorted(used):
        base, vt = re.match(r"(\w+)_ASAP7_75t_(R|L|SL)$", cell).groups()
        if base.startswith("SDFH"):
            lines.append(SCAN_FLOP_MODEL.format(name=cell))
        elif base.startswith("DFFHQN"):
            lines.append(FLOP_MODEL.format(name=cell))
        elif base.startswith("DFFASRHQN"):
            lines.append(SET_RESET_FLOP_MODEL.format(name=cell))
        elif base.startswith("ICG"):
            lines.append(CLOCK_GATE_MODEL.format(name=cell))
        elif vt != "R":
            if base not in ports:
                sys.exit(f"check_scan: no kit model for {cell}")
            pins = ports[base]
            names = ", ".join(pin for _, pin in pins)
            declarations = " ".join(f"{kind} {pin};" for kind, pin in pins)
            connections = ", ".join(f".{pin}({pin})" for _, pin in pins)
            lines.append(f"module {cell} ({names}); {declarations} {base}_ASAP7_75t_R wrapped ({connections}); endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_bench(path, cycles, pattern_file, out_file):
    with open(path, "w") as stream:
        stream.write(f"""`timescale 1ns/1ps
module scan_check;
  reg clk = 1'b0;
  reg [15:0] scan_in = 16'b0;
  wire [15:0] scan_out;
  reg [15:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer out;

  hogfish_cmr dut (
    .clk(clk), .rst_n(1'b1), .tb_clk(1'b0), .tb_rst_n(1'b1),
    .tck(1'b0), .tap_trst_n(1'b1), .tap_tms(1'b0), .tap_tdi(1'b0),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  initial begin
    $readmemb("{pattern_file}", pattern);
    out = $fopen("{out_file}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4 $fdisplay(out, "%b", scan_out);
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $fclose(out);
    $finish;
  end
endmodule
""")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", type=int, default=None,
                        help="tie one register's scan input of this chain low in a copy of the netlist")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    longest = max(chain["length"] for chain in chains)
    cycles = longest + PATTERN_BITS
    os.makedirs(args.work, exist_ok=True)
    print(f"check_scan: {len(chains)} chains of {min(c['length'] for c in chains)} to {longest} registers, "
          f"{cycles} shift cycles")

    # Prepare the netlist
    netlist_text = open(args.netlist).read()
    netlist = args.netlist
    if args.break_chain is not None:
        chain = chains[args.break_chain]
        victim = chain["registers"][chain["length"] // 2]
        escaped = re.escape(victim.replace("\\", ""))
        pattern = re.compile(r"(\w+\s+\\?" + escaped + r"\s*\((?:[^;]*?))\.SI\(([^)]*)\)", re.S)
        netlist_text, count = pattern.subn(r"\1.SI(1'b0)", netlist_text, count=1)
        if count != 1:
            sys.exit(f"check_scan: could not find {victim} to break chain {args.break_chain}")
        netlist = os.path.join(args.work, "broken.v")
        with open(netlist, "w") as stream:
            stream.write(netlist_text)
        print(f"check_scan: chain {args.break_chain} broken at {victim}, whose scan input is tied low")

    # Write the stimulus
    generator = random.Random(args.seed)
    inputs = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]
    pattern_file = os.path.join(args.work, "pattern.txt")
    with open(pattern_file, "w") as stream:
        for cycle in range(cycles):
            word = 0
            for chain in chains:
                word |= inputs[chain["index"]][cycle] << chain["index"]
            stream.write(f"{word:016b}\n")
    models = os.path.join(args.work, "models.v")
    write_models(netlist_text, models)
    bench = os.path.join(args.work, "scan_check.v")
    out_file = os.path.join(args.work, "scan_out.txt")
    write_bench(bench, cycles, pattern_file, out_file)

    # Simulate
    # The simulator's command lives in the project's tool hooks.
    print("check_scan: simulating the netlist, four states, from an unknown start")
    library = [arg for name in sorted(os.listdir(CELL_MODELS))
               if name.startswith("asap7sc7p5t_") and "_SEQ_" not in name
               for arg in ("-v", os.path.join(CELL_MODELS, name))]
    args_file = os.path.join(args.work, "sources.args")
    with open(args_file, "w") as stream:
        stream.write("\n".join([bench, models, netlist, *MACRO_MODELS, *library]) + "\n")
    if os.path.exists(out_file):
        os.remove(out_file)
    simulate = subprocess.run([SIMULATE, args_file, "scan_check"], capture_output=True, text=True)
    if simulate.returncode != 0:
        print(simulate.stdout[-2000:], simulate.stderr[-2000:])
        sys.exit("check_scan: the simulation failed")
    if not os.path.exists(out_file):
        sys.exit(f"check_scan: the simulation wrote no {out_file}")
    samples = [line.strip() for line in open(out_file) if line.strip()]
    if len(samples) != cycles:
        sys.exit(f"check_scan: {len(samples)} samples of scan_out, not {cycles}")

    # Compare
    # A register's QN feeds the next one's SI, so the chain inverts once per
    # register: scan_out is scan_in delayed by the length, inverted when it is odd.
    passed = 0
    failed = 0
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        inverted = length % 2
        mismatches = 0
        compared = 0
        for cycle in range(length, cycles):
            bit = samples[cycle][15 - index]
            expected = str(inputs[index][cycle - length] ^ inverted)
            compared += 1
            if bit != expected:
                mismatches += 1
        state = "pass" if mismatches == 0 else "FAIL"
        print(f"check_scan: chain {index:2d}, {length} registers, {'inverting' if inverted else 'not inverting'}, "
              f"{compared} bits compared, {mismatches} mismatches: {state}")
        if mismatches == 0:
            passed += 1
        else:
            failed += 1
    print(f"FIGURE scan_chains_passing {passed}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
