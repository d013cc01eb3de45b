# signal transitions
# At SS the kit's delay tables end at an input transition of 320 ps, with the last step from 160 ps, so a
# 300 ps edge is timed at the edge of the tables and takes a third of the period. Release 1.1 holds every net
# of the engine to 250 ps, the bound of the quad, so that one rule holds across both levels.
set_max_transition 250 [current_design]

# fanout
# The released engine had 26 signal nets over 64 loads, all placement buffers over the store lanes and the
# crossbar selects, and the nets above the slew bound that drive more than 24 loads had 45 to 120. The clock
# tree drives at most 17. The ECO splits every net over 64 loads by place, and the limit keeps it so.
set_max_fanout 64 [current_design]
