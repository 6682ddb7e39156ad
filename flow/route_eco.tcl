# Repair after detailed routing, in a session of its own
# The repair in the routing session stopped that session with signal 11 at the incremental global route (runs r16
# and r18). This session reads the routed, filled database and the extraction of it (flow/route_extract.tcl),
# repairs slew, capacitance, setup and hold at SS and FF, legalizes only the new and resized cells, and routes
# only the nets whose pins changed: the global router routes the nets that have no wires, and the detailed router
# keeps every net that is still routed.
source $::env(SCRIPTS_DIR)/load.tcl

# The SDC from before the tree, so that the port budgets are set again below on the routed clock arrivals
load_design 5_route.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Estimate every net from placement, then annotate the extraction over it
# The resizer estimates a net that it changes from the source of the last estimate; the annotation covers every
# net that it leaves alone.
remove_fillers
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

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
dict for {name net} $touched {
  destroy_wire $net
}
puts "route_eco: $swapped cells swapped in place, $changed new, moved or resized, [dict size $touched] nets to route again"

# Route the nets without wires: the global router routes only those, the detailed router keeps the routed nets
# The layers, adjustments and gcell grid are the route stage's (flow/fastroute.tcl, flow/gcell_grid.tcl).
source $::env(RDOQ_ROOT)/flow/fastroute.tcl
global_route -congestion_iterations 30 -verbose
source $::env(RDOQ_ROOT)/flow/gcell_grid.tcl
# The database before detailed routing, to restart from by hand
write_db $::env(RESULTS_DIR)/5_4_route_eco_groute.odb
set drc_report $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt

# A pin without access point (DRT-1231) stops the detailed router
# In run r19 it named the data pin of a register that the repair had not touched. The retry removes the wires of
# the net on each pin so named (the second time, of every signal net on the cells within a micron of it), routes
# those nets globally again and runs the detailed router again. A third stop at the same cell, or a ninth stop,
# removes the wires of every signal net for a last attempt; any other error of the router, or a stop that names no
# pin, fails the stage.
# Last, the wires of every signal net go and the block is routed again from its global routes: 'signoff help
# closing' (ASAP7) reports setup within 7 ps of the routed block's after that
proc remove_signal_wires {why} {
  upvar retried retried
  set block [ord::get_db_block]
  set nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    destroy_wire $net
    incr nets
  }
  dict set retried "every signal net" 1
  puts "route_eco: DRT-1231 $why, wires of all $nets signal nets removed, routing again"
  global_route -congestion_iterations 30 -verbose
  source $::env(RDOQ_ROOT)/flow/gcell_grid.tcl
}
set retried [dict create]
for {set attempt 1} {1} {incr attempt} {
  file delete -force $drc_report
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter 64 \
      -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $output]
  if {$message ne "DRT-1231" || ![llength $pins]} {
    error "route_eco: the detailed router stopped ($message)"
  }
  if {[dict exists $retried "every signal net"]} {
    error "route_eco: the detailed router stopped with DRT-1231 after every signal net's wires were removed"
  }
  if {$attempt > 8} {
    remove_signal_wires "after [expr {$attempt - 1}] retries"
    continue
  }
  set all 0
  foreach {line name} $pins {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { error "route_eco: DRT-1231 names $name, which is no pin of the block" }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "route_eco: DRT-1231 names $name, which is no connected pin of the block"
    }
    set net [$iterm getNet]
    if {![dict exists $retried [$net getName]]} {
      dict set retried [$net getName] 1
      destroy_wire $net
      puts "route_eco: DRT-1231 at $name, wires of net [$net getName] removed, routing again"
      continue
    }
    # Named again: remove the wires of every signal net on the cell and on the cells within a micron of it
    if {[dict exists $retried "cell [$inst getName]"]} {
      set all 1
      break
    }
    dict set retried "cell [$inst getName]" 1
    set box [$inst getBBox]
    set reach [$block micronsToDbu 1.0]
    set nets 0
    foreach other [$block getInsts] {
      set obox [$other getBBox]
      if {[$obox xMax] < [$box xMin] - $reach || [$obox xMin] > [$box xMax] + $reach ||
          [$obox yMax] < [$box yMin] - $reach || [$obox yMin] > [$box yMax] + $reach} continue
      foreach oterm [$other getITerms] {
        set onet [$oterm getNet]
        if {$onet eq "NULL" || [$onet isSpecial] || [$onet getSigType] eq "CLOCK"} continue
        destroy_wire $onet
        incr nets
      }
    }
    puts "route_eco: DRT-1231 at $name again, wires of $nets nets around [$inst getName] removed, routing again"
  }
  if {$all} {
    remove_signal_wires "after the wires around [$inst getName] were removed"
    continue
  }
  global_route -congestion_iterations 30 -verbose
  source $::env(RDOQ_ROOT)/flow/gcell_grid.tcl
}
puts "route_eco: detailed routing in $attempt attempts, [dict size $retried] wire removals after DRT-1231"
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
