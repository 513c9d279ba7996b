# Clock routing rules

# Find the nets from the clock ports to the last buffer level
source flow/clock_nets.tcl
set block [ord::get_db_block]
set upper_clock_nets [clock_upper_nets mixed_nets]
puts "Clock routing: [llength $upper_clock_nets] nets from the clock ports to the last buffer level"

# Double the spacing on met3 and met4. The value is twice the spacing beside
# wide metal (0.4 um), because the rule counts from the spacing that the
# neighbour's width requires, and the macros' obstructions are wide.
set clock_rule [$block findNonDefaultRule clock_double_spacing]
if {$clock_rule eq "NULL"} {
  create_ndr -name clock_double_spacing -spacing {met3 0.8 met4 0.8}
  set clock_rule [$block findNonDefaultRule clock_double_spacing]
}

# Assign the rule and mark the nets as clock nets. Note that the global
# router drops the rule from its own model of a net that still crosses an
# overflowed routing cell after its extra iterations (GRT-0273) and runs them
# again. The overflow at the banks' edges never clears, so each such net
# costs a round, but the net keeps the rule for detailed routing.
foreach net $upper_clock_nets {
  $net setSigType CLOCK
  $net setNonDefaultRule $clock_rule
}

# Route clock nets on met3 and met4. The global router applies this range to
# every clock net without a register clock pin among its loads, which is
# exactly the set above when no net feeds both a buffer and a register.
set_routing_layers -clock met3-met4

# Name the nets that feed both a buffer and a register. The router takes
# them for leaf nets and routes them on the signal layers.
if {[llength $mixed_nets]} {
  utl::warn FLW 1 "Clock routing: [llength $mixed_nets] nets feed both a clock buffer and other loads\
    and get the signal layers: [join $mixed_nets {, }]"
}
