# Antenna repair before detailed routing

# Pad the flip-flops and large cells, since the repair legalizes its diodes
# in this session
source flow/padding.tcl

# Repair in a session of its own, from the saved global routes, which have
# no overflow. Its incremental route gets no allowance for overflow either.

# Keep diodes off the clock nets. The repair cannot skip a net (it stops on a
# dont_touch net and crashes on a special one), so every call, the flow's
# own after detailed routing included, removes the diodes that it put on a
# clock net. Those nets keep the jumpers that the repair gives them first.
if {[info commands ::repair_antennas_stock] eq ""} {
  rename ::repair_antennas ::repair_antennas_stock
  proc ::repair_antennas {args} {
    set result [::repair_antennas_stock {*}$args]
    set clock_net_ids {}
    foreach net [sta::find_all_clk_nets] {
      dict set clock_net_ids [$net getId] [$net getName]
    }
    set removed {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [dict exists $clock_net_ids [$net getId]]} {
          lappend removed [$net getName]
          $iterm disconnect
          odb::dbInst_destroy $inst
          break
        }
      }
    }
    puts "Antenna repair: removed [llength $removed] diodes from\
      [llength [lsort -unique $removed]] clock nets"
    foreach name [lsort -unique $removed] {
      puts "  $name: [llength [lsearch -all -exact $removed $name]]"
    }
    return $result
  }
}

# Repair with a margin of 30% on the ratio, so that detailed routing, which
# moves wires, leaves few antennas
repair_antennas -iterations 5 -ratio_margin 30

# Legalize once more. Where the repair stacks many diodes around one pin it
# can still leave one against a padded cell.
detailed_placement
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
