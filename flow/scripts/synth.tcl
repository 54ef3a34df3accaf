yosys -import
source $::env(KIT_DIR)/kit.tcl
set design $::env(DESIGN)
set out $::env(STAGE_DIR)
source $::env(FLOW_DIR)/$design/settings.tcl

# LIBRARIES
foreach lib $kit(slow) {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
# Arrays elaborate as plain registers. Inferred as memories, the lane's gated arrays have one write clock an entry,
# which memory_map refuses ("write clock 1 is incompatible with other clocks") and leaves unmapped.
set slang_args [list --top $design --ignore-assertions --compat=vcs --no-implicit-memories]
foreach module $synth_blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# A hardened block's instances keep their ports alone, since the later stages read no parameters on them.
foreach module $synth_blackboxes {
    set listing [tee -q -s result.string dump t:$module]
    foreach name [lsort -unique [regexp -all -inline {parameter \\\w+} $listing]] {
        setparam -unset [string range $name 11 end] t:$module
    }
}

# GENERIC SYNTHESIS
# Adders take a parallel prefix carry in place of the default ripple, which the 7.51 ns period can't carry.
set generic_args [list -extra-map +/choices/$synth_adders.v]
synth -top $design -flatten -run :fine {*}$generic_args
synth -top $design -run fine: {*}$generic_args
chformal -remove
delete t:\$print
opt -purge

# Flops take the name of the register they hold, so reports and proofs can find them.
yosys rename -wire t:\$_*DFF*
yosys rename -wire t:\$_DLATCH*

# MAPPING
set dont_use {}
foreach cell $kit(dont_use,synth) {
    lappend dont_use -dont_use $cell
}
set cell_lib [lindex $kit(slow) 0]
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.006"
close $handle
source $::env(FLOW_DIR)/margins.tcl
# A level may give its own ABC script ({D} stands for the delay target); without one, Yosys's default runs.
set abc_args [list -liberty $cell_lib {*}$dont_use -constr $constraints -D [expr {int(($clock_period - [stage_target $design synth]) * 1000)}]]
if {$synth_abc_script ne ""} {
    lappend abc_args -script $synth_abc_script
}
abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_2 A X

# CHECKS AND REPORTS
check -assert -mapped
set stat_libs {}
foreach lib $kit(slow) {
    lappend stat_libs -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_libs
tee -q -o $out/synth_stat.json stat -json {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
