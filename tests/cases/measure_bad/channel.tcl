# u_column1 moved 6 um east, which widens its west channel to about 14 um
set column [[ord::get_db_block] findInst u_column1]
lassign [$column getLocation] x y
$column setPlacementStatus PLACED
$column setLocation [expr {$x + [[ord::get_db_block] micronsToDbu 6]}] $y
