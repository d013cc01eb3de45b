# single-bit flops with plain asynchronous resets
yosys select -set cone w:epoch %ci*
yosys opt_dff -nodffe -nosdff @cone
yosys select -set cone w:epoch %ci*
yosys simplemap @cone

yosys select -set leaves w:epoch %ci* w:u_cfg.rst_n %co1 %i c:* %i
yosys select -assert-max 4 @leaves
yosys select -assert-none @leaves t:\$_DFF_PN0_ t:\$_DFF_PN1_ %u %d

# Every flop under the epoch that rst_n clears is moved to a reset leaf of its own, so that the harness can
# delay each clear on its own.
set index 0
foreach cell [yosys tee -q -s result.string select -list @leaves] {
  set name [lindex [split $cell /] 1]
  yosys connect -port $name R reset_leaf\[$index\]
  yosys log "EPOCH reset leaf $index drives [yosys tee -q -s result.string select -list $name %x:+\[Q\] w:u_cfg.* %i]"
  incr index
}
