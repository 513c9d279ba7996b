# APB clock balance

# In shift mode the tester drives clk and pclk from one source, so the pclk
# tree gets delay cells at its root until its mean arrival at the registers
# lies within half a cell's delay of the core clock's, at the slow corner.
# The configuration crossings are then short paths of a few cells in shift
# mode, and need no hold buffers.
set block [ord::get_db_block]
set tap [[$block findInst pclk_tap_0] findITerm A]
set delay_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_2]
lassign [$tap getAvgXY] found x y
for {set stage 0} {$stage <= 12} {incr stage} {
  estimate_parasitics -placement
  set core_arrival [mean_clock_arrival clk slow]
  set apb_arrival [mean_clock_arrival pclk slow]
  puts [format "APB clock balance, %d delay cells: clk %.3f ns, pclk %.3f ns" $stage $core_arrival $apb_arrival]
  if {$stage > 0} {
    set step [expr {$apb_arrival - $last_arrival}]
    if {$apb_arrival + $step / 2 >= $core_arrival} {
      break
    }
  }
  if {$stage == 12} {
    error "pclk is still [expr {$core_arrival - $apb_arrival}] ns ahead of clk after 12 delay cells"
  }
  set last_arrival $apb_arrival

  # Put one more delay cell ahead of the tap
  set input [$tap getNet]
  set output [odb::dbNet_create $block pclk_delay_$stage]
  $output setSigType CLOCK
  set cell [odb::dbInst_create $block $delay_cell pclk_delay_cell_$stage]
  $cell setLocation [expr {$x - ($stage + 1) * [$delay_cell getWidth]}] [expr {$y - [$delay_cell getHeight]}]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $output
  $tap disconnect
  $tap connect $output
}
