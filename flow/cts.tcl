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
# clusters of 24 sinks keep each leaf net short. The builder lets a
# cluster spread past its diameter (39 um at a diameter of 30 in run r20),
# and one such leaf was routed over 60 um from its buffer to its farthest
# sinks, with 67 ps of clock slew there at TT, so the diameter is 20 um.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 20 \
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

# The builder moves clock gates and leaves them and its buffers on top of
# other cells. Legalizing them afterwards shifted whole branches by up to
# 12 ps at SS, so the tree is legalized before it is measured.
set_placement_padding -global -left 1 -right 1
detailed_placement

# Tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set channel [open $summary a]
puts $channel "Tree as built"
close $channel
report_clock_summary $summary

# Gated branches against the latest one. The builder evens out the
# clock-gate branches in whole delay stages from its own estimate, which
# leaves whole branches 30 to 55 ps apart at SS though each is even within
# itself. An early branch gets a BUFx4 in front of its gate (about 23 ps)
# until it lies within half of that of the latest branch. Nothing is taken
# out, so the latest branch sets the mean.
proc clock_gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc register_clock_pins {key} {
  lassign [::clock_arrival::measure clk] name pins means
  set groups {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set time [expr {[dict get $corners slow] * 1e12}]
    if {$key eq "gate"} {
      dict lappend groups [clock_gate_above $iterm] [list $iterm $time]
    } else {
      dict lappend groups [$iterm getNet] [list $iterm $time]
    }
  }
  return $groups
}

proc mean_arrival {sinks} {
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [lindex $sink 1]}]
  }
  return [expr {$total / [llength $sinks]}]
}

proc trim_buffer {load_pins cell iterm} {
  global block trim_index
  lassign [$iterm getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -load_pins $load_pins -buffer_cell $cell \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_trim_$trim_index -net_name clknet_trim_$trim_index
  incr trim_index
}

set trim_index 0
set half_stage 12.0
set target 0.0
dict for {gate sinks} [register_clock_pins gate] {
  set target [expr {max($target, [mean_arrival $sinks])}]
}
if {$target == 0.0} {
  error "no register clock arrivals of clk to balance against"
}
puts [format "clk branch target %.1f ps" $target]

for {set round 0} {$round < 3} {incr round} {
  set early 0
  dict for {gate sinks} [register_clock_pins gate] {
    if {$gate ne "" && [mean_arrival $sinks] < $target - $half_stage} {
      trim_buffer [list [$gate getName]/CLK] BUFx4_ASAP7_75t_L [$gate findITerm CLK]
      incr early
    }
  }
  puts "clk branch round $round: $early gates delayed"
  if {$early == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Early leaves, such as a register left on a net of an upper level, get
# a copy of their driver in front of their registers
for {set round 0} {$round < 4} {incr round} {
  set early 0
  dict for {net sinks} [register_clock_pins net] {
    if {[mean_arrival $sinks] >= $target - $half_stage} {
      continue
    }
    set driver [$net getFirstOutput]
    set cell [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $cell]} {
      set cell BUFx8_ASAP7_75t_L
    }
    set load_pins {}
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      lappend load_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    trim_buffer $load_pins $cell $driver
    incr early
  }
  puts "clk leaf round $round: $early leaf nets delayed"
  if {$early == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Port budgets now count from the registers' mean arrival, so the
# constraints are read again once the tree is trimmed
set ::clock_tree_built 1
read_sdc constraints/exshaw_nlf.sdc
estimate_parasitics -placement
write_db $out/4_1_tree.odb
report_slack_summary $summary "Before repair"
report_clock_summary $summary

# Setup at the slow corner, then hold at the fast corner for both clocks.
# The SRAM inputs need about 50 ps of hold at every corner, which the HB
# delay cells give in fewer cells than plain buffers.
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
