# Clock wires after the main route

# Give the frozen clock nets their pre-routed wires back. This runs after the
# session's only detailed route, which would otherwise clear them.
source flow/clock_preroute.tcl
clock_preroute_release

# Clear the guides of every net with the clock rule, so that the antenna
# step can freeze them again. A net that the pre-route left to the main
# route still has its guides here.
set clock_rule [[ord::get_db_block] findNonDefaultRule clock_double_spacing]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq $clock_rule && [llength [$net getGuides]]} {
    $net clearGuides
    puts "Clock pre-route: guides of [$net getName] cleared"
  }
}
