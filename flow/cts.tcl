# rdoq after the clock tree

# Time the ports from the built tree: the SDC measures the mean arrival once clock_tree_built is set
set ::clock_tree_built 1
read_sdc $::env(RDOQ_ROOT)/flow/rdoq.flow.sdc
repair_timing_helper
detailed_placement
