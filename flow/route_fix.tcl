# rdoq setup and hold repair on the routed block, after the eco stage (the fix stage's repair session)
# The eco stage repairs on the placement estimate of the nets that it changes, then routes the whole block again,
# so its hold margin is spent on routes that it never timed. This session times the eco stage's routed block on its
# own extraction, swaps the LVT cells of paths under FIX_SETUP_MARGIN at SS to SLVT in place, buffers the data pins
# of the hold endpoints under FIX_HOLD_MARGIN at either corner where setup has room, places the buffers with every
# other cell held, gives the nets that the buffers changed global routes, and stores every pin's access points for
# the detailed route (flow/route_fix_wires.py, flow/route_fix_route.tcl).
source $::env(SCRIPTS_DIR)/load.tcl

load_design 5_4_route_eco.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Estimate every net from placement, then annotate the extraction over it; a new buffer's nets keep the estimate
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FIX_SPEF)
}

# Port budgets against the routed clock arrivals, as in the eco stage (flow/route_eco.tcl)
set ::clock_tree_built 1
read_sdc $::env(RDOQ_ROOT)/flow/rdoq.flow.sdc

# The flow's constraints leave scan_en free, so the functional figures are read again with it held at 0, as the
# functional mode of sign-off holds it
proc report_state {when} {
  puts "route_fix: $when"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  set_case_analysis 0 [get_ports scan_en]
  puts "route_fix: functional, scan_en held at 0"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  unset_case_analysis [get_ports scan_en]
}
report_state "before the repair, on the extraction"

# Threshold-voltage twins
# LVT and SLVT cells of one function and size share their outline and pins, so a swap keeps every wire. The swaps
# are made before the incremental global route opens, whose end would remove the wires of a swapped cell's nets
# (run r31's eco stage).
proc twin_master {master flavor} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base current]} { return NULL }
  if {$current eq $flavor} { return NULL }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavor]
}

# Setup: every LVT logic cell on the worst path of each endpoint under FIX_SETUP_MARGIN at SS goes to SLVT, when
# its output keeps FIX_HOLD_ROOM of hold slack at FF
# Run r31's sign-off read -9.9 ps at SS on 13 endpoints of one source, u_sched.residual_store[2], through a
# 129-load placement buffer. The timer frees one search's path ends at the next, so each endpoint is searched again
# just before its swaps, as in the eco stage's hold pass.
proc setup_endpoints {margin} {
  set names {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 1000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    lappend names [get_full_name $pin]
  }
  return $names
}
proc setup_path_cells {name margin} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -corner slow -to [get_pins $name] -slack_max $margin \
                  -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      lappend cells [get_cells -of_objects $pin]
    }
  }
  return $cells
}
proc hold_room {cell} {
  set room 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} { set room [expr {min($room, $slack)}] }
  }
  return $room
}
# The pass times with scan_en held at 0, as the functional mode does; shift runs at 5.0 ns
set_case_analysis 0 [get_ports scan_en]
set setup_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set swapped 0
  foreach name [setup_endpoints $::env(FIX_SETUP_MARGIN)] {
    foreach cell [setup_path_cells $name $::env(FIX_SETUP_MARGIN)] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [$inst isFixed]} continue
      set faster [twin_master [$inst getMaster] SL]
      if {$faster eq "NULL" || [hold_room $cell] < $::env(FIX_HOLD_ROOM)} continue
      $inst swapMaster $faster
      incr swapped
    }
  }
  incr setup_swaps $swapped
  puts "route_fix: setup round $round, $swapped cells swapped to SLVT"
  if {$swapped == 0} break
}
unset_case_analysis [get_ports scan_en]
# The swaps edit the netlist outside the resizer, which then refuses to start on the estimator's state (EST-0104),
# so every net is estimated and annotated again, as in the eco stage
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FIX_SPEF)
}
report_state "after $setup_swaps setup swaps, on the extraction"

# Every instance that the eco stage placed, held where it is
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# The layers and adjustments of the route stage, then an incremental global route held open over the edits, so
# that the nets which the buffers change get global routes of their own and lose their old wires at its end
source $::env(RDOQ_ROOT)/flow/fastroute.tcl
global_route -start_incremental

# Register data pins under the hold margin at either corner
proc hold_pins {margin} {
  set pins {}
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 1000 \
                    -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint]]
      if {[lsearch -exact $pins $pin] < 0} { lappend pins $pin }
    }
  }
  return $pins
}

# One buffer at each such pin, at most three rounds
# A buffer costs some 20 ps at SS: an endpoint whose setup can't take it is left and logged.
set added 0
set left {}
for {set round 1} {$round <= 3} {incr round} {
  set pins [hold_pins $::env(FIX_HOLD_MARGIN)]
  set fresh 0
  foreach name $pins {
    if {[lsearch -exact $left $name] >= 0} continue
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
      puts "route_fix: hold endpoint $name is no register's data pin, left"
      lappend left $name
      continue
    }
    set room [get_property $pin slack_max]
    if {$room < $::env(FIX_SETUP_ROOM)} {
      puts "route_fix: hold endpoint $name has $room ps of setup, left"
      lappend left $name
      continue
    }
    set location [$inst getLocation]
    set x [expr {[lindex $location 0] / double([$block getDbUnitsPerMicron])}]
    set y [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell $::env(FIX_HOLD_CELL) -load_pins $pin -location [list $x $y] \
      -buffer_name fix_hold_${round}_$added -net_name fix_hold_net_${round}_$added
    incr added
    incr fresh
  }
  puts "route_fix: hold round $round, [llength $pins] endpoints within $::env(FIX_HOLD_MARGIN) ps, $fresh buffered"
  if {$fresh == 0} break
}
puts "route_fix: $added hold buffers at data pins, [llength $left] endpoints left"
report_state "after the repair, new nets estimated from placement"

# Place the buffers in the fill space with every other cell locked
remove_fillers
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isFixed]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# The changed nets: global routes of their own, and no wire
global_route -end_incremental
source $::env(RDOQ_ROOT)/flow/gcell_grid.tcl
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} { incr unrouted }
}
puts "route_fix: $unrouted nets without wires to route in detail"

# Access points for every pin, computed once on the repaired placement and stored in the database
# flow/route_fix_wires.py checks the kept wires against these points, and the detailed route reads the same points
# back (-no_pin_access, flow/route_fix_route.tcl) instead of spending some 17 minutes computing them again.
pin_access
if {[llength [$block getAccessPoints]] == 0} {
  error "route_fix: pin access stored no access points"
}
write_db $::env(RESULTS_DIR)/5_5_route_fix_pa.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_route_fix.sdc
