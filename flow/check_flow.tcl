# rdoq constraint, placement and grid checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RDOQ_ODB)
set mode $::env(RDOQ_MODE)
puts "check: $mode constraints on $::env(RDOQ_ODB)"

# Read the mode's constraints
switch $mode {
  flow { read_sdc $::env(RDOQ_ROOT)/flow/rdoq.flow.sdc }
  func { read_sdc $::env(RDOQ_ROOT)/constraints/rdoq.func.sdc }
  shift { read_sdc $::env(RDOQ_ROOT)/constraints/rdoq.shift.sdc }
}
# Free scan_en for the shift check, because OpenSTA passes no clock edge through a clock gate whose SE is held
# at 1 and would leave the gated registers unclocked
if {$mode eq "shift"} {
  puts "check: scan_en freed, clock gates open"
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock [get_clocks clk] [get_ports scan_en]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report what the timer cannot check
puts "check: check_setup"
check_setup -verbose
puts "check: unconstrained endpoints"
report_checks -unconstrained -path_delay max -group_path_count 5 -format end
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Check the layout once
if {$mode eq "flow"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  puts "check: [llength $macros] macros"
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} { puts "CHECK FAIL: macro [$inst getName] is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
        [$box yMax] > [$core yMax]} {
      puts "CHECK FAIL: macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "CHECK FAIL: macro [$inst getName] overlaps [$other getName]"
      }
    }
  }

  # Legalize a copy of a global placement, because the grid check sees only cells on rows
  if {![info exists ::env(RDOQ_LEGAL)] || !$::env(RDOQ_LEGAL)} {
    puts "check: legalizing in this session only"
    detailed_placement
  }
  puts "check: check_placement"
  check_placement -verbose

  foreach net {VDD VSS} {
    puts "check: check_power_grid $net"
    check_power_grid -net $net
  }
  write_def $::env(RDOQ_DEF)
  puts "check: wrote $::env(RDOQ_DEF)"
}
puts "check: $mode done"
