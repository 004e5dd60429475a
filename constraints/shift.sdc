# CLOCKS
# The tester drives both clocks in phase at 200 MHz during shift.
create_clock -name clk -period 5000 -waveform {0 2500} [get_ports clk]
create_clock -name lite_clk -period 5000 -waveform {0 2500} [get_ports lite_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# MODE
# scan_en is not held here. The tester raises it to shift (every flop takes
# its scan input, every clock gate is open through its test enable and the
# SRAM chip enables are held low) and lowers it for the capture cycle, so
# both the scan input paths and the functional paths are timed, and so is
# scan_en itself at every scan-flop SE pin and clock-gate TE pin.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {acc_tvalid acc_tdata[*] acc_tlast}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set lite_clock [at_mean_arrival lite_clk]

# scan ports
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 1000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 1000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$lite_clock -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$lite_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$lite_clock -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$lite_clock -min 0 [get_ports {scan_out[15]}]

# scan enable
# The tester drives scan_en from the same channels and edge as the scan
# inputs: it changes no earlier than the clock edge and settles within
# 1,000 ps of it, against the mean clock arrival at the registers. Both
# clocks run in phase, so the clk flops' mean stands for the edge; paths to
# the lite_clk flops and clock gates are timed from it as paths between the
# two clocks.
set_input_delay {*}$core_clock -max 1000 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# functional ports
# They keep their functional budgets, so that every path into and out of
# the block stays timed while the chains shift.
set stream_inputs [get_ports {edge_tvalid edge_tdata[*] edge_tlast load_tvalid load_tdata[*] load_tdest load_tuser[*] load_tlast}]
set stream_outputs [get_ports {edge_tready load_tready}]
set_input_delay {*}$core_clock -max 360 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 360 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

set_input_delay {*}$core_clock -max 440 [get_ports acc_tready]
set_input_delay {*}$core_clock -min 0 [get_ports acc_tready]
set_output_delay {*}$core_clock -max 440 [get_ports {acc_tvalid acc_tdata[*] acc_tlast}]
set_output_delay {*}$core_clock -min 0 [get_ports {acc_tvalid acc_tdata[*] acc_tlast}]

set csr_inputs [get_ports {csr_awvalid csr_awaddr[*] csr_wvalid csr_wdata[*] csr_wstrb[*] csr_bready csr_arvalid csr_araddr[*] csr_rready}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bvalid csr_bresp[*] csr_arready csr_rvalid csr_rdata[*] csr_rresp[*]}]
set_input_delay {*}$lite_clock -max 800 $csr_inputs
set_input_delay {*}$lite_clock -min 0 $csr_inputs
set_output_delay {*}$lite_clock -max 800 $csr_outputs
set_output_delay {*}$lite_clock -min 0 $csr_outputs

set_input_delay {*}$core_clock -max 444 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$lite_clock -max 889 [get_ports lite_rst_n]
set_input_delay {*}$lite_clock -min 0 [get_ports lite_rst_n]
