# Repair after detailed routing

# Save the routed database before the repair
write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

# Extract and annotate each corner
# The detailed router keeps its model of the design only within this session, where a second detailed_route
# routes just the nets that changed. A new session would route every net again.
proc annotate_extracted {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  if {![info exists ::env(CORNERS)]} {
    read_spef $spef
    return
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
define_process_corner -ext_model_index 0 X
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef

# Estimate every net from placement first, then annotate the extraction over it
# The resizer estimates a net that it changes from the source of the last estimate. With none, it took the nets it
# buffered as bare wire load models, and run r13's repair left 47 slew misses (up to 555 ps) and 5 capacitance
# misses where there had been 6 and none.
estimate_parasitics -placement
annotate_extracted $spef
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# Record every instance's master and place
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair slew, capacitance, setup and hold on the extracted parasitics
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_utilization 80

# Legalize the new and changed cells only
foreach inst [$block getInsts] {
  if {[$inst isFixed] || ![dict exists $before [$inst getName]]} continue
  lassign [dict get $before [$inst getName]] master location
  if {$master eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
set locked_failed [catch {detailed_placement} message]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Let the neighbours move where the new cells find no room
if {$locked_failed} {
  puts "route_repair: legalizing with the other cells held failed ($message), legalizing with them free"
  detailed_placement
}
check_placement -verbose

# Remove the wires of every net on a new, resized or moved cell
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route_repair: $changed cells new, resized or moved, [dict size $touched] nets to route again"

# Estimate every net from placement again, then route the changed nets
# The changed nets still carried the extraction's networks, built for their old pins, when the router's
# incremental update recalculated their delays, and run r16's session stopped there with signal 11 (the crash
# family of OpenROAD issue 11178). A fresh estimate gives every net a network of its present pins.
estimate_parasitics -placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_repair.log \
  -verbose 1

# Report the repaired design on new extraction
annotate_extracted $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
