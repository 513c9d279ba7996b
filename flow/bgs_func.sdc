# Gelnhausen-BGS functional mode

# Clocks
create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.4 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# Hold scan shift off and the reset synchronizers in use, as in operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own delays carry 10% either way
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Slew limit
# The SRAM's address and mask pins carry a 0.04 ns limit that no cell meets.
# They are held to this limit instead, which is also the design's.
set_max_transition 1.0 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Readout interface
set event_inputs [get_ports {ev_valid[*] ev_pixel[*] ev_bin[*] ev_gate[*] ev_row_end ev_row[*]}]
set_input_delay {*}$core_clock -max 5.3 $event_inputs
set_input_delay {*}$core_clock -min 0.0 $event_inputs
set_output_delay {*}$core_clock -max 5.3 [get_ports ev_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports ev_ready]

# Peak detector interface
set hist_outputs [get_ports {hist_valid hist_data[*] hist_row[*] hist_last}]
set_input_delay {*}$core_clock -max 6.0 [get_ports hist_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports hist_ready]
set_output_delay {*}$core_clock -max 6.0 $hist_outputs
set_output_delay {*}$core_clock -min 0.0 $hist_outputs

# Configuration interface
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 20.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 20.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Resets
# rst_n and presetn assert asynchronously and are released through reset
# synchronizers, whose stages time the release. The assertion must reach every
# register within a core clock period, far inside the specification's shortest
# reset (80 ns). Removal is left unchecked since the synchronizer owns it.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Clock domain crossings
# clk and pclk are asynchronous. The APB handshake crosses through two-flop
# synchronizers, and the held request and the response register are stable
# while the handshake qualifies them. Each crossing is bounded to a core clock
# period so that the data settles before its qualifier is seen, and hold is
# not checked across the asynchronous clocks.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Scan ports
# In this mode scan_in reaches only the deselected scan inputs, and scan_out
# follows the last flop of its chain. They keep the event interface's budget
# so that a tester or the chip top can sample scan_out at speed.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_clock -max 5.3 $scan_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_inputs
set_output_delay {*}$core_clock -max 5.3 $scan_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_outputs
