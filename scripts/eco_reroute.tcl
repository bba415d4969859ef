# Routes again every net that the router's markers name on a database whose ECO route left
# markers: the rounds of eco_route_clean (flow/pnr/eco.tcl), from the markers of that route.
#   PNR_DIR=<folder with 5_eco.odb and 5_eco.drc.rpt> PNR_SDC=... openroad -exit -no_init \
#     -threads N scripts/eco_reroute.tcl
# The database and its report are written again in place.
source [file join [file dirname [info script]] .. flow pnr platform.tcl]
source [file join [file dirname [info script]] .. flow pnr eco.tcl]
read_stage 5_eco 1
eco_route_clean $::env(PNR_DIR)/5_eco.drc.rpt 0
write_stage 5_eco
