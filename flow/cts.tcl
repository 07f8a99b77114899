# Clock tree, then setup repair at the slow corner and hold repair at the fast one
source flow/setup.tcl
source flow/reports.tcl
set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports
set summary $reports/4_cts_summary.txt
file delete $summary

open_stage $out/3_place.odb
set_dont_use $dont_use

# The HB delay cells fall under the platform's bar on fractional drives.
# Hold repair takes them back, since one gives the delay of several buffers.
unset_dont_use {*/HB*xp67_ASAP7_75t_*}
set block [ord::get_db_block]

# Clock wires run mostly on M5, at 19 mohm/um. The platform's estimate of
# 51 mohm/um would size the tree for wires twice as slow.
set_wire_rc -clock -layer M5

# SRAM clock pins leave the root net while the tree is built. The builder
# would otherwise give the six macros a tree of their own and clock them
# well ahead of the registers that feed and read them.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# Register tree from the clk pin on the north edge. The trunk runs south
# across the whole die, so buffers are repeated every 60 um, and leaf
# clusters of 24 sinks within 30 um keep each leaf net short.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 30 \
  -distance_between_buffers 60 \
  -repair_clock_nets

# Leaf nets of the ungated tree: nets reached from the clk port through
# clock buffers alone that drive flip-flop clock pins
set clock_nets [list [[$block findBTerm clk] getNet]]
set leaf_nets {}
for {set index 0} {$index < [llength $clock_nets]} {incr index} {
  set net [lindex $clock_nets $index]
  set is_leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master_name]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend clock_nets [$output getNet]
        }
      }
    } elseif {[string match *DF* $master_name]} {
      set is_leaf 1
    }
  }
  if {$is_leaf} {
    lappend leaf_nets $net
  }
}

# Each SRAM gets a leaf buffer of its own, fed from the net that feeds
# the leaf buffer of the nearest flip-flop and placed at its clock pin, so
# it is clocked like the registers around it without loading their leaf
set sram_index 0
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_net NULL
  set best_distance 1e12
  foreach net $leaf_nets {
    foreach sink [$net getITerms] {
      if {[$sink getIoType] ne "INPUT"} {
        continue
      }
      lassign [$sink getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_net $net
      }
    }
  }
  set leaf_buffer [[$best_net getFirstOutput] getInst]
  set feed_net [[$leaf_buffer findITerm A] getNet]
  $iterm connect $feed_net
  set location [list [expr {double($pin_x) / [$block getDbUnitsPerMicron]}] \
    [expr {double($pin_y) / [$block getDbUnitsPerMicron]}]]
  insert_buffer -load_pins [list [[$iterm getInst] getName]/clk] \
    -buffer_cell [[$leaf_buffer getMaster] getName] \
    -location $location \
    -buffer_name clkbuf_sram_$sram_index \
    -net_name clknet_sram_$sram_index
  puts [format "%s/clk behind clkbuf_sram_%d on %s" [[$iterm getInst] getName] $sram_index [$feed_net getName]]
  incr sram_index
}

# Port budgets now count from the registers' mean arrival, so the
# constraints are read again with the tree in place
set ::clock_tree_built 1
read_sdc constraints/exshaw_nlf.sdc
estimate_parasitics -placement
write_db $out/4_1_tree.odb
report_slack_summary $summary "Before repair"
report_clock_summary $summary

# Setup at the slow corner, then hold at the fast corner for both clocks.
# The SRAM inputs need about 50 ps of hold at every corner, which the HB
# delay cells give in fewer cells than plain buffers.
set_placement_padding -global -left 1 -right 1
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 10

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Supplies of the clock and hold buffers
global_connect
write_db $out/4_cts.odb

# Reports
report_slack_summary $summary "After repair"
report_clock_summary $summary
report_clock_skew -setup -scenes slow >> $summary
report_clock_skew -hold -scenes fast >> $summary
report_area_summary $summary
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/4_cts_hold.txt
