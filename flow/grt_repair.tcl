# rdoq before global routing

source $::env(RDOQ_ROOT)/flow/fastroute.tcl

# Hold long wires to the limit, then legalize the new buffers
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
check_placement -verbose

# Time the clock trunk from its placement estimate
# Detailed routing lays the trunk at its wide rule (flow/clock_trunk.tcl), which global routing does not see: at the
# default width its global routes put up to 60 ps of skew between root branches, and hold repair stalled on it in
# run r26. The tree stage's estimate at the fitted M6 and M7 values put the latest leaf at 301.1 ps at SS in r26,
# and r23's trunk routed at the rule gave 307.7 ps of insertion. Each estimate from global routing but the first is
# therefore written to SPEF, the trunk nets' blocks are replaced by their placement estimate (flow/spef_nets.py),
# and the whole file is read back. The timer's read_spef replaces every net's parasitics, so a file of the trunk
# alone left every other net without wire in runs r27 and r28 (setup 0.39 to 91.59 ps and hold 9.61 to -29.82 ps
# on the tree stage's database). Read back whole, the placement estimate gives the same slacks as before writing.
# The first estimate feeds only the slew and capacitance repair, which leaves clock nets alone.
estimate_parasitics -placement -spef_file $::env(RESULTS_DIR)/5_1_grt_place.spef
set ::rdoq_trunk_pattern {clk_pin|clk_root_[0-9]+|clk_level[0-9]+_[0-9]+}
foreach corner $::env(CORNERS) {
  exec python3 $::env(RDOQ_ROOT)/flow/spef_nets.py $::env(RESULTS_DIR)/5_1_grt_place_$corner.spef \
    $::env(RESULTS_DIR)/5_1_grt_trunk_$corner.spef --pattern $::rdoq_trunk_pattern
  file delete $::env(RESULTS_DIR)/5_1_grt_place_$corner.spef
}
set ::rdoq_grt_estimates 0
if {[info commands rdoq_stock_estimate_parasitics] eq ""} {
  rename estimate_parasitics rdoq_stock_estimate_parasitics
  proc estimate_parasitics {args} {
    if {"-global_routing" ni $args} {
      rdoq_stock_estimate_parasitics {*}$args
      return
    }
    if {[incr ::rdoq_grt_estimates] == 1} {
      rdoq_stock_estimate_parasitics {*}$args
      puts "grt_repair: first global-route estimate, for the slew repair: trunk left on its global routes"
      return
    }
    set spef $::env(RESULTS_DIR)/5_1_grt_route.spef
    rdoq_stock_estimate_parasitics {*}$args -spef_file $spef
    foreach corner $::env(CORNERS) {
      set route [file rootname $spef]_$corner.spef
      set merged [file rootname $spef]_merged_$corner.spef
      puts [exec python3 $::env(RDOQ_ROOT)/flow/spef_nets.py $::env(RESULTS_DIR)/5_1_grt_trunk_$corner.spef \
              $merged --pattern $::rdoq_trunk_pattern --into $route]
      read_spef -corner $corner $merged
      file delete $route $merged
    }
    puts "grt_repair: every net read from its global-route estimate, the trunk from its placement estimate"
  }
}
