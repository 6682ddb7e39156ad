# Worst paths by decision stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(REPORT_ODB)] 3_place.sdc
estimate_parasitics -placement

# Print the overall figures
report_worst_slack -max -digits 1
report_tns -digits 1

# Print the worst path into the registers of each loop stage
foreach stage {d1 d2 d3 d4} {
  set cells [get_cells -quiet "u_decision*_${stage}\[*" ]
  set cells [concat $cells [get_cells -quiet "u_decision*_${stage}\$*"]]
  if {![llength $cells]} {
    utl::error FLW 951 "report paths: no register of stage $stage"
  }
  set path [lindex [find_timing_paths -to $cells -path_delay max -group_path_count 1] 0]
  puts "stage $stage: slack [format %.1f [get_property $path slack]] ps from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}

# Count the failing endpoints of each unit
set counts [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set unit [lindex [split [get_full_name [get_property $path endpoint]] .] 0]
  regsub {\[.*} $unit {} unit
  dict incr counts $unit
}
dict for {unit count} $counts {
  puts "failing endpoints in $unit: $count"
}

# Count the SLVT share of the standard cells
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr total
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts "cells: $total standard cells, $slvt SLVT ([format %.1f [expr {100.0 * $slvt / $total}]]%)"
