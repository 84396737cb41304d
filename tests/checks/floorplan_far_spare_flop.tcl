# One clk_axi spare flop of the register file moved 30 um east of its place
set flop [$block findInst spare_g5_flop0]
lassign [$flop getLocation] x y
$flop setPlacementStatus PLACED
$flop setLocation [expr {$x + 30 * $units}] $y
