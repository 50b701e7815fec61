# RAIL STACKS
source flow/rail_stacks.tcl
