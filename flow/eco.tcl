# ECO on the routed database: repair with extracted parasitics, then route
# again only the nets whose pins changed
source flow/setup.tcl
source flow/reports.tcl

# Markers as the router's checker writes them
proc read_markers {file} {
  set markers {}
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pattern {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  foreach {all type sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
    set nets {}
    foreach source $sources {
      if {[string match net:* $source]} {
        lappend nets [string map {\\ {}} [string range $source 4 end]]
      }
    }
    lappend markers [list $type $layer $nets $x1 $y1 $x2 $y2]
  }
  return $markers
}

# Routing check of one written database, in a session of its own that
# reads it as the sign-off check does. The router's own count of r07 was
# 0 while such a check found a marker. Over the whole die at once the
# checker took over 26 GB, so it runs in 30 um boxes, or in the boxes
# given. It reports false markers on the edges of its tiles (on r07's
# database 420 of 421 lay within 40 nm of a line of the 7-gcell grid, and
# a second grid of boxes shifted by half a box found them all again), so
# each marker is checked again in a box centred on it and kept only if it
# is found there too.
if {[info exists ::env(ECO_CHECK_ODB)]} {
  set file $::env(ECO_CHECK_FILE)
  read_db $::env(ECO_CHECK_ODB)
  set_routing_layers -signal M2-M7 -clock M4-M7
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # The checker reads the design again for every box, guides included,
  # which it does not need. This session writes nothing back.
  foreach net [$block getNets] {
    $net clearGuides
  }

  proc check_boxes {boxes file} {
    set found {}
    foreach box $boxes {
      drt::check_drc -box $box -output_file $file
      lappend found {*}[read_markers $file]
    }
    file delete $file
    return [lsort -unique $found]
  }

  if {[info exists ::env(ECO_CHECK_BOXES)]} {
    set channel [open $::env(ECO_CHECK_BOXES)]
    set boxes [split [string trim [read $channel]] \n]
    close $channel
  } else {
    set step [expr {30 * $dbu}]
    set boxes {}
    for {set x [$die xMin]} {$x < [$die xMax]} {incr x $step} {
      for {set y [$die yMin]} {$y < [$die yMax]} {incr y $step} {
        lappend boxes [list $x $y [expr {min($x + $step, [$die xMax])}] [expr {min($y + $step, [$die yMax])}]]
      }
    }
  }
  set found [check_boxes $boxes $file.box]

  # A box centred on one marker settles every marker near its centre
  set kept {}
  set open $found
  while {[llength $open] > 0} {
    lassign [lindex $open 0] type layer nets x1 y1 x2 y2
    set box [list [expr {round(($x1 - 2) * $dbu)}] [expr {round(($y1 - 2) * $dbu)}] \
      [expr {round(($x2 + 2) * $dbu)}] [expr {round(($y2 + 2) * $dbu)}]]
    set again [check_boxes [list $box] $file.box]
    set left {}
    foreach marker $open {
      lassign $marker type layer nets u1 v1 u2 v2
      if {$u1 >= $x1 - 0.5 && $v1 >= $y1 - 0.5 && $u2 <= $x2 + 0.5 && $v2 <= $y2 + 0.5} {
        if {[lsearch -exact $again $marker] >= 0} {
          lappend kept $marker
        }
      } else {
        lappend left $marker
      }
    }
    set open $left
  }

  set channel [open $file w]
  foreach marker $kept {
    lassign $marker type layer nets x1 y1 x2 y2
    puts $channel "violation type: $type"
    puts $channel "\tsrcs: [lmap net $nets {string cat net: $net}]"
    puts $channel "\tbbox = ($x1, $y1) - ($x2, $y2) on Layer $layer"
  }
  close $channel
  puts "Routing check of $::env(ECO_CHECK_ODB): [llength $found] markers in boxes, [llength $kept] kept"

  # Extraction orders every wire again and drops the router's patches,
  # so it runs here, where nothing is written back
  if {[info exists ::env(ECO_SPEF)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
  }
  exit
}

proc check_routing {odb file spef {boxes {}}} {
  set variables [list ECO_CHECK_ODB=$odb ECO_CHECK_FILE=$file ECO_SPEF=$spef]
  if {$boxes ne ""} {
    set boxes_file [file rootname $file].boxes
    set channel [open $boxes_file w]
    puts $channel [join $boxes \n]
    close $channel
    lappend variables ECO_CHECK_BOXES=$boxes_file
  }
  exec env {*}$variables openroad -no_init -no_splash -exit \
    -threads $::env(THREADS) -log [file rootname $file].log flow/eco.tcl > /dev/null 2>@1
  return [read_markers $file]
}

set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports
set summary $reports/5_eco_summary.txt
file delete $summary

# Markers that the route stage left, seen as sign-off sees them, and the
# routed database's parasitics. The markers' nets are routed again with
# the changed ones.
set route_markers [check_routing $out/5_route.odb $reports/5_eco_markers_before.rpt $reports/5_eco_before.spef]

set ::clock_tree_built 1
open_stage $out/5_route.odb
set_dont_use $dont_use
unset_dont_use {*/HB*xp67_ASAP7_75t_*}
set block [ord::get_db_block]

# Layers and adjustments as in the route stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2

# Extracted parasitics for each corner
read_spef -corner slow $reports/5_eco_before.spef
read_spef -corner fast $reports/5_eco_before.spef
read_sdc constraints/exshaw_nlf.sdc
report_slack_summary $summary "Routed, extracted, before the ECO"

# Pins of every net and the master, place and orientation of every cell,
# to find afterwards what the repair changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}
set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [inst_state $inst]
}

# Repair. With the constraints read on the extracted parasitics the flow
# lies within 1 ps of sign-off at SS and FF, and the margins also cover
# the new wires and, for hold, the TT corner, which the flow does not time.
set_placement_padding -global -left 1 -right 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 3 -repair_tns 100
repair_timing -hold -hold_margin 5

# Only new and resized cells are legalized. Every other placed cell is
# locked, so that its wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $insts_before $name]} {
    continue
  }
  if {[lindex [dict get $insts_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed, or that reach a new, resized or moved cell
set changed_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
set changed_insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq [inst_state $inst]} {
    continue
  }
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set removed_insts 0
dict for {name state} $insts_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_insts
  }
}
set repaired_nets [dict size $changed_nets]
foreach marker $route_markers {
  foreach name [lindex $marker 2] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set changed_nets $name $net
    }
  }
}

# Changed nets lose their wires and get new guides. Every other net keeps
# its wires and loses its guides: the routed database still holds the
# guides of every net, and the detailed router routes each net that has
# guides once more, on top of the wires that it keeps.
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect
set kept_wires [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $changed_nets $name]} {
    continue
  }
  $net clearGuides
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set kept_wires $name [drt::route_layer_lengths $wire]
  }
}

# Detailed route of the changed nets
set router_markers "not run, no net changed"
if {[dict size $changed_nets] > 0} {
  detailed_route \
    -output_drc $reports/5_eco_drc.rpt \
    -droute_end_iter 20 \
    -verbose 1
  set router_markers [drt::detailed_route_num_drvs]
}

# Nets that kept their wires but were routed again all the same
set rerouted [dict keys $changed_nets]
dict for {name lengths} $kept_wires {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [drt::route_layer_lengths $wire] ne $lengths} {
    lappend rerouted $name
  }
}
set moved_wires [expr {[llength $rerouted] - [dict size $changed_nets]}]

# Boxes around every net whose wires changed, merged where they overlap.
# The whole die was checked before, so markers can only be new there.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {3 * $dbu}]
set boxes {}
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set area [$net getTermBBox]
  set box [list [expr {[$area xMin] - $margin}] [expr {[$area yMin] - $margin}] \
    [expr {[$area xMax] + $margin}] [expr {[$area yMax] + $margin}]]
  foreach guide [$net getGuides] {
    set area [$guide getBox]
    lassign $box x1 y1 x2 y2
    set box [list [expr {min($x1, [$area xMin] - $margin)}] [expr {min($y1, [$area yMin] - $margin)}] \
      [expr {max($x2, [$area xMax] + $margin)}] [expr {max($y2, [$area yMax] + $margin)}]]
  }
  set merged {}
  foreach other $boxes {
    lassign $box x1 y1 x2 y2
    lassign $other u1 v1 u2 v2
    if {$u1 <= $x2 && $x1 <= $u2 && $v1 <= $y2 && $y1 <= $v2} {
      set box [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
    } else {
      lappend merged $other
    }
  }
  set boxes [lappend merged $box]
}

# The database is written before the final check and any report
write_db $out/5_eco_check.odb
set final_markers [check_routing $out/5_eco_check.odb $reports/5_eco_markers_after.rpt \
  $reports/5_eco_after.spef $boxes]

set channel [open $summary a]
puts $channel [format "Repair: %d cells new, resized or moved, %d removed, %d nets changed" \
  $changed_insts $removed_insts $repaired_nets]
puts $channel "Markers left by the route stage: [llength $route_markers]"
puts $channel "Nets routed again: [dict size $changed_nets], nets that kept their wires but were changed: $moved_wires"
puts $channel "Detailed route markers: $router_markers"
puts $channel "Markers of the final check: [llength $final_markers]"

# Routed length of signal and clock nets by layer. dbWire length does not
# give it.
utl::redirectStringBegin
report_wire_length -summary -detailed_route
set layer_lengths [utl::redirectStringEnd]
set wire_length 0.0
foreach {line length} [regexp -all -inline -line {^M\d+\s+([0-9.]+)um} $layer_lengths] {
  set wire_length [expr {$wire_length + $length}]
}
puts $channel [format "Wire length: %.0f um" $wire_length]
puts $channel $layer_lengths
close $channel

# A few markers are left to the sign-off routing check, which names them,
# as in the route stage. Many stop the flow.
if {[llength $final_markers] > 50} {
  error "ECO routing ends with [llength $final_markers] markers, see $reports/5_eco_markers_after.rpt"
}
file rename -force $out/5_eco_check.odb $out/5_eco.odb

# Timing on the new wires
read_spef -corner slow $reports/5_eco_after.spef
read_spef -corner fast $reports/5_eco_after.spef
read_sdc constraints/exshaw_nlf.sdc
report_slack_summary $summary "Routed, extracted, after the ECO"
report_area_summary $summary
