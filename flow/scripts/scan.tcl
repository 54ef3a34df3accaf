source $::env(FLOW_DIR)/scripts/load.tcl
open_stage $stage_dir/2_floorplan.odb

# SCAN FLOPS
# The swap runs before the grid, since scan_replace fails on a database that holds one on this kit.
scan_replace

set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan
    } elseif {[string match sg13g2_df* $master]} {
        incr plain
    }
}
puts "scan: $scan scan flops, $plain plain flops left"
if {$plain > 0} {
    error "scan: $plain flops have no scan twin"
}

write_db $stage_dir/3_scan.odb
