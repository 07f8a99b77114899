# Scan chains by clock gate, then by location: seven on clk and the last on
# reg_clk. A scan link joins two flops with no logic between them, so a link
# from a late clock-gate branch to an early one misses hold by the skew
# between the branches. We therefore keep the flops of one gated clock net
# together, and cross between nets only where a group ends. Groups follow
# their centroids from west to east, and inside a group the chain snakes up
# and down bands 10 um wide. SDFH has only QN, so the data inverts at every
# stage.

proc snake_order {flops} {
  set band_width [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set ordered {}
  foreach flop [lsort -integer -index 1 $flops] {
    set band [expr {[lindex $flop 1] / $band_width}]
    lappend bands($band) $flop
  }
  foreach band [lsort -integer [array names bands]] {
    if {$band % 2 == 0} {
      set ordered [concat $ordered [lsort -integer -increasing -index 2 $bands($band)]]
    } else {
      set ordered [concat $ordered [lsort -integer -decreasing -index 2 $bands($band)]]
    }
  }
  return $ordered
}

# Chains of equal length for one clock domain, each a list of instances
proc scan_chains {clock count} {
  set groups [dict create]
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
    }
  }

  set centroids {}
  dict for {net flops} $groups {
    set sum 0
    foreach flop $flops {
      set sum [expr {$sum + [lindex $flop 1]}]
    }
    lappend centroids [list $net [expr {$sum / [llength $flops]}]]
  }

  set flops {}
  foreach entry [lsort -integer -index 1 $centroids] {
    set flops [concat $flops [snake_order [dict get $groups [lindex $entry 0]]]]
  }
  puts "Scan order on $clock: [dict size $groups] clock nets"

  set chains {}
  set total [llength $flops]
  for {set k 0} {$k < $count} {incr k} {
    set chain {}
    foreach flop [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]] {
      lappend chain [lindex $flop 0]
    }
    lappend chains $chain
  }
  return $chains
}

set block [ord::get_db_block]
set chains [concat [scan_chains clk 7] [scan_chains reg_clk 1]]

# Stitch: scan_in to the first SI, each QN to the next SI, the last QN to
# the buffer that drives scan_out. The tie cell that held that buffer low
# in the RTL goes.
set index 0
foreach chain $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  set buffer [[[[$block findBTerm "scan_out\[$index\]"] getNet] getFirstOutput] getInst]
  set input [$buffer findITerm A]
  set tied [$input getNet]
  $input disconnect
  $input connect $previous
  foreach iterm [$tied getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tied

  puts "Scan chain $index: [llength $chain] flops"
  incr index
}
