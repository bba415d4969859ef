# The swaps that 5_eco_swaps.tcl chose, made on the first pass's database.
set ::eco_in 5_eco_clean
set ::eco_out 5_eco_swaps
source [file join [file dirname [info script]] 5_eco_apply.tcl]
