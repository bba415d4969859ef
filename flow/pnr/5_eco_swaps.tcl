# The ECO's second pass, swaps only. The first pass's route moves the wires of nets beside its
# splits and of the nets that its markers name (f13's ECO rerouted 51 nets so), which shifts
# slack after the first pass chose its swaps: e6 ended 0.3 ps short of setup at SS. This pass
# extracts the first pass's result, after 5_eco_clean.tcl, and chooses threshold swaps on it, with the same margins and
# rules; a swap keeps footprint and pins, so no wire moves and its parasitics hold. A net that
# would need a split is named in the log and left to the reports.
set ::eco_in 5_eco_clean
set ::eco_out 5_eco_swaps
set ::eco_splits 0
source [file join [file dirname [info script]] 5_eco.tcl]
