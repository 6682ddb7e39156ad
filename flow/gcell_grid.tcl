# Gcell grid for detailed routing, sourced by flow/route_gcells.tcl and flow/route_eco.tcl

# Double the global router's gcells before detailed routing. Each routing region carries a fixed margin of
# context on every side, so at 0.57 um gcells that margin is three quarters of its memory and the first
# iteration outgrows a 48 GB machine. At 1.14 um it took 45% less memory at the same point.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set step 1140
set die [$block getDieArea]
set columns [expr {int(ceil(double([$die xMax]) / $step))}]
set rows [expr {int(ceil(double([$die yMax]) / $step))}]
$grid resetGrid
$grid addGridPatternX 0 $columns $step
$grid addGridPatternY 0 $rows $step
puts "gcell_grid: gcell grid $columns x $rows at $step"
