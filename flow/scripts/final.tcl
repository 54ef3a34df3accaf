source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/reports.tcl
set clock_tree_built 1
open_stage $stage_dir/12_fill.odb $signoff_modes

# FINAL VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
set fillers {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $fillers $stage_dir/final.v

# EXTRACTION
# The kit's extraction rules give nominal wires, which the reports read at each corner's spread. final.spef keeps
# the nominal wires, and final.slow.spef and final.fast.spef are the spread copies.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $stage_dir/final.spef
source $::env(FLOW_DIR)/scripts/rc_spread.tcl
foreach corner {slow fast} {
    set spread [spread_spef $stage_dir/final.spef $corner $stage_dir/final.$corner.spef]
    foreach mode $stage_modes {
        read_spef -corner [mode_scene $mode $corner] $spread
    }
}

# REPORTS
report_stage final
set block [ord::get_db_block]
set cells 0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[string match sg13g2_fill_* [$master getName]]} {
        incr fill
    } else {
        incr cells
    }
}
puts "final: $cells cells and $fill fillers"
