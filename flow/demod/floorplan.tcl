# LANES BY MASTER
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "demod_lane"} {
        lappend lanes [$inst getName]
    }
}
if {[llength $lanes] != 4} {
    error "floorplan: expected four lanes, found [llength $lanes]"
}
set lanes [lsort -dictionary $lanes]
set lane_master [[$block findInst [lindex $lanes 0]] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]

# LANES
# Lanes 0 and 1 sit north of the spine, MX, and lanes 2 and 3 south of it, R0, so every port edge faces the spine.
set west_x $core_margin_x
set east_x [expr {$core_margin_x + $lane_width + $channel_width}]
set spine_bottom [expr {$core_margin_y + $lane_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
place_outline [lindex $lanes 0] $west_x $spine_top MX
place_outline [lindex $lanes 1] $east_x $spine_top MX
place_outline [lindex $lanes 2] $west_x $core_margin_y R0
place_outline [lindex $lanes 3] $east_x $core_margin_y R0

# ROWS
# Standard cells live in the spine alone, two rows clear of the lanes' port edges. Rows elsewhere go, so the
# channels stay plain and the margins carry only routes.
set row_bottom [ord::microns_to_dbu [expr {$spine_bottom + 2 * 3.78}]]
set row_top [ord::microns_to_dbu [expr {$spine_top - 2 * 3.78}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $row_bottom || [$box yMax] > $row_top} {
        odb::dbRow_destroy $row
    }
}

# PINS
# Streams enter on the west and east edges beside the spine. APB, clocks, resets and scan controls enter over
# the channel between lanes 0 and 1, and the scan chains near the north corners. Each lane's chains enter and
# leave at the corner on its own side (lanes 0 and 2 west, lanes 1 and 3 east), and the top's chains enter west
# and leave east, 20 nets at each corner. With every input in the west corner, scan_in[11:8] crossed the die to
# lane 1 on a wire of over 1 pF.
set die_width [expr {$core_width + 2 * $core_margin_x}]
set channel_left [expr {$core_margin_x + $lane_width}]
set channel_right [expr {$channel_left + $channel_width}]
set_io_pin_constraint -region left:$spine_bottom-$spine_top -pin_names [get_ports s_axis*]
set_io_pin_constraint -region right:$spine_bottom-$spine_top -pin_names [get_ports m_axis*]
set_io_pin_constraint -region top:[expr {$channel_left + 1}]-[expr {$channel_right - 1}] -pin_names [get_ports $channel_ports]
proc scan_ports {chains} {
    set ports {}
    foreach chain $chains {
        lappend ports {*}[get_ports scan_in\[$chain\]] {*}[get_ports scan_out\[$chain\]]
    }
    return $ports
}
set west_scan [concat [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}] [scan_ports {4 5 6 7 12 13 14 15}]]
set east_scan [concat [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}] [scan_ports {8 9 10 11 16 17 18 19}]]
set_io_pin_constraint -region top:1-[expr {$core_margin_x - 1}] -pin_names $west_scan
set_io_pin_constraint -region top:[expr {$die_width - $core_margin_x + 1}]-[expr {$die_width - 1}] -pin_names $east_scan
place_pins -hor_layers Metal3 -ver_layers $pin_layers -min_distance 1 -min_distance_in_tracks
