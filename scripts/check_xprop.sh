#!/bin/bash
set -e
work=$1
shift
mkdir -p "$work"
export TMPDIR=/tmp

# elaboration
# Icarus refuses an enum assigned from a conditional of two enum constants, as the receive unit has, so the
# RTL is elaborated by Yosys first. Its conditionals then carry an unknown select into both arms, which is
# more pessimistic than a procedural if.
cat > "$work/icg_stub.v" <<'STUB'
(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
STUB
yosys -q -l "$work/elaborate.log" -p "read_verilog -lib $work/icg_stub.v; read_slang --top mte_quad $*; proc; bwmuxmap; opt_clean; write_verilog -noattr $work/quad_rtl.v"

# simulation
iverilog -g2012 -o "$work/xprop_tb.vvp" -s xprop_tb "$work/quad_rtl.v" tests/icg_model.sv tests/xprop_tb.sv
vvp -n "$work/xprop_tb.vvp"
