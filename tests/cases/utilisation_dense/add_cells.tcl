set db [odb::dbDatabase_create]
odb::read_db $db $::env(LANE_ODB)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Buffers worth 4% of the core join the placed lane, which puts it over its 52% target.
set master [$db findMaster sg13g2_buf_16]
set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set count [expr {int(ceil(0.04 * $core_area / $cell_area))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master dense_$index
}
puts [format "%d sg13g2_buf_16 added, %.0f um2 over a core of %.0f um2" $count [expr {$count * $cell_area}] $core_area]
odb::write_db $db $::env(OUTPUT)
