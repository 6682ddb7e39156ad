# rdoq repair after detailed routing
source $::env(SCRIPTS_DIR)/load.tcl

# The SDC from before the tree, so that the port budgets are set again below on the routed clock arrivals
load_design 5_route.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

# Estimate every net from placement, then annotate the extraction over it
# The resizer estimates a net that it changes from the source of the last estimate; the annotation covers every
# net that it leaves alone.
estimate_parasitics -placement
proc read_extraction {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
read_extraction

# Port budgets against the routed clock arrivals
# The flow's SDC took its reference registers (the register nearest the mean clock arrival) at the tree stage.
# Routed, run r18's mean at FF lay 9.4 ps before the flow's reference register, so the flow read the chain inputs'
# hold 9.4 ps better than sign-off (-1.4 against -10.8 ps at u_chain.tap_tag[0]). Reading the SDC again picks the
# reference on the routed arrivals.
set ::clock_tree_built 1
read_sdc $::env(RDOQ_ROOT)/flow/rdoq.flow.sdc

proc report_state {when} {
  puts "route_eco: $when"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
report_state "before the repair, on the extraction"

# Every instance's master, place and orientation
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Threshold-voltage twins
# LVT and SLVT cells of one function and size share their outline and pins, so a swap keeps every wire.
proc twin_master {master flavor} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base current]} { return NULL }
  if {$current eq $flavor} { return NULL }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavor]
}

# The instance that drives the net of a pin given by its full name
proc driver_inst {pin_name} {
  set iterm [$::block findITerm $pin_name]
  # The timer prints instance names with plain brackets, where the database escapes them
  if {$iterm eq "NULL"} {
    set iterm [$::block findITerm [string map [list "\[" "\\\[" "\]" "\\\]"] $pin_name]]
  }
  if {$iterm eq "NULL"} { error "route_eco: no pin $pin_name in the database" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { return NULL }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} { return [$load getInst] }
  }
  return NULL
}

# Pins over a slew limit, from the timer's own violator report
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      if {[lsearch -exact $pins $pin] < 0} { lappend pins $pin }
    } elseif {[string match *VIOLATED* $line]} {
      error "route_eco: unparsed slew report line: $line"
    }
  }
  return $pins
}

# Swap twins in place
# The detailed router's wires stay, so the extraction stays valid and is read again after each step. The resizer
# runs first, because it refuses to start once the netlist has been edited outside it (EST-0104).
set wired_before 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr wired_before }
}

# Keep an incremental global route open around the swaps
# A master swap marks its nets dirty in the global router, which crashes (signal 11 in addDirtyNet, run r31) unless
# an incremental route is open.
global_route -start_incremental

# Repair setup with threshold-voltage swaps only
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -skip_last_gasp -repair_tns 100 \
  -max_utilization 80
read_extraction
report_state "after the setup swaps, on the extraction"

# Swap the drivers of pins near the slew limit to SLVT
# The limit is lowered by the slew margin while the violators are listed, then set back to the libraries'
# default_max_transition of 320 ps, which the flow SDC does not set, so that reading the SDC again would leave the
# lowered limit in place.
set_max_transition [expr {320.0 * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}] [current_design]
set slew_swaps 0
foreach pin [slew_violators] {
  set inst [driver_inst $pin]
  if {$inst eq "NULL" || [$inst isFixed]} continue
  set faster [twin_master [$inst getMaster] SL]
  if {$faster eq "NULL"} continue
  $inst swapMaster $faster
  incr slew_swaps
}
set_max_transition 320 [current_design]
puts "route_eco: $slew_swaps slew drivers swapped to SLVT"

# Repair hold by slowing data-path cells to LVT where setup has room
# Each round takes, on every endpoint below the hold floor, the SLVT cell of its shortest path with the most setup
# slack, and swaps it to LVT when that slack stays above the setup margin plus the swap's cost.
# The timer frees the path ends of one path search at the next search, and a swap makes them stale, so a round keeps
# only the endpoints' names and searches each endpoint's path again just before its swap; run r31 stopped with
# signal 11 reading a path end of the first corner's search after the second corner's.
proc hold_endpoints {floor} {
  set endpoints {}
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $floor -group_path_count 500 \
                    -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      lappend endpoints [list $corner [get_full_name $pin] [get_property $pin is_port]]
    }
  }
  return $endpoints
}
# Output pins of the cells on one endpoint's shortest path below the floor at one corner, from a search of its own
proc hold_path_pins {corner name is_port floor} {
  set to [expr {$is_port ? [get_ports $name] : [get_pins $name]}]
  if {![llength $to]} { error "route_eco: hold endpoint $name not found in the timer" }
  set pins {}
  foreach path [find_timing_paths -path_delay min -corner $corner -to $to -slack_max $floor -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      # A block port has no cell (and no Liberty port, on which the timer's is_clock property would fail)
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      lappend pins $pin
    }
  }
  return $pins
}
proc setup_room {cell} {
  set room 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} { set room [expr {min($room, $slack)}] }
  }
  return $room
}
set hold_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set swapped 0
  foreach endpoint [hold_endpoints $::env(ECO_HOLD_FLOOR)] {
    set best NULL
    set best_room [expr {$::env(ECO_SETUP_MARGIN) + 15.0}]
    foreach pin [hold_path_pins {*}$endpoint $::env(ECO_HOLD_FLOOR)] {
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [$inst isFixed]} continue
      if {[twin_master [$inst getMaster] L] eq "NULL"} continue
      set room [setup_room $cell]
      if {$room > $best_room} {
        set best $inst
        set best_room $room
      }
    }
    if {$best eq "NULL"} continue
    $best swapMaster [twin_master [$best getMaster] L]
    incr swapped
  }
  incr hold_swaps $swapped
  puts "route_eco: hold round $round, $swapped cells swapped to LVT"
  if {$swapped == 0} break
}

global_route -end_incremental

# Count the nets that lost their wires
# In run r31 the nets of the swapped cells lost their detailed wires across the incremental global route (137,791
# routed nets before 97 swaps, 137,467 after). The wires can be kept only when none is lost; otherwise the loss is a
# cause below, and the whole block is routed again.
set wired_after 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr wired_after }
}
puts "route_eco: $wired_before routed nets before the swaps, $wired_after after"
read_extraction
report_state "after the swaps in place, on the extraction"

# Decide whether the block needs new cells
# Each check below that fails is a cause for cells that the routed wires cannot take in place. The clock-pin
# slew of the gated leaf nets is judged against ECO_CLOCK_SLEW at SS (flow/clock_split.tcl).
set causes {}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup < $::env(ECO_SETUP_FLOOR)} {
  lappend causes [format "setup %.1f ps below the floor of %s ps" $setup $::env(ECO_SETUP_FLOOR)]
}
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold < $::env(ECO_HOLD_FLOOR)} {
  lappend causes [format "hold %.1f ps below the floor of %s ps" $hold $::env(ECO_HOLD_FLOOR)]
}
set slews [sta::max_slew_violation_count]
if {$slews > 0} { lappend causes "$slews pins over the slew limit" }
set caps [sta::max_capacitance_violation_count]
if {$caps > 0} { lappend causes "$caps pins over the capacitance limit" }
if {$wired_after != $wired_before} {
  lappend causes "[expr {$wired_before - $wired_after}] nets lost their wires in the swaps"
}
source $::env(RDOQ_ROOT)/flow/clock_split.tcl
set gated [rdoq_gated_leaves_over $::env(ECO_CLOCK_SLEW)]
if {[llength $gated]} { lappend causes "[llength $gated] gated leaf nets over $::env(ECO_CLOCK_SLEW) ps of clock-pin slew" }

set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [lindex [dict get $before [$inst getName]] 0]} { incr swapped }
}
puts "route_eco: $swapped cells swapped in place ($slew_swaps for slew, $hold_swaps for hold, the rest for setup)"

# Keep the routed wires when nothing else is needed
if {![llength $causes]} {
  puts "route_eco: no new cells needed, every wire of the route stage kept"
  global_connect
  write_db $::env(RESULTS_DIR)/5_4_route_eco.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_route_eco.sdc
  exit
}
foreach cause $causes {
  puts "route_eco: new cells needed: $cause"
}

# New cells, then the whole block routed again
remove_fillers

# Split gated leaf clock nets near the sign-off clock-pin slew limit ahead of the repair
# A second gate takes half of the registers (flow/clock_split.tcl), so that the repair times the new arrivals.
set split_nets [rdoq_split_gated_leaves $::env(ECO_SPLIT_SLEW) "SS and FF"]

# Estimate every net again and annotate the extraction over it
# The swaps, the fillers' removal and the split edit the netlist outside the resizer, which then refuses to start
# on the estimator's state (EST-0104, first attempt of run r22). Each split net and its new twin is estimated from
# placement, since the extraction predates both.
estimate_parasitics -placement
read_extraction
foreach net $split_nets {
  foreach name [list [$net getName] [$net getName]_split] {
    set found [sta::find_net $name]
    if {$found eq "NULL" || $found eq ""} { error "route_eco: split net $name not found in the timer" }
    est::estimate_parasitic_net $found
  }
}
report_state "before the repair with new cells, [llength $split_nets] gated leaf nets split"

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization 80

# Hold endpoints that the resizer leaves (RSZ-0064) get a buffer at their data pin, at most three rounds
# In run r18 the resizer left u_chain.tap_tag[0] at -1.4 ps after its own hold repair, both in the routing session
# and in this one.
proc hold_left {margin} {
  set pins {}
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 200 \
                    -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint]]
      if {[lsearch -exact $pins $pin] < 0} { lappend pins $pin }
    }
  }
  return $pins
}
set added 0
for {set round 1} {$round <= 3} {incr round} {
  set pins [hold_left $::env(ECO_HOLD_MARGIN)]
  if {![llength $pins]} break
  foreach name $pins {
    set pin [get_pins $name]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
      puts "route_eco: hold endpoint $name is no register's data pin, left"
      continue
    }
    # A buffer costs some 20 ps at SS: leave an endpoint whose setup can't take it
    if {[get_property $pin slack_max] < 3 * $::env(ECO_SETUP_MARGIN) + 20} {
      puts "route_eco: hold endpoint $name has [get_property $pin slack_max] ps of setup, left"
      continue
    }
    set location [$inst getLocation]
    set x [expr {[lindex $location 0] / double([$block getDbUnitsPerMicron])}]
    set y [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin -location [list $x $y] \
      -buffer_name eco_hold_${round}_$added -net_name eco_hold_net_${round}_$added
    incr added
  }
  puts "route_eco: hold round $round, [llength $pins] endpoints within $::env(ECO_HOLD_MARGIN) ps"
}
puts "route_eco: $added hold buffers at data pins"
report_state "after the repair, changed nets estimated from placement"

# Legalize the new and resized cells only
# A threshold-voltage twin has the outline and pins of the cell that it replaces, so it stays where it is.
proc outline {master} { return [list [$master getWidth] [$master getHeight]] }
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {[$inst isFixed] || ![dict exists $before [$inst getName]]} continue
  set old [$db findMaster [lindex [dict get $before [$inst getName]] 0]]
  if {[outline $old] eq [outline [$inst getMaster]]} {
    $inst setPlacementStatus LOCKED
  }
}
set locked_failed [catch {detailed_placement} message]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
if {$locked_failed} {
  puts "route_eco: legalizing with the other cells held failed ($message), legalizing with them free"
  detailed_placement
}
check_placement -verbose

# Remove the wires of every net on a new, moved or resized cell; a twin swapped in place keeps its nets' wires
proc twin {a b} {
  regsub {_ASAP7_75t_(SL|L|R)$} $a {} a
  regsub {_ASAP7_75t_(SL|L|R)$} $b {} b
  return [expr {$a eq $b}]
}
set touched [dict create]
set changed 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master location orient
    if {$location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
      if {$old_master eq $master} continue
      if {[twin $old_master $master]} { incr swapped; continue }
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
# Nets that lost a cell (a removed buffer) were joined to a neighbour net, which a touched cell also holds
proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
# A split net lost half of its registers to the new gate's net: route it globally again too
foreach net $split_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  destroy_wire $net
}
puts "route_eco: $swapped cells swapped in place, $changed new, moved or resized, [dict size $touched] nets to route again"

# Route the changed nets globally, then every net in detail from its global route
# The global router routes only the nets without wires; every other net keeps the global route of the route stage.
# The layers, adjustments and gcell grid are the route stage's (flow/fastroute.tcl, flow/gcell_grid.tcl).
source $::env(RDOQ_ROOT)/flow/fastroute.tcl
global_route -congestion_iterations 30 -verbose
source $::env(RDOQ_ROOT)/flow/gcell_grid.tcl

# Remove every wire and route the whole block in detail, as the route stage does
# The detailed router stopped on wires that it kept: in runs r19 and r20 with DRT-1231 (a pin without access point)
# on register data pins that the repair had not touched, and in r20, after three attempts that removed the named
# nets' wires, with DRT-0206 (a connectivity error of its own). The router starts from a wire's end that lies on a
# pin and takes that pin's access points, computed again in this session, within its routing window; in the router's
# source the stop comes where none lies there, which kept wires from the route stage can cause. With no wire kept,
# the router computes and uses one set of access points, as in the route stage, which routed runs r11 to r20 clean.
# 'signoff help closing' (ASAP7): removing every wire and keeping the global routes left slack within 7 ps.
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  destroy_wire $net
  incr removed
}
puts "route_eco: wires of all $removed routed nets removed, clock nets too, global routes kept"
# The database before detailed routing, to restart from by hand
write_db $::env(RESULTS_DIR)/5_4_route_eco_groute.odb
set drc_report $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter 64 \
  -verbose 1 -drc_report_iter_step 5
if {![design_is_routed]} {
  error "route_eco: nets are left unrouted"
}
# The stage fails on any violation that the detailed router leaves, and when its report is missing
if {![file exists $drc_report]} {
  error "route_eco: the detailed router wrote no violation report ($drc_report)"
}
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route_eco: $violations routing violations left"
if {$violations > 0} {
  error "route_eco: the detailed router left $violations violations ($drc_report)"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_route_eco_antennas.log

# Fill and supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_4_route_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_route_eco.sdc
