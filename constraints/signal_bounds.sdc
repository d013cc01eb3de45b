# signal transitions
# At SS the kit's delay tables end at an input transition of 320 ps, with the last step from 160 ps, so a 300 ps
# edge is timed at the edge of the tables and takes a third of the period. Both levels hold every signal net to
# 250 ps. The flow repairs to this bound in its ECO rounds on extracted parasitics (ECO_MAX_SLEW in the flow's
# settings), where the estimate of placement read these nets low, and sign-off judges it with this file.
set_max_transition 250 [current_design]
