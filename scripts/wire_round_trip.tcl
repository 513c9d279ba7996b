# Wire round trip

# Save every routed net's wire as the clock pre-route does, rebuild it and
# compare the stored codes and data. BGS_PLANT=move shifts the first patch
# found by one unit before the rebuild, and BGS_PLANT=drop leaves it out, so
# that the comparison can be seen to fail (FLW-36).
read_db $::env(BGS_ODB)
source flow/clock_preroute.tcl
set plant [expr {[info exists ::env(BGS_PLANT)] ? $::env(BGS_PLANT) : "none"}]
if {$plant ni {none move drop}} {
  utl::error FLW 38 "Wire round trip: BGS_PLANT must be none, move or drop, not $plant"
}

# Rebuild each wire and compare
set nets 0
set patches 0
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set codes [clock_preroute_save $wire]
  set stored [clock_preroute_stored $wire]
  set rects [lsearch -all -index 0 $codes rect]
  if {$plant ne "none" && [llength $rects]} {
    set index [lindex $rects 0]
    puts "Wire round trip: planted fault ($plant) in the patch [lindex $codes $index] of [$net getName]"
    if {$plant eq "move"} {
      lset codes $index 1 [expr {[lindex $codes $index 1] + 1}]
    } else {
      set codes [lreplace $codes $index $index]
    }
    set plant none
  }
  odb::dbWire_destroy $wire
  clock_preroute_rebuild $net $codes $stored
  incr nets
  incr patches [llength $rects]
  if {$nets % 10000 == 0} {
    puts "Wire round trip: $nets nets rebuilt"
  }
}
puts "Wire round trip: $nets nets with $patches patches rebuilt, every wire the same"
