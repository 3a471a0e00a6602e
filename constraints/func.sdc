# Times in ps and capacitances in fF, the units of the ASAP7 Liberty.

source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# HOME AGENT
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 450 [get_ports {ha_req_valid ha_req_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {ha_req_valid ha_req_data[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports {ha_rsp_* ha_fill_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {ha_rsp_* ha_fill_*}]

# MEMORY CONTROLLER
set mc_inputs [get_ports {mc_req_ready mc_rdata_valid mc_rdata[*] mc_wdata_ready}]
set mc_outputs [get_ports {mc_req_valid mc_req_write mc_req_addr[*] mc_rdata_ready mc_wdata_valid mc_wdata[*]}]
set_input_delay {*}$core_outside -max 610 $mc_inputs
set_input_delay {*}$core_outside -min 0 $mc_inputs
set_output_delay {*}$core_outside -max 610 $mc_outputs
set_output_delay {*}$core_outside -min 0 $mc_outputs

# MESH LINKS
set_input_delay {*}$core_outside -max 555 [get_ports {mesh_we_in[*] mesh_ew_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {mesh_we_in[*] mesh_ew_in[*]}]
set_output_delay {*}$core_outside -max 555 [get_ports {mesh_we_out[*] mesh_ew_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {mesh_we_out[*] mesh_ew_out[*]}]

# REGISTER RING
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# SCAN
# Chain 15 holds the ring_clk flops and the other chains the core_clk flops. The enable's input
# delays against both clocks are given so that the port is constrained, but no mode times its
# paths: set_case_analysis holds scan_en at 0 here and at 1 in the shift constraints, and the
# flow's constraints declare its paths false. Each mode takes the enable as a constant (0 in
# function, as the interface specification's section Scan requires, and 1 in shift).
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 556 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$core_outside -max 556 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 556 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# The tester holds scan_en low through functional operation (the interface specification,
# section Scan), so every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# RESETS
# Both reset pins are asynchronous and feed only a two-flop synchroniser in their own domain.
# Each is given its domain's clock so that check_setup sees it constrained, and the wire to the
# first stage is bounded to one period of that domain. Hold is not checked because the
# synchroniser absorbs any arrival time.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# RING CROSSINGS
# Every signal between the ring node's two halves passes a ds_sync of its receiving domain
# (u_ring/u_from_core on ring_clk, u_ring/u_core/u_from_ring on core_clk), and the data is
# taken only after its request has been seen in two cycles. Each crossing into a first stage is
# bounded to one core period so that the data settles before its request, and hold is not
# checked across it.
set ring_to_core [get_pins u_ring/u_core/u_from_ring/*/D]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core
set core_to_ring [get_pins u_ring/u_from_core/*/D]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_ring
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring
