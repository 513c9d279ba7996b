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
