# rdoq macro placement

source $::env(RDOQ_ROOT)/flow/setup.tcl

set block [ord::get_db_block]
lassign [core_box] core_lx core_ly core_ux core_uy
set stores [find_indexed_macros fakeram7_64x256 {^u_store(\d)[./]} 6]
set tables [find_indexed_macros fakeregfile_128x64 {^u_rt(\d)[./]} 2]

set store_master [[dict get $stores 0] getMaster]
set store_width [dbu_to_um [$store_master getWidth]]
set store_height [dbu_to_um [$store_master getHeight]]
set table_master [[dict get $tables 0] getMaster]
set table_width [dbu_to_um [$table_master getWidth]]
set table_height [dbu_to_um [$table_master getHeight]]

# Keep macro pins on the M4 track grid
set pin_grid 0.048
set west_strip 15.0
set halo $::env(MACRO_ROWS_HALO_X)

# Stack three stores from the south edge to the north edge
set south_y [snap_up $core_ly $pin_grid]
set north_y [snap_down [expr {$core_uy - $store_height}] $pin_grid]
set middle_y [snap_down [expr {($south_y + $north_y) / 2}] $pin_grid]
set column_y [list $south_y $middle_y $north_y]

# Place the west column against the west strip, mirrored so that the pins face east
set west_x [expr {$core_lx + $west_strip}]
foreach index {0 1 2} y $column_y {
  set name [[dict get $stores $index] getName]
  place_macro -macro_name $name -location [list $west_x $y] -orientation MY
}

# Place the east column flush with the east edge, pins facing west
set east_x [expr {$core_ux - $store_width}]
foreach index {3 4 5} y $column_y {
  set name [[dict get $stores $index] getName]
  place_macro -macro_name $name -location [list $east_x $y] -orientation R0
}

# Place the rate tables back to back at the center, pins facing out toward the lanes
set center_x [expr {($core_lx + $core_ux) / 2}]
set table_y [snap_down [expr {($core_ly + $core_uy - $table_height) / 2}] $pin_grid]
place_macro -macro_name [[dict get $tables 0] getName] -location [list [expr {$center_x - $table_width}] $table_y] \
  -orientation R0
place_macro -macro_name [[dict get $tables 1] getName] -location [list $center_x $table_y] -orientation MY

# Block the gaps between stacked stores where rows would be too short for taps
set min_gap 14.0
foreach x [list $west_x $east_x] {
  foreach lower [lrange $column_y 0 1] upper [lrange $column_y 1 2] {
    set gap_ly [expr {$lower + $store_height}]
    if {$upper - $gap_ly >= $min_gap} continue
    set blockage_lx [expr {max($core_lx, $x - $halo)}]
    set blockage_ux [expr {min($core_ux, $x + $store_width + $halo)}]
    odb::dbBlockage_create $block [um_to_dbu $blockage_lx] [um_to_dbu $gap_ly] [um_to_dbu $blockage_ux] \
      [um_to_dbu $upper]
    puts [format "floorplan: blocked the %.2f um gap between stores at x %.2f, y %.2f" \
      [expr {$upper - $gap_ly}] $x $gap_ly]
  }
}

# Report the placed macros
foreach inst [concat [dict values $stores] [dict values $tables]] {
  set box [$inst getBBox]
  puts [format "floorplan: %-20s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
}
