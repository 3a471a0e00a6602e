# Times in ps and capacitances in fF, the units of the ASAP7 Liberty.

# Each port is timed against its clock's edge at the clock pin, with no uncertainty, derate or
# driving cell, as write_timing_model measures it. The block with its SPEF and the top around
# the Liberty model read this same file.

# CLOCKS
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# ENVIRONMENT
set_load 5 [all_outputs]
set_case_analysis 0 [get_ports scan_en]

# CORE CLOCK PORTS
set core_inputs [get_ports {core_rst_n ha_req_valid ha_req_data[*] mc_req_ready mc_rdata_valid mc_rdata[*] mc_wdata_ready mesh_we_in[*] mesh_ew_in[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {ha_rsp_* ha_fill_* mc_req_valid mc_req_write mc_req_addr[*] mc_rdata_ready mc_wdata_valid mc_wdata[*] mesh_we_out[*] mesh_ew_out[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay 0 -clock core_clk $core_inputs
set_output_delay 0 -clock core_clk $core_outputs

# RING CLOCK PORTS
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[15]}]
set_input_delay 0 -clock ring_clk $ring_inputs
set_output_delay 0 -clock ring_clk $ring_outputs

# RESETS
# Hold is not checked on the reset pins, as in func.sdc. Their setup is the plain check at the
# first synchroniser stage, with clock latency, because the model carries that and not the
# bound that func.sdc puts on the wire.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
