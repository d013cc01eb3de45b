# The mutated engine has the same ports as the original, so the mutation is unobservable when no port lies in
# the forward cone of the inverted bit. The register files are read as their models and mapped to single-bit
# flops, since a cone through a whole memory cell would reach every read bit. The other macros and the clock
# gates stay black boxes, whose cone runs from every input to every output.
set work $::env(MUTANT_WORK)

yosys read_verilog -sv -lib models/fakeram_256x64.sv models/fakeram7_256x32.sv tests/icg_model.sv
yosys read_slang --top mte_engine --single-unit --ignore-timing --ignore-assertions models/fakeregfile_128x64.sv \
  {*}$::env(MUTANT_SOURCES)
yosys hierarchy -top mte_engine
yosys proc
yosys flatten

# bit level, without optimization, which would remove the unread logic before it is traced
yosys memory_map
yosys techmap
yosys splitnets

yosys select -assert-count 1 w:u_desc_ring.flipped_bit
yosys select -set cone w:u_desc_ring.flipped_bit %co*
yosys tee -o $work/cone.txt select -list @cone w:* %i

# the bit must reach every entry of the low register file
yosys select -assert-min 128 @cone w:u_desc_ring.u_ring_low.u_macro.memory* %i

yosys tee -o $work/ports.txt select -list @cone o:* %i
yosys select -assert-none @cone o:* %i
puts "MUTANT cone holds no port"
