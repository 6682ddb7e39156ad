# rdoq functional mode

# Clocks
create_clock -name clk -period 841.75 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan
# Hold scan_en low because the scan muxes and clock-gate test inputs are idle in functional mode. The flow leaves
# it free (rdoq_scan_en_free) so that placement and hold repair also see the shift paths.
if {![info exists ::rdoq_scan_en_free] || !$::rdoq_scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port groups
set md_inputs [get_ports {md_emit md_drop md_sel[*]}]
set md_outputs [get_ports {md_valid md_abort md_job[*] md_cost[*] md_rate[*] md_dist[*] md_credit}]
set chain_inputs [get_ports {job_s_valid job_s_tag[*] job_s_data[*] lvl_n_valid lvl_n_tag[*] lvl_n_data[*]}]
set chain_outputs [get_ports {job_n_valid job_n_tag[*] job_n_data[*] lvl_s_valid lvl_s_tag[*] lvl_s_data[*]}]
set csr_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set scan_clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk reg_clk rst_n reg_rst_n inst_id[*] scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $md_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $chain_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $csr_inputs
set_load 10 $md_outputs
set_load 4 $chain_outputs
set_load 10 $csr_outputs
set_load 10 [get_ports {scan_out[*]}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the SRAMs by 10% because they have a typical view only: their delays 10% faster for hold and
# slower for setup, and their setup and hold checks (late and early check factors) 10% longer
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

# clk: mode-decision interface, west
set_input_delay {*}$clk_outside -max 547 $md_inputs
set_input_delay {*}$clk_outside -min 0 $md_inputs
set_output_delay {*}$clk_outside -max 547 $md_outputs
set_output_delay {*}$clk_outside -min 0 $md_outputs

# clk: chain buses, north and south
# Give the outside the rest of the cycle (841.75 - 295 = 521.75 ps) so that each path inside an instance is held to
# 295 ps and the seam between two abutted instances closes by construction.
set_input_delay {*}$clk_outside -max 521.75 $chain_inputs
set_input_delay {*}$clk_outside -min 0 $chain_inputs
set_output_delay {*}$clk_outside -max 521.75 $chain_outputs
set_output_delay {*}$clk_outside -min 0 $chain_outputs

# clk: instance id, static at the chip
set_input_delay {*}$clk_outside -max 547 [get_ports {inst_id[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {inst_id[*]}]

# clk: scan chains 0 to 6
set_input_delay {*}$clk_outside -max 420 $scan_clk_inputs
set_input_delay {*}$clk_outside -min 0 $scan_clk_inputs
set_output_delay {*}$clk_outside -max 420 $scan_clk_outputs
set_output_delay {*}$clk_outside -min 0 $scan_clk_outputs
if {[info exists ::rdoq_scan_en_free] && $::rdoq_scan_en_free} {
  set_input_delay {*}$clk_outside 0 [get_ports scan_en]
}

# reg_clk: register port, west
set_input_delay {*}$reg_clk_outside -max 1700 $csr_inputs
set_input_delay {*}$reg_clk_outside -min 0 $csr_inputs
set_output_delay {*}$reg_clk_outside -max 1700 $csr_outputs
set_output_delay {*}$reg_clk_outside -min 0 $csr_outputs

# reg_clk: scan chain 7
set_input_delay {*}$reg_clk_outside -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_clk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_clk_outside -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_clk_outside -min 0 [get_ports {scan_out[7]}]

# Crossings between clk and reg_clk
# The clocks are asynchronous and every crossing goes through a synchronizer or a handshake that holds the data
# for two destination cycles, so bound each crossing to one compute period and drop its hold check.
set_max_delay 841.75 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Bound the register-port crossings into clk like those out of it, for the same reason.
set_max_delay 841.75 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Resets
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$reg_clk_outside 0 [get_ports reg_rst_n]
# rst_n is asynchronous at the pin and feeds only its reset synchronizer. Bound the wire to the first stage to one
# compute period and drop hold, because the synchronizer resolves the release.
set_max_delay 841.75 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# Bound reg_rst_n into its synchronizer the same way.
set_max_delay 841.75 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
