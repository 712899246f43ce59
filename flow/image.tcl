# DEF of the placed chip for its picture
source flow/setup.tcl
load_stage 4_place
write_def $out/4_place.def
