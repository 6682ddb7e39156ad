# rdoq power grid

source $::env(RDOQ_ROOT)/flow/setup.tcl

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid, with the M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Lay the M5 straps on the chain pin grid so that every chained pin keeps a free M5 track
add_pdn_stripe -grid core -layer M5 -width $::m5_strap_width -spacing $::m5_strap_spacing \
  -pitch $::m5_strap_pitch -offset [m5_strap_offset]
add_pdn_stripe -grid core -layer M6 -width $::m6_strap_width -spacing $::m6_strap_spacing \
  -pitch $::m6_strap_pitch -offset $::m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 cuts 45 nm apart, which the default via array breaks
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Memories: the core's M5 straps cross their M4 supply pins
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} \
  -cells {fakeram7_64x256 fakeregfile_128x64}
add_pdn_connect -grid memories -layers {M4 M5}
