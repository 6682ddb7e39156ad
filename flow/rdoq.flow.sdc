# rdoq flow constraints

# Leave scan_en free so that placement and hold repair also see the shift paths
set ::rdoq_scan_en_free 1
source $::env(RDOQ_ROOT)/constraints/rdoq.func.sdc
