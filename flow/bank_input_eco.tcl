# Bank input buffers after routing

# The banks' view gives each input 0.06 um2 of gate area, so a met3 or met4
# run of more than about 14 um into one breaks the antenna ratio, and no
# number of diodes covers more than about 410 um. Each bank input that is
# still over the ratio after the repair rounds gets a buffer beside its pin,
# and the changed nets are routed globally again.

# Find the bank inputs over the ratio
proc bank_inputs_over {report} {
  set block [ord::get_db_block]
  check_antennas -report_file $report
  set pins {}
  set pin ""
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $pins} {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
        lappend pins $pin
      }
    }
  }
  close $file
  return $pins
}

# Buffer the bank inputs over the ratio, legalize the buffers alone and
# route the changed nets globally, and return the count of buffers
proc bank_input_buffers {report} {
  set block [ord::get_db_block]
  set pins [bank_inputs_over $report]
  puts "Bank input buffers: [llength $pins] bank inputs over the antenna ratio"
  if {[llength $pins] == 0} {
    return 0
  }
  set rules [rules_off]
  global_route -start_incremental

  # Put each buffer just outside the bank's edge at the pin
  set buffers {}
  set changed {}
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set bank [[$iterm getInst] getBBox]
    if {$y - [$bank yMin] < [$bank yMax] - $y} {
      set y [expr {[$bank yMin] - 3000}]
    } else {
      set y [expr {[$bank yMax] + 3000}]
    }
    set index 0
    while {[$block findInst bank_input_buffer_$index] ne "NULL"} {
      incr index
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [list [get_pins [string map {\\ {}} $pin]]] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name bank_input_buffer_$index -net_name bank_input_$index
    set buffer NULL
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set buffer [$driver getInst]
      }
    }
    lappend buffers $buffer
    lappend changed $net
    puts "Bank input buffers: [$buffer getName] drives $pin, which was on [$net getName]"
  }

  # Legalize the buffers alone, and route the nets that lost a pin again
  clock_legalize $buffers
  check_placement -verbose
  foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  rules_on $rules
  puts "Bank input buffers: congestion mark cleared on the guides of [clear_congested_guides] nets"
  return [llength $buffers]
}
