# Scan chains by location: seven on clk and the last on reg_clk. Each clock's
# flops are cut into strips of equal count from west to east, and a chain
# runs up the west half of its strip and back down the east half, so that it
# starts and ends near its ports on the south edge. SDFH has only QN, so
# the data inverts at every stage.

# Chains of equal length for one clock domain, each a list of instances
proc scan_chains {clock count} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 [lsort -integer -index 2 $flops]]

  set chains {}
  set total [llength $flops]
  for {set k 0} {$k < $count} {incr k} {
    set strip [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set west [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set chain {}
    foreach flop [concat $west $east] {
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
