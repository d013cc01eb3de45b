set input $::env(FLOW_IMAGE_INPUT)
source [file dirname [info script]]/load.tcl

write_def $results/image.def
