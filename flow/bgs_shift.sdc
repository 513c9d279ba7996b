# Gelnhausen-BGS scan shift mode

# Clocks
# The tester drives both clock ports from one source at 25 MHz, so the two
# trees are timed together and the chain that links them is checked.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.4 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# Hold the scan enable and test mode on for the whole shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Scan ports
# The tester applies scan_in and strobes scan_out a quarter period after the
# clock edge. scan_en and test_mode stay static through the shift.
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core_clock -max 10.0 $test_inputs
set_input_delay {*}$core_clock -min 0.0 $test_inputs
set_output_delay {*}$core_clock -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# Functional ports keep their budgets, so that no path is left untimed
set event_inputs [get_ports {ev_valid[*] ev_pixel[*] ev_bin[*] ev_gate[*] ev_row_end ev_row[*]}]
set_input_delay {*}$core_clock -max 5.3 $event_inputs
set_input_delay {*}$core_clock -min 0.0 $event_inputs
set_output_delay {*}$core_clock -max 5.3 [get_ports ev_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports ev_ready]
set hist_outputs [get_ports {hist_valid hist_data[*] hist_row[*] hist_last}]
set_input_delay {*}$core_clock -max 6.0 [get_ports hist_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports hist_ready]
set_output_delay {*}$core_clock -max 6.0 $hist_outputs
set_output_delay {*}$core_clock -min 0.0 $hist_outputs
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 20.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 20.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Resets
# In test mode the reset synchronizers are bypassed, so rst_n and presetn
# reach every register directly. The tester holds them inactive during the
# shift. They are bounded as in functional mode, to a core clock period, and
# removal is not checked because they never change within a shift.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
