# rdoq detailed route of the repair's changed nets, the last session of the fix stage
# It reads the repaired block with the access points that flow/route_fix.tcl stored and the wires that
# flow/route_fix_wires.py kept, routes every net without wires from its global route in detail, and takes the pins'
# access points from the database rather than computing them again, so that each kept wire ends on one of them.
source $::env(SCRIPTS_DIR)/load.tcl

load_design 5_5_route_fix_pre.odb 5_5_route_fix.sdc
set block [ord::get_db_block]
if {[llength [$block getAccessPoints]] == 0} {
  error "route_fix_route: the database holds no access points"
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} { incr unrouted }
}
puts "route_fix_route: $unrouted nets without wires to route in detail"

set drc_report $::env(REPORTS_DIR)/5_5_route_fix_drc.rpt
file delete -force $drc_report
detailed_route -no_pin_access -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_fix.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
if {![design_is_routed]} {
  error "route_fix_route: nets are left unrouted"
}
# The stage fails on any violation that the detailed router leaves, and when its report is missing
if {![file exists $drc_report]} {
  error "route_fix_route: the detailed router wrote no violation report ($drc_report)"
}
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route_fix_route: $violations routing violations left"
if {$violations > 0} {
  error "route_fix_route: the detailed router left $violations violations ($drc_report)"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_route_fix_antennas.log

# Fill and supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_5_route_fix.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_route_fix.sdc
