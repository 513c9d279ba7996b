# Timing ECO on the routed database

# One mode a session: the functional mode repairs setup and hold, the shift
# mode repairs hold, each with parasitics extracted at both corners.
set mode $::env(BGS_ECO_MODE)
set work $::env(BGS_ECO_WORK)
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
file mkdir $work
puts "Timing ECO in $mode mode on $::env(BGS_ECO_IN)"

# Read both corners and the routed database
define_corners slow fast
read_liberty -corner slow $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner slow $::env(BGS_MACRO_LIB)
read_liberty -corner fast $::env(BGS_MACRO_LIB)
read_db $::env(BGS_ECO_IN)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Extract each corner with the kit's rules, maximum RC at ss and minimum at ff
proc eco_extract {work rules} {
  foreach {corner extreme} {slow max fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules.$extreme.calibre
    write_spef $work/eco_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $work/eco_$corner.spef
  }
}
eco_extract $work $rules

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc flow/bgs_$mode.sdc

proc eco_report {label} {
  puts "$label, worst of both corners:"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}
eco_report "Before the ECO"
set setup_miss [expr {[sta::worst_slack_cmd max] < 0}]
set hold_miss [expr {[sta::worst_slack_cmd min] < 0}]
if {!$hold_miss && !($mode eq "func" && $setup_miss)} {
  puts "Timing ECO: nothing to repair in $mode mode"
  write_db $::env(BGS_ECO_OUT)
  exit
}

# Remember every instance's place, so that the nets of moved and new cells
# can be rerouted
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Repair on the routed wires' parasitics, then legalize with the padding.
# Fill leaves first, so that the new and resized cells find room.
remove_fillers
global_route -start_incremental
if {$mode eq "func"} {
  repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -verbose
} else {
  repair_timing -hold -hold_margin 0.05 -verbose
}
# Hold the cells that were there before, so that only new cells move
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
source flow/padding.tcl
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Check legality without the padding, which the project's rule check
# judges on the finished layout
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters [get_property [get_lib_cells *] name] -left 0 -right 0
check_placement -verbose

# Reroute the nets of every new, moved or resized cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "Timing ECO: [dict size $touched] nets to route again"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 20 -verbose 1 -output_drc $work/eco_$mode.drc

# Fill and connect the supplies again
filler_placement $::env(BGS_FILL_CELLS)
global_connect
check_placement

# Judge the result on fresh parasitics
eco_extract $work $rules
eco_report "After the ECO"
write_db $::env(BGS_ECO_OUT)
