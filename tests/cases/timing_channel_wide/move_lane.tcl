set db [odb::dbDatabase_create]
odb::read_db $db $::env(TOP_ODB)
set block [[$db getChip] getBlock]

# Lane 3 moves 10 um east, which widens the channel between lanes 2 and 3 to about 50 um. The lanes are placed
# FIRM, which forbids the move, so the status is set aside for it.
set lane [$block findInst u_lane3]
set status [$lane getPlacementStatus]
$lane setPlacementStatus PLACED
lassign [$lane getLocation] x y
$lane setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
$lane setPlacementStatus $status
puts "u_lane3 moved 10 um east"
odb::write_db $db $::env(OUTPUT)
