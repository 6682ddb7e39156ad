# rdoq flow helpers

proc um_to_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Return a dict of index to instance for every instance of master whose name matches pattern
proc find_indexed_macros {master_name pattern count} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp $pattern [$inst getName] -> index]} {
      utl::error FLW 901 "$master_name instance [$inst getName] does not match $pattern"
    }
    dict set found $index $inst
  }
  if {[dict size $found] != $count} {
    utl::error FLW 902 "found [dict size $found] instances of $master_name, expected $count"
  }
  return $found
}

# Core box in um: {lx ly ux uy}
proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [dbu_to_um [$core xMin]] [dbu_to_um [$core yMin]] [dbu_to_um [$core xMax]] [dbu_to_um [$core yMax]]]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Supply straps on M5, shared by the grid and the chain pins
# A strap of the VDD and VSS pair sits on each of two chain pin slots, so the slots under them stay empty.
set ::m5_strap_width 0.12
set ::m5_strap_spacing 0.072
set ::chain_slot_pitch 0.192
set ::chain_slots_per_strap 28
set ::m5_strap_pitch [expr {$::chain_slots_per_strap * $::chain_slot_pitch}]

# Number of chained bits, counted on the south edge
proc chain_pair_count {} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(job_s|lvl_s)_} [$bterm getName]]} { incr count }
  }
  return $count
}

# Slot positions in um of the chain pins, centered on the die, with the strap slots left out
proc chain_slots {} {
  set count [chain_pair_count]
  set die_width [dbu_to_um [[[ord::get_db_block] getDieArea] xMax]]
  set pins_per_period [expr {$::chain_slots_per_strap - 2}]
  set total [expr {$count + 2 * (($count - 1) / $pins_per_period)}]
  set first [expr {0.012 + round(($die_width - ($total - 1) * $::chain_slot_pitch) / 2 / 0.048) * 0.048}]
  set slots {}
  for {set slot 0} {[llength $slots] < $count} {incr slot} {
    if {$slot % $::chain_slots_per_strap < $pins_per_period} {
      lappend slots [expr {$first + $slot * $::chain_slot_pitch}]
    }
  }
  return $slots
}

# Offset of the first VDD strap on M5 from the core's west edge; pdngen measures it to the strap's center
proc m5_strap_offset {} {
  set pins_per_period [expr {$::chain_slots_per_strap - 2}]
  set vdd_center [expr {[lindex [chain_slots] 0] + $pins_per_period * $::chain_slot_pitch}]
  lassign [core_box] core_lx
  set offset [expr {$vdd_center - $core_lx}]
  set offset [expr {$offset - floor($offset / $::m5_strap_pitch) * $::m5_strap_pitch}]
  return [format %.3f $offset]
}

# Supply straps on M6, which west pins on M6 avoid
set ::m6_strap_width 0.288
set ::m6_strap_spacing 0.096
set ::m6_strap_pitch 5.4
set ::m6_strap_offset 0.513
