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
# and r23's trunk routed at the rule gave 307.7 ps of insertion. Each estimate from global routing is therefore
# followed by the trunk's placement estimate, read as SPEF over it, except the first: that one feeds only the slew
# and capacitance repair, which leaves clock nets alone, and with the trunk annotated it took 2,517 s in run r27
# against 192 s in run r26.
estimate_parasitics -placement -spef_file $::env(RESULTS_DIR)/5_1_grt_place.spef
foreach corner $::env(CORNERS) {
  exec python3 $::env(RDOQ_ROOT)/flow/spef_nets.py $::env(RESULTS_DIR)/5_1_grt_place_$corner.spef \
    $::env(RESULTS_DIR)/5_1_grt_trunk_$corner.spef --pattern {clk_pin|clk_root_[0-9]+|clk_level[0-9]+_[0-9]+}
  file delete $::env(RESULTS_DIR)/5_1_grt_place_$corner.spef
}
set ::rdoq_grt_estimates 0
if {[info commands rdoq_stock_estimate_parasitics] eq ""} {
  rename estimate_parasitics rdoq_stock_estimate_parasitics
  proc estimate_parasitics {args} {
    rdoq_stock_estimate_parasitics {*}$args
    if {"-global_routing" in $args && [incr ::rdoq_grt_estimates] == 1} {
      puts "grt_repair: first global-route estimate, for the slew repair: trunk left on its global routes"
    } elseif {"-global_routing" in $args} {
      foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_1_grt_trunk_$corner.spef
      }
      puts "grt_repair: trunk nets annotated from their placement estimate"
    }
  }
}
