set db [odb::dbDatabase_create]
odb::read_db $db $::env(TOP_ODB)
set block [[$db getChip] getBlock]
set lanes [lsort -integer -index 0 [lmap name {u_lane0 u_lane1} {
    set box [[$block findInst $name] getBBox]
    list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
}]]
lassign [lindex $lanes 0] - left bottom upper
set right [lindex $lanes 1 0]

# One placed logic cell of the spine moves into the middle of the channel between lanes 0 and 1.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && [$inst isPlaced] && [$master getWidth] < $right - $left} {
        break
    }
}
$inst setLocation [expr {($left + $right - [$master getWidth]) / 2}] [expr {($bottom + $upper) / 2}]
puts "[$inst getName] ([$master getName]) moved into the channel"
odb::write_db $db $::env(OUTPUT)
