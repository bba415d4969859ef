source [file join [file dirname [info script]] platform.tcl]

read_stage 5_eco_swaps 1

# FILL
# Plain fillers only, one and two sites wide, in each threshold flavour, because a gap takes
# the implant of its neighbours. Decap cells placed after routing can touch the M1 wiring.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# VIEWS
write_db $::env(PNR_DIR)/6_final.odb
write_def $::env(PNR_DIR)/6_final.def
write_verilog $::env(PNR_DIR)/6_final.v
