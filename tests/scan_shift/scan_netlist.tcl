# Scan shift netlist and chain probes

set database $::env(SCAN_DATABASE)
set chain_file $::env(SCAN_CHAIN_FILE)
set build $::env(SCAN_BUILD)
read_db $database
set block [ord::get_db_block]
set problems 0

# Count a problem, printing only the first few
proc problem {message} {
  global problems
  incr problems
  if {$problems <= 10} {
    puts "scan_netlist: $message"
  }
}

# Follow a net back through buffers, inverters and clock gates to a flop or
# a port, counting the inversions on the way
proc trace_back {net} {
  set inversions 0
  for {set step 0} {$step < 1000} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        return [list [[lindex [$net getBTerms] 0] getName] $inversions]
      }
      return [list undriven $inversions]
    }
    if {[$driver findITerm SCD] ne "NULL"} {
      return [list [$driver getName] $inversions]
    }
    if {[string match *inv* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return [list [$driver getName] $inversions]
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return [list unconnected $inversions]
    }
  }
  return [list loop $inversions]
}

# Read the chain file
set chains [dict create]
set lockups {}
set handle [open $chain_file]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string match "chain\t*" $line] || $line eq ""} {
    continue
  }
  lassign [split $line "\t"] chain position name clock
  if {$clock eq "lockup"} {
    if {![dict exists $chains $chain]} {
      problem "lockup $name heads chain $chain, where no clock changes"
      continue
    }
    set previous [lindex [dict get $chains $chain] end]
    lappend lockups [list $chain [llength [dict get $chains $chain]] $name $previous]
    continue
  }
  set placed [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]
  if {$position != $placed} {
    problem "chain $chain has position $position out of order"
  }
  dict lappend chains $chain $name
}
close $handle
set chain_count [dict size $chains]
if {[dict keys $chains] ne [lsort -integer [dict keys $chains]] || [lindex [dict keys $chains] end] != $chain_count - 1} {
  problem "chains are not numbered 0 to [expr {$chain_count - 1}] in order"
}
puts "scan_netlist: $chain_file lists $chain_count chains and [llength $lockups] lockup latches"

# Compare the chain file with the scan flops of the database
set listed [dict create]
dict for {chain names} $chains {
  foreach name $names {
    dict set listed $name $chain
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  incr scan_flops
  if {![dict exists $listed [$inst getName]]} {
    problem "scan flop [$inst getName] is in no chain"
  }
}
dict for {name chain} $listed {
  if {[$block findInst $name] eq "NULL"} {
    problem "chain $chain lists $name, which is not in the database"
  }
}
puts "scan_netlist: $scan_flops scan flops in the database, [dict size $listed] in the chain file"

# Describe each lockup latch from its connections. A latch with GATE_N on the
# launching flop's own clock is open while that clock is low, so it passes the
# bit half a cycle after launch and holds it across the next rising edge, which
# adds no shift cycle.
foreach lockup $lockups {
  lassign $lockup chain position name previous
  set latch [$block findInst $name]
  if {$latch eq "NULL"} {
    problem "lockup latch $name is not in the database"
    continue
  }
  set master [[$latch getMaster] getName]
  set gate [$latch findITerm GATE_N]
  if {$gate eq "NULL"} {
    problem "lockup latch $name ($master) has no GATE_N, so it is not open on the low phase"
    continue
  }
  lassign [trace_back [$gate getNet]] gate_clock gate_inversions
  lassign [trace_back [[$latch findITerm D] getNet]] source source_inversions
  lassign [trace_back [[[$block findInst $previous] findITerm CLK] getNet]] launch_clock launch_inversions
  set phase [expr {($gate_inversions + $launch_inversions) % 2 ? "high" : "low"}]
  puts "scan_netlist: lockup $name ($master) in chain $chain after position [expr {$position - 1}],\
    D from $source, GATE_N on $gate_clock, open while the launching $launch_clock is $phase"
  if {$source ne $previous || $source_inversions % 2} {
    problem "lockup $name is fed by $source, not by $previous of the chain file"
  }
  if {$gate_clock ne $launch_clock || $phase ne "low"} {
    problem "lockup $name is not open on the low phase of the launching clock"
  }
}

# Write the netlist without physical-only cells, which have no model
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/bgs_netlist.v
puts "scan_netlist: wrote $build/bgs_netlist.v without [llength $physical] physical-only masters"

# Return a hierarchical reference to an instance of the flat netlist
proc reference {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    return "dut.$name"
  }
  return "dut.\\$name "
}

# Write the chain description and probes for the testbench
set include [open $build/bgs_scan_chains.svh w]
puts $include "// Generated by tests/scan_shift/scan_netlist.tcl from $database and $chain_file"
set longest 0
set lengths {}
set starts {}
set flops 0
dict for {chain names} $chains {
  lappend starts $flops
  lappend lengths [llength $names]
  set longest [expr {max($longest, [llength $names])}]
  incr flops [llength $names]
}
puts $include "localparam int CHAIN_COUNT = $chain_count;"
puts $include "localparam int LONGEST = $longest;"
puts $include "localparam int FLOP_COUNT = $flops;"
puts $include "localparam int LOCKUP_COUNT = [llength $lockups];"
foreach {function values} [list expected_length $lengths chain_start $starts] {
  puts $include "function automatic int ${function}(input int chain);"
  puts $include "  case (chain)"
  set index 0
  foreach value $values {
    puts $include "    $index: return $value;"
    incr index
  }
  puts $include "    default: return 0;"
  puts $include "  endcase"
  puts $include "endfunction"
}
puts $include "function automatic string flop_name(input int flop);"
puts $include "  case (flop)"
set index 0
dict for {chain names} $chains {
  foreach name $names {
    puts $include "    $index: return \"[string map {\\ ""} $name]\";"
    incr index
  }
}
puts $include "    default: return \"\";"
puts $include "  endcase"
puts $include "endfunction"
puts $include "wire \[FLOP_COUNT-1:0\] flop_q;"
set index 0
dict for {chain names} $chains {
  foreach name $names {
    puts $include "assign flop_q\[$index\] = [reference $name].Q;"
    incr index
  }
}
puts $include "wire \[LOCKUP_COUNT > 0 ? LOCKUP_COUNT - 1 : 0:0\] lockup_q;"
puts $include "wire \[LOCKUP_COUNT > 0 ? LOCKUP_COUNT - 1 : 0:0\] lockup_source;"
puts $include "function automatic string lockup_name(input int lockup);"
puts $include "  case (lockup)"
set index 0
foreach lockup $lockups {
  lassign $lockup chain position name previous
  puts $include "    $index: return \"[string map {\\ ""} $name] in chain $chain\";"
  incr index
}
puts $include "    default: return \"\";"
puts $include "  endcase"
puts $include "endfunction"
set index 0
foreach lockup $lockups {
  lassign $lockup chain position name previous
  puts $include "assign lockup_q\[$index\] = [reference $name].Q;"
  puts $include "assign lockup_source\[$index\] = [reference $previous].Q;"
  incr index
}
if {[llength $lockups] == 0} {
  puts $include "assign lockup_q = 1'b0;"
  puts $include "assign lockup_source = 1'b0;"
}
close $include
puts "scan_netlist: wrote $build/bgs_scan_chains.svh with $flops flop probes"

# Exit with 3 on problems, so that the simulation still runs
if {$problems > 0} {
  puts "scan_netlist: $problems problems"
  exit 3
}
exit 0
