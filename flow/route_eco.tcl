# Threshold-voltage ECO on the routed block
# An LVT cell and its SLVT twin have the same outline, pins and routing obstructions: their LEFs differ only in
# the threshold layers (LVTN and LVTP against SLVTN and SLVTP). A swap between them therefore needs no
# legalization and no routing, the wires stay as routed, and only the GDS changes. The repair in the routing
# session stops that session at the incremental global route (runs r16 and r18), so the remaining setup, hold
# and slew misses are mended here by swaps alone, on the extraction of the routed block at SS and FF.
# The result is 5_4_route_eco.odb, which the flow does not read: in run r18 the GDS streamed from it missed 19 M2
# shapes of the database.
# Clock-network cells are never swapped, so the clock tree is as routed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set block [ord::get_db_block]
set db [ord::get_db]

# Extract and annotate each corner
define_process_corner -ext_model_index 0 X
proc annotate {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_route_eco.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
annotate

proc report_state {when} {
  puts "route_eco: $when"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
report_state "before the swaps"

# The cells of the clock network, which stay
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] { dict set clock_cells [[$iterm getInst] getName] 1 }
}
puts "route_eco: [dict size $clock_cells] cells on clock nets left alone"

# The twin of a master at the other threshold, or "" where there is none or it may not be used
proc twin {master to} {
  set name [$master getName]
  if {$to eq "SL"} {
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} other]} { return "" }
  } else {
    if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} other]} { return "" }
  }
  foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*} {
    if {[string match $pattern $other]} { return "" }
  }
  return [$::db findMaster $other]
}

set swaps 0
proc swap {inst to why} {
  if {[dict exists $::clock_cells [$inst getName]]} { return 0 }
  set other [twin [$inst getMaster] $to]
  if {$other eq "" || $other eq "NULL"} { return 0 }
  $inst swapMaster $other
  incr ::swaps
  return 1
}

# The instances on the data path of one path end, launch to capture
proc path_insts {path} {
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [lsearch -exact $insts $inst] < 0} { lappend insts $inst }
  }
  return $insts
}

# Slew: a driver whose load sees too slow a transition takes the SLVT twin
proc slew_pass {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"] {
      set inst [$::block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst ne "NULL"} { incr count [swap $inst SL slew] }
    }
  }
  return $count
}

# Setup at SS: each cell of a failing path takes the SLVT twin, path by path, worst first
proc setup_pass {margin} {
  set count 0
  # A swap updates the timing and leaves the paths found before it stale, so the cells are gathered first
  set groups [lmap path [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 2000 \
                           -endpoint_path_count 1] {path_insts $path}]
  foreach insts $groups {
    foreach inst $insts {
      if {[[$inst getMaster] isSequential]} continue
      incr count [swap $inst SL setup]
    }
  }
  return $count
}

# Hold at FF: the SLVT cells of a failing path take their LVT twin, unless that makes setup worse below zero
proc hold_pass {margin} {
  set count 0
  set groups [lmap path [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 2000 \
                           -endpoint_path_count 1] {path_insts $path}]
  foreach insts $groups {
    foreach inst $insts {
      if {[[$inst getMaster] isSequential]} continue
      set previous [$inst getMaster]
      set before [sta::worst_slack_cmd max]
      if {![swap $inst L hold]} continue
      set after [sta::worst_slack_cmd max]
      if {$after < 0 && $after < $before} {
        $inst swapMaster $previous
        incr ::swaps -1
        continue
      }
      incr count
    }
  }
  return $count
}

for {set round 1} {$round <= 3} {incr round} {
  set slew [slew_pass]
  set setup [setup_pass $setup_margin]
  set hold [hold_pass $hold_margin]
  puts "route_eco: round $round, $slew slew, $setup setup and $hold hold swaps"
  if {$slew + $setup + $hold == 0} break
}
puts "route_eco: $swaps swaps in all"
report_state "after the swaps, on the same wires"

write_db $::env(RESULTS_DIR)/5_4_route_eco.odb
