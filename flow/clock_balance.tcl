# APB clock balance

# In shift mode the tester drives clk and pclk from one source, and the
# configuration crossings between the bridge and the register file are
# timed as paths of one clock. The pclk tree gets delay cells at its root
# until its mean arrival at the registers matches the core clock's mean
# arrival at the register file: clkdlybuf4s50_2 cells while the gap is over
# one such cell, then clkbuf_2 cells until it is under half of one. The
# first delay of each cell is a guess, later ones are measured.
set block [ord::get_db_block]
set tap [[$block findInst pclk_tap_0] findITerm A]
lassign [$tap getAvgXY] found x y
set register_file {}
foreach pin [get_pins -of_objects [all_registers -clock clk -cells] -filter "is_clock"] {
  if {[string match u_regs/* [get_full_name $pin]]} {
    lappend register_file $pin
  }
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set stage 0
foreach {master step step_name} {clkdlybuf4s50_2 0.9 coarse clkbuf_2 0.15 fine} {
  set cell_master [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
  while {$stage < 16} {
    estimate_parasitics -placement
    set core_arrival [mean_arrival $register_file]
    set apb_arrival [mean_arrival [get_pins -of_objects [all_registers -clock pclk] -filter "is_clock"]]
    set gap [expr {$core_arrival - $apb_arrival}]
    puts [format "APB clock balance, %d delay cells: register file %.3f ns, pclk %.3f ns" $stage $core_arrival $apb_arrival]
    if {$gap < ($step_name eq "coarse" ? $step : $step / 2)} {
      break
    }

    # Put one more delay cell ahead of the tap
    set output [odb::dbNet_create $block pclk_delay_$stage]
    $output setSigType CLOCK
    set cell [odb::dbInst_create $block $cell_master pclk_delay_cell_$stage]
    $cell setLocation [expr {$x - ($stage + 1) * 4000}] [expr {$y - 2720}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect [$tap getNet]
    [$cell findITerm X] connect $output
    $tap disconnect
    $tap connect $output
    incr stage
    estimate_parasitics -placement
    set step [expr {[mean_arrival [get_pins -of_objects [all_registers -clock pclk] -filter "is_clock"]] - $apb_arrival}]
  }
}
