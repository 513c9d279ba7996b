# Bank input buffers after the main route

# Buffer each bank input still over the antenna ratio after the flow's
# repair rounds, and route the changed nets again
source flow/bank_input_eco.tcl
if {[bank_input_buffers $::env(REPORTS_DIR)/drt_antennas_before_eco.log]} {
  detailed_route {*}$::all_args
  set left [bank_inputs_over $::env(REPORTS_DIR)/drt_antennas_after_eco.log]
  puts "Bank input buffers: [llength $left] bank inputs over the antenna ratio after the buffers"
}
