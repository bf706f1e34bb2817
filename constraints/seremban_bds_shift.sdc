# clocks
# both clocks shift at the tester's 100 MHz
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
# scan_en is held high, so the scan muxes pass the chains and every clock gate stays open
set_case_analysis 1 [get_ports scan_en]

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

set port_budget [expr {0.5 * $shift_period}]

# ports on clk: demapper, row bus, decoder results, chains 0 to 15 and the enable
set clk_inputs [get_ports {dm_valid dm_data[*] rb_ready[*] res0_valid res0_data[*] res1_valid res1_data[*] scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set clk_outputs [get_ports {dm_ready rb_data[*] rb_tag[*] rb_valid[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $port_budget $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max $port_budget $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# ports on reg_clk: register port and chain 16
set reg_clk_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[16]}]
set reg_clk_outputs [get_ports {reg_ack reg_rdata[*] scan_out[16]}]
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max $port_budget $reg_clk_inputs
set_input_delay {*}$outside -min 0 $reg_clk_inputs
set_output_delay {*}$outside -max $port_budget $reg_clk_outputs
set_output_delay {*}$outside -min 0 $reg_clk_outputs

# resets
# both resets clear their two-flop synchronizers at once and release on a clock edge, so
# the pins have no clock; one functional clk period bounds the wire to the clear pins
set_max_delay 1017.2 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# removal is checked against the synchronized release, not against the pin
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# crossings between clk and reg_clk
# no chain crosses between the clocks, and the functional crossings are the register port's
# handshake through two-flop synchronizers; one functional clk period bounds their skew
set_max_delay 1017.2 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1017.2 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# the clocks stay asynchronous in shift, so hold between them has no meaning
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
