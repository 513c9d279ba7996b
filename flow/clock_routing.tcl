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

# Mark the nets as clock nets. They get the rule only for detailed routing,
# at the end of flow/antenna_repair.tcl. With the rule in its model the
# global router swung around a few overflows at the banks' edges, dropped
# the rule of the nets there (GRT-0273) and ran its extra iterations again,
# which ended with overflow or a heap underflow on a clock net (GRT-0183,
# runs/clock_antennas.rst). Its incremental routes stop the same way.
foreach net $upper_clock_nets {
  $net setSigType CLOCK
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
