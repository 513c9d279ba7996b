# Scan chain stitching

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set chain_count $::env(BGS_SCAN_CHAINS)
set lockup_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]

# Follow a clock net back through clock gates and buffers to its port
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Collect the scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
set domain_flops [dict create clk {} pclk {}]
foreach inst $flops {
  dict lappend domain_flops [clock_port [[$inst findITerm CLK] getNet]] $inst
}
puts "Scan flops: [llength $flops] ([llength [dict get $domain_flops clk]] on clk,\
  [llength [dict get $domain_flops pclk]] on pclk)"

# Pair each synchronizer's first stage with the stage that its output feeds
set second_stage {}
set paired {}
foreach inst $flops {
  if {![regexp {(^|/)u_\w*(reset|sync)\w*/stage1_q} [$inst getName]]} {
    continue
  }
  set follower NULL
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $flops [$iterm getInst]] >= 0} {
      set follower [$iterm getInst]
    }
  }
  if {$follower eq "NULL"} {
    error "Synchronizer [$inst getName] has no second stage"
  }
  dict set second_stage $inst $follower
  dict set paired $follower 1
}
puts "Synchronizers kept in order: [dict size $second_stage]"

# Order the flops of one clock in strips of 100 um, west to east and back
proc serpentine {insts second_stage paired units} {
  set strip [expr {100 * $units}]
  set keys {}
  foreach inst $insts {
    if {[dict exists $paired $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 ? 99999999 - $x : $x}]
    lappend keys [list [expr {$row * 100000000 + $along}] $inst]
  }
  set order {}
  foreach key [lsort -integer -index 0 $keys] {
    set inst [lindex $key 1]
    if {[dict exists $second_stage $inst]} {
      lappend order [list $inst [dict get $second_stage $inst]]
    } else {
      lappend order [list $inst]
    }
  }
  return $order
}

# Put the pclk flops first, at the head of chain 0
set groups [concat \
  [serpentine [dict get $domain_flops pclk] $second_stage $paired $units] \
  [serpentine [dict get $domain_flops clk] $second_stage $paired $units]]

# Cut the order into chains whose lengths differ by one flop at most.
# A synchronizer pair never straddles two chains: where only one place is
# left, the next single flop is taken ahead of the pair.
set total [llength $flops]
set chains {}
set chain {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend targets [expr {$total / $chain_count + ($index < $total % $chain_count)}]
}
while {[llength $groups] > 0} {
  set room [expr {[lindex $targets [llength $chains]] - [llength $chain]}]
  set group [lindex $groups 0]
  if {[llength $group] > $room} {
    set single -1
    for {set look 1} {$look < [llength $groups]} {incr look} {
      if {[llength [lindex $groups $look]] == 1} {
        set single $look
        break
      }
    }
    set group [lindex $groups $single]
    set groups [lreplace $groups $single $single]
  } else {
    set groups [lreplace $groups 0 0]
  }
  lappend chain {*}$group
  if {[llength $chain] == [lindex $targets [llength $chains]]} {
    lappend chains $chain
    set chain {}
  }
}

# Return the net on a flop's Q, creating one where Q is unused
proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from scan_in to scan_out, with a lockup latch where the
# chain passes from pclk to clk. The latch is open while the pclk flop's clock
# is low, so it holds that flop's bit across the rising edge of clk.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "# Scan chains written by flow/scan_stitch.tcl"
puts $chain_file "chain\tposition\tinstance\tclock"
set lockups 0
for {set index 0} {$index < $chain_count} {incr index} {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous_inst NULL
  set previous_clock ""
  set position 0
  foreach inst [lindex $chains $index] {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$index"]
      lassign [$previous_inst getLocation] x1 y1
      lassign [$inst getLocation] x2 y2
      $latch setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_q_$index"]
      [$latch findITerm Q] connect $previous
      puts $chain_file "$index\t-\t[$latch getName]\tlockup"
      incr lockups
    }
    [$inst findITerm SCD] connect $previous
    puts $chain_file "$index\t$position\t[$inst getName]\t$clock"
    set previous [output_net $block $inst]
    set previous_inst $inst
    set previous_clock $clock
    incr position
  }

  # Drive scan_out from the last flop in place of the tie
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  $port disconnect
  foreach iterm [$tie_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach pin [$tie getITerms] {
      if {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $tie_net
  $port connect $previous
  puts "Chain $index: $position flops, ending on [$previous_inst getName]"
}
close $chain_file
puts "Lockup latches: $lockups"
puts "Chain description: $::env(RESULTS_DIR)/scan_chains.tsv"
