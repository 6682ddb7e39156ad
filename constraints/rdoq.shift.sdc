# rdoq scan shift mode

# Clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan
# Hold scan_en high because every scan flop takes SI and every clock gate is open while shifting.
set_case_analysis 1 [get_ports scan_en]

# Port groups
set functional_inputs [get_ports {md_emit md_drop md_sel[*] inst_id[*] job_s_valid job_s_tag[*] job_s_data[*]
  lvl_n_valid lvl_n_tag[*] lvl_n_data[*]}]
set functional_outputs [get_ports {md_valid md_abort md_job[*] md_cost[*] md_rate[*] md_dist[*] md_credit
  job_n_valid job_n_tag[*] job_n_data[*] lvl_s_valid lvl_s_tag[*] lvl_s_data[*]}]
set csr_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set scan_clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk reg_clk rst_n reg_rst_n scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {md_emit md_drop md_sel[*] inst_id[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {job_s_valid job_s_tag[*] job_s_data[*]
  lvl_n_valid lvl_n_tag[*] lvl_n_data[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $csr_inputs
set_load 10 [get_ports {md_valid md_abort md_job[*] md_cost[*] md_rate[*] md_dist[*] md_credit}]
set_load 4 [get_ports {job_n_valid job_n_tag[*] job_n_data[*] lvl_s_valid lvl_s_tag[*] lvl_s_data[*]}]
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

# Port delays, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

# clk: scan chains 0 to 6
set_input_delay {*}$clk_outside -max 2000 $scan_clk_inputs
set_input_delay {*}$clk_outside -min 0 $scan_clk_inputs
set_output_delay {*}$clk_outside -max 2000 $scan_clk_outputs
set_output_delay {*}$clk_outside -min 0 $scan_clk_outputs

# clk: functional ports, held by the tester while shifting
set_input_delay {*}$clk_outside -max 2000 $functional_inputs
set_input_delay {*}$clk_outside -min 0 $functional_inputs
set_output_delay {*}$clk_outside -max 2000 $functional_outputs
set_output_delay {*}$clk_outside -min 0 $functional_outputs

# reg_clk: scan chain 7
set_input_delay {*}$reg_clk_outside -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_clk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_clk_outside -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_clk_outside -min 0 [get_ports {scan_out[7]}]

# reg_clk: register port, held by the tester while shifting
set_input_delay {*}$reg_clk_outside -max 2000 $csr_inputs
set_input_delay {*}$reg_clk_outside -min 0 $csr_inputs
set_output_delay {*}$reg_clk_outside -max 2000 $csr_outputs
set_output_delay {*}$reg_clk_outside -min 0 $csr_outputs

# Crossings between clk and reg_clk
# The tester runs the two clocks from separate sources and no chain crosses between them, so the functional
# crossings stay bounded as in functional mode, to one shift period, without a hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Bound the crossings into clk the same way.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Resets
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$reg_clk_outside 0 [get_ports reg_rst_n]
# rst_n is asynchronous at the pin and feeds only its reset synchronizer, so bound it to one shift period
# without a hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# Bound reg_rst_n into its synchronizer the same way.
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
