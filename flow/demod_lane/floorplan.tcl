# MACROS BY MASTER
set block [ord::get_db_block]
set banks {}
set tables {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_2P_256x32_c2_bm_bist { lappend banks [$inst getName] }
        RM_IHPSG13_1P_256x32_c2_bm_bist { lappend tables [$inst getName] }
    }
}
if {[llength $banks] != 4 || [llength $tables] != 1} {
    error "floorplan: expected four banks and one table, found [llength $banks] and [llength $tables]"
}
set banks [lsort -dictionary $banks]
set table [lindex $tables 0]

# The strip's lower edge lies on a row boundary, the near banks' top edge.
set row_height 3.78
set core_left $core_margin_x
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]
set strip_bottom [expr {$core_margin_y + round(($core_height - $strip_height) / $row_height) * $row_height}]

set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# BANKS
# Near banks (0 and 2) sit under the strip, R0 with pins south. Far banks (1 and 3) sit on the south edge,
# MX with pins north. Both face the datapath band between them. Banks 0 and 1 take the west half.
set near_y [expr {$strip_bottom - $bank_height}]
set east_x [expr {$core_right - $bank_width}]
place_outline [lindex $banks 0] $core_left $near_y R0
place_outline [lindex $banks 1] $core_left $core_margin_y MX
place_outline [lindex $banks 2] $east_x $near_y R0
place_outline [lindex $banks 3] $east_x $core_margin_y MX

# TABLE
# MX with pins north, low in the strip over the east near bank, so that the centre column stays open from the
# strip down to the datapath bands. A halo's height of rows parts it from the bank, whose Metal4 supply pins
# would otherwise touch the table's opposite ones.
set table_x [expr {round(($east_x + 2 * $macro_halo) / 0.48) * 0.48}]
set table_y [expr {$strip_bottom + ceil($macro_halo / $row_height) * $row_height}]
place_outline $table $table_x $table_y MX

# HALOS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# All ports sit on the north edge. Samples and the reset face the top's dispatcher in the west, the report
# faces the aligner in the east, and the clock sits at the middle where the top's clock H ends.
set die_width [expr {$core_width + 2 * $core_margin_x}]
set middle [expr {$die_width / 2}]
set pin_groups [list \
    [list 20 [expr {$middle - 200}] {rst_n smp_start smp_abort smp_valid smp_ready smp_idle smp_offset* smp_phase* smp_data*}] \
    [list [expr {$middle - 160}] [expr {$middle - 10}] {scan_en scan_mode scan_in* scan_out*}] \
    [list [expr {$middle + 10}] [expr {$middle + 360}] {tbl_en tbl_we tbl_addr* tbl_wdata* tbl_rdata* cfg_threshold*}] \
    [list [expr {$middle + 380}] [expr {$die_width - 20}] {rpt_valid rpt_ready rpt_last rpt_offset* rpt_phase* rpt_data*}]]
foreach group $pin_groups {
    lassign $group from to patterns
    set_io_pin_constraint -region top:$from-$to -pin_names [get_ports $patterns]
}
place_pin -pin_name clk -layer $pin_layer -location [list $middle [expr {$die_height - 1.0}]] -pin_size {0.4 2.0}
place_pins -hor_layers Metal3 -ver_layers $pin_layer -min_distance 2.4
