source $::env(FLOW_DIR)/scripts/load.tcl
open_stage $stage_dir/3_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# GRID
source $::env(FLOW_DIR)/$design/grid.tcl

# CHECKS
# Every supply pin sits on a supply net once global_connect has run, and each net is one connected grid.
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "grid: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            incr loose
        }
    }
}
if {$loose > 0} {
    error "grid: $loose supply pins are unconnected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $stage_dir/4_grid.odb
