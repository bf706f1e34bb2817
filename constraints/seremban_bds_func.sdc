# clocks
set clk_period 1017.2
create_clock -name clk -period $clk_period [get_ports clk]

set reg_clk_period 8138
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# scan_en is held low, so the scan muxes pass functional data and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM has a typical view only, so it carries twice the derate
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# demapper
set demapper_inputs [get_ports {dm_valid dm_data[*]}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 510 $demapper_inputs
set_input_delay {*}$outside -min 0 $demapper_inputs
set_output_delay {*}$outside -max 510 [get_ports dm_ready]
set_output_delay {*}$outside -min 0 [get_ports dm_ready]

# row bus
set row_outputs [get_ports {rb_data[*] rb_tag[*] rb_valid[*]}]
set_output_delay {*}$outside -max 410 $row_outputs
set_output_delay {*}$outside -min 0 $row_outputs
set_input_delay {*}$outside -max 410 [get_ports {rb_ready[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rb_ready[*]}]

# decoder results
set result_inputs [get_ports {res0_valid res0_data[*] res1_valid res1_data[*]}]
set_input_delay {*}$outside -max 460 $result_inputs
set_input_delay {*}$outside -min 0 $result_inputs

# scan, chains 0 to 15 and the enable
set scan_budget [expr {0.5 * $clk_period}]
set chain_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$outside -max $scan_budget $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max $scan_budget $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 4000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 4000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# scan, chain 16
set scan_budget [expr {0.5 * $reg_clk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[16]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[16]}]

# resets
# both resets clear their two-flop synchronizers at once and release on a clock edge, so
# the pins have no clock; one clk period bounds the wire to the synchronizer's clear pins
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# removal is checked against the synchronized release, not against the pin
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# crossings between clk and reg_clk
# the register port crosses by a four-phase handshake through two-flop synchronizers, with
# address, data and read data held while the request is up; one clk period bounds the skew
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# the handshake leaves no hold relation between the two asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
