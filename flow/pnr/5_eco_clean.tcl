source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] eco.tcl]

# The markers that the ECO's route left (5_eco.drc.rpt, empty without a route): the wires of
# every net they name are destroyed and routed again, twice at most, in a session of its own on
# the written database. Markers left after that stop the stage.
read_stage 5_eco 1
eco_route_clean $::env(PNR_DIR)/5_eco.drc.rpt 0
write_stage 5_eco_clean
