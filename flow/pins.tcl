# rdoq pin placement

source $::env(RDOQ_ROOT)/flow/setup.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [dbu_to_um [$die xMax]]
set die_height [dbu_to_um [$die yMax]]

# Sort key of a port: field order, then bit index
proc port_key {name fields} {
  regexp {^[a-z]+_[a-z]_([a-z]+)(?:\[(\d+)\])?$} $name -> field bit
  if {$bit eq ""} { set bit 0 }
  return [expr {[lsearch $fields $field] * 1000 + $bit}]
}

# Collect the ports of one side of a chained bus, ordered valid, tag, data
proc chained_ports {prefix} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "${prefix}_*" [$bterm getName]]} { lappend names [$bterm getName] }
  }
  set keyed {}
  foreach name $names { lappend keyed [list [port_key $name {valid tag data}] $name] }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

# Pair every chained bit with its twin on the other edge
set pairs {}
foreach {south north} {job_s job_n lvl_s lvl_n} {
  set south_ports [chained_ports $south]
  set north_ports [chained_ports $north]
  if {[llength $south_ports] != [llength $north_ports] || [llength $south_ports] == 0} {
    utl::error FLW 911 "$south has [llength $south_ports] ports and $north [llength $north_ports]"
  }
  foreach south_name $south_ports north_name $north_ports {
    if {[string range $south_name 5 end] ne [string range $north_name 5 end]} {
      utl::error FLW 912 "$south_name has no twin, $north_name is next"
    }
    lappend pairs [list $south_name $north_name]
  }
}

# Place each pair on M5 at one x, four tracks apart, centered on the chain band
set chain_pin_size {0.024 0.384}
foreach pair $pairs x [chain_slots] {
  lassign $pair south_name north_name
  place_pin -pin_name $south_name -layer M5 -location [list $x 0] -pin_size $chain_pin_size -force_to_die_boundary
  place_pin -pin_name $north_name -layer M5 -location [list $x $die_height] -pin_size $chain_pin_size \
    -force_to_die_boundary
}
puts [format "pins: %d chained pairs on M5 from x %.3f to %.3f um" [llength $pairs] [lindex [chain_slots] 0] $x]

# West pins, north of clk then south of it, each list starting next to clk
set north_groups {
  {^rst_n$} {^inst_id} {^md_emit$} {^md_drop$} {^md_sel} {^md_valid$} {^md_abort$} {^md_credit$} {^md_job} {^md_cost}
  gap
  {^reg_rst_n$} {^reg_clk$} {^csr_req$} {^csr_write$} {^csr_addr} {^csr_wdata} {^csr_ack$} {^csr_rdata}
}
set south_groups {
  {^md_rate} {^md_dist}
  gap
  {^scan_en$} {^scan_in} {^scan_out}
}

proc ports_matching {pattern} {
  set keyed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![regexp $pattern $name]} continue
    set bit 0
    regexp {\[(\d+)\]$} $name -> bit
    lappend keyed [list $bit $name]
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

set west_pitch 0.384
set group_gap 3.0
set west_pin_size {M4 {0.384 0.024} M6 {0.384 0.032}}
set layers {M4 M6}
set track_offset {M4 0.012 M6 0.016}
set track_pitch {M4 0.048 M6 0.064}
set ::west_placed {}

# Place a west pin on the nearest track of its layer, on M4 where an M6 strap would block it
proc place_west_pin {name y layer} {
  upvar track_offset offset track_pitch pitch west_pin_size size
  lassign [core_box] core_lx core_ly
  set phase [expr {$y - $core_ly - $::m6_strap_offset}]
  set phase [expr {$phase - floor($phase / $::m6_strap_pitch) * $::m6_strap_pitch}]
  if {$layer eq "M6" && $phase > $::m6_strap_pitch - 0.1} { set layer M4 }
  if {$layer eq "M6" && $phase < 2 * $::m6_strap_width + $::m6_strap_spacing + 0.1} { set layer M4 }
  set grid [dict get $pitch $layer]
  set y [expr {[dict get $offset $layer] + round(($y - [dict get $offset $layer]) / $grid) * $grid}]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size [dict get $size $layer] \
    -force_to_die_boundary
  lappend ::west_placed $name
}

set middle_y [expr {$die_height / 2}]
place_west_pin clk $middle_y M4
foreach {groups direction} [list $north_groups 1 $south_groups -1] {
  set y $middle_y
  set count 0
  foreach group $groups {
    if {$group eq "gap"} {
      set y [expr {$y + $direction * $group_gap}]
      continue
    }
    foreach name [ports_matching $group] {
      set y [expr {$y + $direction * $west_pitch}]
      place_west_pin $name $y [lindex $layers [expr {$count % 2}]]
      incr count
    }
  }
  puts [format "pins: %d west pins %s of clk, out to y %.3f um" $count [expr {$direction > 0 ? "north" : "south"}] $y]
}

# Check that every port is placed
set chained [concat {*}$pairs]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name ni $chained && $name ni $::west_placed} {
    utl::error FLW 913 "port $name belongs to no pin group"
  }
}
