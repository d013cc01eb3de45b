#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

VTS = ["L", "R", "SL"]
COMBINATIONAL = ["AO", "INVBUF", "OA", "SIMPLE"]

# Flops and clock gates are written here rather than taken from Liberty, since Yosys skips the clock gate's
# statetable and its flops switch without delay, which races the gated clock in a zero-delay simulation.
# Every flop output therefore changes 50 ps after its edge.
FLOP = """module DFFHQN{size}_ASAP7_75t_{vt} (input CLK, input D, output reg QN);
  always @(posedge CLK) QN <= #0.05 ~D;
endmodule
"""

FLOP_Q = """module DFFHQ{size}_ASAP7_75t_{vt} (input CLK, input D, output reg Q);
  always @(posedge CLK) Q <= #0.05 D;
endmodule
"""

SCAN_FLOP = """module SDFH{size}_ASAP7_75t_{vt} (input CLK, input D, input SE, input SI, output reg QN);
  always @(posedge CLK) QN <= #0.05 (SE ? ~SI : ~D);
endmodule
"""

# RESETN low sets QN and SETN low clears it, as the Liberty preset and clear of IQN say; an unknown level
# gives an unknown state.
RESET_FLOP = """module DFFASRHQN{size}_ASAP7_75t_{vt} (input CLK, input D, input RESETN, input SETN, output reg QN);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (RESETN === 1'b1 && SETN === 1'b1) QN <= #0.05 ~D;
    else if (SETN === 1'b0) QN <= #0.05 1'b0;
    else if (RESETN === 1'b0) QN <= #0.05 1'b1;
    else QN <= #0.05 1'bx;
endmodule
"""

CLOCK_GATE = """module ICG{size}_ASAP7_75t_{vt} (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""

SEQUENTIAL = [
    (FLOP, ["x1", "x2", "x3"]),
    (FLOP_Q, ["x4"]),
    (SCAN_FLOP, ["x1", "x2", "x3", "x4"]),
    (RESET_FLOP, ["x1"]),
    (CLOCK_GATE, ["x1", "x2", "x2p67DC", "x3", "x4", "x4DC", "x5", "x5p33DC", "x6p67DC", "x8DC"]),
]

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")


def liberty_files(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    found = []
    for vt in ["LVT", "RVT", "SLVT"]:
        for group in COMBINATIONAL:
            names = [name for name in os.listdir(folder) if re.match(rf"asap7sc7p5t_{group}_{vt}_TT_nldm_\d+\.lib(\.gz)?$", name)]
            if len(names) != 1:
                sys.exit(f"cell_models: expected one {group} {vt} TT library in {folder}, found {len(names)}")
            found.append(os.path.join(folder, names[0]))
    return found


def used_cells(netlists):
    cells = set()
    for path in netlists:
        with open(path) as netlist:
            for line in netlist:
                match = re.match(r"\s*(\w+_ASAP7_75t_(?:L|R|SL))\s", line)
                if match:
                    cells.add(match.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("netlists", nargs="*")
    args = parser.parse_args()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

    # combinational cells from their Liberty functions
    with tempfile.TemporaryDirectory() as scratch:
        combinational = os.path.join(scratch, "combinational.v")
        script = [f"read_liberty -ignore_miss_func -ignore_miss_dir {path}" for path in liberty_files(platform)]
        script.append(f"write_verilog -noattr {combinational}")
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True,
                                env=dict(os.environ, TMPDIR="/tmp"))
        if result.returncode:
            sys.exit(f"cell_models: yosys failed\n{result.stderr}")
        with open(combinational) as source:
            text = source.read()

    sequential = []
    for template, sizes in SEQUENTIAL:
        for vt in VTS:
            for size in sizes:
                sequential.append(template.format(size=size, vt=vt))
    written = set(re.findall(r"^module (\w+)", text, re.M))
    written |= set(re.findall(r"^module (\w+)", "".join(sequential), re.M))

    # cells of the netlists that no model covers
    physical = []
    missing = []
    for cell in sorted(used_cells(args.netlists) - written):
        if PHYSICAL.match(cell):
            physical.append(f"module {cell} ();\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        sys.exit("cell_models: no model for " + " ".join(missing))

    with open(args.output, "w") as output:
        output.write("`timescale 1ns/1ps\n")
        output.write(text)
        output.write("".join(sequential))
        output.write("".join(physical))


if __name__ == "__main__":
    main()
