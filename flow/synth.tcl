yosys -import
package require json

set top ldpc_engine
set output $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $output/lib

# SOURCES
set handle [open design.json]
set design [json::json2dict [read $handle]]
close $handle
set include_args {}
foreach folder [dict get $design inc] {
    lappend include_args -I $folder
}

# LIBRARIES
# Slow corner in all three flavours. Flops, ties and feed-through buffers are LVT, ABC picks the flavour
# of each gate, and the summary gives the SLVT share for the leakage limit.
set flavours {L R SL}
set corner SS
proc run_time_copy {path} {
    global output
    if {[file extension $path] ne ".gz"} {
        return $path
    }
    set copy $output/lib/[file rootname [file tail $path]]
    if {![file exists $copy] || [file mtime $copy] < [file mtime $path]} {
        exec gunzip -c $path > $copy
    }
    return $copy
}
set cell_libs {}
foreach flavour $flavours {
    foreach pattern [list AO_${flavour}VT_${corner}_ INVBUF_${flavour}VT_${corner}_ OA_${flavour}VT_${corner}_ \
                         SIMPLE_${flavour}VT_${corner}_nldm_211120 SEQ_${flavour}VT_${corner}_] {
        foreach path [glob $platform/lib/NLDM/asap7sc7p5t_${pattern}*] {
            lappend cell_libs [run_time_copy $path]
        }
    }
}
set flop_lib [lsearch -inline $cell_libs *SEQ_LVT_*]
set macro_libs [list $platform/lib/NLDM/fakeram7_256x256.lib $platform/lib/NLDM/fakeram7_2048x39.lib]

set liberty_args {}
foreach path $cell_libs {
    lappend liberty_args -liberty $path
}

# DFFHQx4 and DFFLQx4 have no scan twin, so every flop must land on DFFHQNx1 for the scan swap.
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*} {
    lappend dont_use_args -dont_use $pattern
}

# READ
foreach path [concat $macro_libs $cell_libs] {
    read_liberty -lib -ignore_miss_dir -setattr blackbox $path
}
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$include_args {*}[dict get $design files]
hierarchy -check -top $top

# REGISTER ARRAYS
# Register arrays are mapped to flops word by word ahead of the memory passes. Left to them,
# the Q FIFO's address array was widened to 12 words of 20 bits, its flops no longer carried
# the names of the RTL's words, and the final netlist could not be matched to the RTL.
yosys proc
memory_collect
memory_map

# KEEP EVERY REGISTER
# Every register of the RTL stays a flop of its own under its own name: split to single bits,
# each flop marked keep, so that no pass merges equal flops or drops one. With equal flops
# merged (481 of them), sign-off's rtl check failed on one netlist under some of its random
# draws and proved it under another; with every flop kept it passed under each draw tried.
simplemap {t:$*dff*}
setattr -set keep 1 {t:$_*DFF*_}

# GENERIC SYNTHESIS BY UNIT
# State machines keep the encoding that the RTL gives them (-nofsm). Recoded one-hot, the
# sequence's state was paired with the RTL's by the rtl check of sign-off until the scan chains
# were stitched through it, and not after (f9's databases stage by stage; t10 kept the
# encodings and passed on the stitched database).
synth -top $top -noabc -nofsm -run begin:check

# Flops are named inside their own module first, so that after flattening each keeps the
# hierarchical name of the register it implements.
yosys rename -wire {t:$_*DFF*_}
# Every instance has a module of its own here, so the hierarchy table counts generic gates by unit.
tee -o $output/units.txt stat -hierarchy -top $top

# FLATTEN
flatten
opt -full -purge
# opt_share can leave coarse multiplexers after the generic mapping, so map them again.
techmap
opt -purge
check -assert

# FLOPS
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# COMBINATIONAL MAPPING
# Five rounds of restructuring and delay-driven mapping, then buffering and sizing against
# the core period. Three rounds left about 70 ps more setup violation at synthesis than five.
set period 941
set constraints [open $output/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
set abc_script [list {&get -n} &st &dch &nf]
for {set round 0} {$round < 5} {incr round} {
    lappend abc_script &st &syn2 {&if -g -K 6} &synch2 &nf
}
lappend abc_script &put {buffer -c} topo {stime -c} {upsize -c {D}} {dnsize -c {D}}
abc -D $period -constr $output/abc.constr -script +[string map {" " ,} [join $abc_script ";"]] \
    {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# REPORTS
tee -o $output/stat.txt stat {*}$liberty_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
tee -q -o $output/stat.json stat -json {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $output/$top.synth.v

# SUMMARY
set handle [open $output/stat.json]
set statistics [dict get [json::json2dict [read $handle]] modules \\$top]
close $handle
set counts [dict create cells 0 macros 0 flops 0 L 0 R 0 SL 0]
dict for {type count} [dict get $statistics num_cells_by_type] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $type -> flavour]} {
        dict incr counts cells $count
        dict incr counts $flavour $count
        if {[string match DFF* $type]} {
            dict incr counts flops $count
        }
    } else {
        dict incr counts macros $count
    }
}
set cells [dict get $counts cells]
set handle [open $output/summary.txt w]
puts $handle [format "%-28s %d" "standard cells" $cells]
puts $handle [format "%-28s %.1f" "standard-cell area (um2)" [dict get $statistics area]]
puts $handle [format "%-28s %d" "flops" [dict get $counts flops]]
puts $handle [format "%-28s %d" "macros" [dict get $counts macros]]
foreach {flavour label} {L LVT R RVT SL SLVT} {
    set count [dict get $counts $flavour]
    puts $handle [format "%-28s %d (%.1f%%)" "$label cells" $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $handle
