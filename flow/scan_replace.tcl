# Scan replacement

# Swap every flip-flop for its scan twin before the grid is built
set_dft_config -max_chains $::env(BGS_SCAN_CHAINS) -clock_mixing clock_mix
report_dft_config
scan_replace

# Take the single-output twin where scan_replace chose one with Q_N unused
# (sdfrbp for dfrtp, for example), which saves about a tenth of its area.
# The swap rebuilds the instance, since the two masters differ in pins.
set block [ord::get_db_block]
set swaps {}
foreach inst [$block getInsts] {
  if {![regexp {^(sky130_fd_sc_hd__s\w+)bp_(\d+)$} [[$inst getMaster] getName] -> stem size]} {
    continue
  }
  set twin [[ord::get_db] findMaster ${stem}tp_$size]
  if {$twin ne "NULL" && [[$inst findITerm Q_N] getNet] eq "NULL"} {
    lappend swaps $inst $twin
  }
}
foreach {inst twin} $swaps {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
}
puts "Scan flops with Q_N unused taken to their single-output twin: [expr {[llength $swaps] / 2}]"

# Drive every scan enable from scan_en, so that placement and repair see
# that net at its full fanout. The scan inputs stay open until stitching.
set scan_enable [[$block findBTerm scan_en] getNet]
set enables 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    $iterm connect $scan_enable
    incr enables
  }
}
puts "Scan enables joined to scan_en: $enables"

# Join the test enables of the clock gates that synthesis inferred, which it
# ties low, to scan_en, so that every gated flip-flop shifts
set gates 0
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm SCE]
  set tie_net [$iterm getNet]
  if {$tie_net eq $scan_enable} {
    continue
  }
  $iterm disconnect
  $iterm connect $scan_enable
  incr gates
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1
      && [string match *conb_1 [[[[lindex [$tie_net getITerms] 0] getInst] getMaster] getName]]} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    if {[[$tie findITerm HI] getNet] eq "NULL" && [[$tie findITerm LO] getNet] eq "NULL"} {
      odb::dbInst_destroy $tie
    }
  }
}
puts "Clock gate test enables joined to scan_en: $gates"
