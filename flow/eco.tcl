# ECO on the routed database: timing repair with extracted parasitics by
# threshold-voltage swaps, a routing check as sign-off makes it, and a new
# route of the nets of any marker that the check confirms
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

proc write_markers {file markers} {
  set channel [open $file w]
  foreach marker $markers {
    lassign $marker type layer nets x1 y1 x2 y2
    puts $channel "violation type: $type"
    puts $channel "\tsrcs: [lmap net $nets {string cat net: $net}]"
    puts $channel "\tbbox = ($x1, $y1) - ($x2, $y2) on Layer $layer"
  }
  close $channel
}

# Session of its own on a written database, which it never writes back:
# extraction, or the routing check. Extraction orders every wire again
# and drops the router's patches.
#
# The router's own count of run r07 was 0 while the sign-off check found
# a marker, so the check reads the written database afresh. Over the whole
# die at once the checker took over 26 GB, so it runs in 30 um boxes, or in
# the boxes given. It reports false markers on the lines of its 7-gcell
# tiles (420 of 421 on r07's routed database, and a second grid of boxes
# shifted by half a box found them all again), so each marker is checked
# again in a box centred on it and kept only if it is found there too.
if {[info exists ::env(ECO_ODB)]} {
  read_db $::env(ECO_ODB)
  set block [ord::get_db_block]

  if {[info exists ::env(ECO_SPEF)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
    exit
  }

  set_routing_layers -signal M2-M7 -clock M4-M7
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set file $::env(ECO_MARKERS)

  # The checker reads the design again for every box, guides included,
  # which it does not need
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

  if {[info exists ::env(ECO_BOXES)]} {
    set channel [open $::env(ECO_BOXES)]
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
  write_markers $file $kept
  puts "Routing check of $::env(ECO_ODB): [llength $found] markers in boxes, [llength $kept] kept"
  exit
}

proc run_session {odb log variables} {
  exec env ECO_ODB=$odb {*}$variables openroad -no_init -no_splash -exit \
    -threads $::env(THREADS) -log $log flow/eco.tcl > /dev/null 2>@1
}

proc check_routing {odb file {boxes {}}} {
  set variables [list ECO_MARKERS=$file]
  if {$boxes ne ""} {
    set boxes_file [file rootname $file].boxes
    set channel [open $boxes_file w]
    puts $channel [join $boxes \n]
    close $channel
    lappend variables ECO_BOXES=$boxes_file
  }
  run_session $odb [file rootname $file].log $variables
  return [read_markers $file]
}

set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports
set summary $reports/5_eco_summary.txt
file delete $summary

# Extracted parasitics of the routed database
run_session $out/5_route.odb $reports/5_eco_extraction.log [list ECO_SPEF=$reports/5_eco.spef]

set ::clock_tree_built 1
open_stage $out/5_route.odb
set block [ord::get_db_block]
read_spef -corner slow $reports/5_eco.spef
read_spef -corner fast $reports/5_eco.spef
read_sdc constraints/exshaw_nlf.sdc
report_slack_summary $summary "Routed, extracted, before the ECO"

# Timing repair by threshold-voltage swaps. The flavors of a cell share
# its outline and pins, so a swap leaves every wire as it is. A buffer or
# a gate in new places would need the router, which on this database
# routes again every net whose pins it must reach, as run r07 showed.
# With the constraints read on the extracted parasitics the flow lies
# within 1 ps of sign-off at SS and FF. The margins also cover, for hold,
# the TT corner, which the flow does not time.
set setup_margin 3.0
set hold_margin 5.0

proc flavor {inst} {
  set master [get_property $inst ref_name]
  if {[regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base vt]
      && ![regexp {^(DFF|SDF|ICG|TAP|FILL|TIE)} $base]} {
    return [list $base $vt]
  }
  return {}
}

proc swap {inst vt} {
  lassign [flavor $inst] base
  replace_cell [get_full_name $inst] ${base}_ASAP7_75t_$vt
  lappend ::swaps [list [get_full_name $inst] $base $vt]
}

# Output pins of the data part of the worst path to each endpoint below
# the margin, taken out of the paths found, since a swap invalidates
# those. A path lists its pins from the endpoint back, and the pins past
# the launching flop's output belong to the clock tree, which stays as it
# is.
proc failing_paths {min_max margin} {
  set paths {}
  foreach scene {slow fast} {
    foreach end [find_timing_paths -path_delay $min_max -scenes $scene \
      -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      set pins {}
      foreach pin [[$end path] pins] {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        if {[regexp {^(DFF|SDF|ICG)} [get_property [get_cells -of_objects $pin] ref_name]]} {
          break
        }
        lappend pins $pin
      }
      lappend paths $pins
    }
  }
  return $paths
}

# Hold: on each path below the margin, the LVT cell with the most setup
# slack at its output becomes RVT, which is slower at both corners. A
# cell needs 60 ps of setup slack to take the swap.
set swaps {}
for {set round 0} {$round < 10} {incr round} {
  set swapped 0
  foreach path [failing_paths min $hold_margin] {
    set best ""
    set best_slack 60.0
    foreach pin $path {
      set inst [get_cells -of_objects $pin]
      if {[lindex [flavor $inst] 1] ne "L"} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack > $best_slack} {
        set best $inst
        set best_slack $slack
      }
    }
    if {$best ne ""} {
      swap $best R
      incr swapped
    }
  }
  if {$swapped == 0} {
    break
  }
}

# Hold on the capture side. A path that stays below the margin with no
# data cell left to swap (an input port's buffer on a long wire, in run
# r10) gets an RVT capturing flop and then an SLVT clock leaf buffer, so
# that its clock arrives earlier. Both keep every wire. The leaf moves
# every sink that it drives, so its swap stands only where the design's
# worst hold slack improves and its worst setup slack stays above the
# margin.
proc design_worst {min_max} {
  set worst 1e9
  foreach scene {slow fast} {
    foreach end [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [$end slack] * 1e12)}]
    }
  }
  return $worst
}

proc capture_flops {margin} {
  set names {}
  foreach scene {slow fast} {
    foreach end [find_timing_paths -path_delay min -scenes $scene \
      -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      set inst [get_cells -of_objects [$end pin]]
      if {[regexp {^(DFF|SDF)} [get_property $inst ref_name]]} {
        lappend names [get_full_name $inst]
      }
    }
  }
  return [lsort -unique $names]
}

foreach name [capture_flops $hold_margin] {
  set flop [get_cells $name]
  set master [get_property $flop ref_name]
  set output_slack 1e9
  foreach pin [get_pins -of_objects $flop -filter "direction == output"] {
    set output_slack [expr {min($output_slack, [get_property $pin slack_max])}]
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base] && $output_slack > 60.0} {
    replace_cell $name ${base}_ASAP7_75t_R
    lappend swaps [list $name $base R]
  }
}

foreach name [capture_flops $hold_margin] {
  set clock_net [get_nets -of_objects [get_pins $name/CLK]]
  set leaf [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]
  set master [get_property $leaf ref_name]
  if {![regexp {^(BUF\w*)_ASAP7_75t_L$} $master -> base]} {
    continue
  }
  set hold_before [design_worst min]
  set setup_before [design_worst max]
  replace_cell [get_full_name $leaf] ${base}_ASAP7_75t_SL
  set hold_after [design_worst min]
  set setup_after [design_worst max]
  if {$hold_after > $hold_before && $setup_after >= min($setup_margin, $setup_before)} {
    lappend swaps [list [get_full_name $leaf] $base SL]
  } else {
    replace_cell [get_full_name $leaf] $master
  }
}
set hold_swaps [llength $swaps]

# Setup: on each path below the margin, the cell with the most hold slack
# at its output goes one flavor faster, RVT to LVT or LVT to SLVT. A cell
# needs 20 ps of hold slack to take the swap.
for {set round 0} {$round < 10} {incr round} {
  set swapped 0
  foreach path [failing_paths max $setup_margin] {
    set best ""
    set best_slack 20.0
    foreach pin $path {
      set inst [get_cells -of_objects $pin]
      if {[lindex [flavor $inst] 1] ni {L R}} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {$slack > $best_slack} {
        set best $inst
        set best_slack $slack
      }
    }
    if {$best ne ""} {
      swap $best [expr {[lindex [flavor $best] 1] eq "R" ? "L" : "SL"}]
      incr swapped
    }
  }
  if {$swapped == 0} {
    break
  }
}

set channel [open $summary a]
puts $channel "Swaps for hold: $hold_swaps, for setup: [expr {[llength $swaps] - $hold_swaps}]"
foreach item $swaps {
  puts $channel "  [join $item { }]"
}
close $channel

# Slack after the swaps, from the worst paths. The worst slack that the
# timer keeps by endpoint still held a setup miss of -1,031.7 ps at SS
# after the swaps on run r07's database, where no path of the design
# showed it.
set channel [open $summary a]
puts $channel "Routed, extracted, after the swaps, worst paths"
puts $channel [format "%-6s %12s %12s" corner setup_wns hold_wns]
foreach scene {slow fast} {
  set values {}
  foreach side {max min} {
    set worst 1e9
    foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [$end slack] * 1e12)}]
    }
    lappend values $worst
  }
  puts $channel [format "%-6s %12.1f %12.1f" $scene {*}$values]
}
puts $channel ""
close $channel
write_db $out/5_eco_swapped.odb

# Routing check of the whole die
set markers [check_routing $out/5_eco_swapped.odb $reports/5_eco_markers.rpt]
set channel [open $summary a]
puts $channel "Markers of the routing check: [llength $markers]"
close $channel

# Nets of confirmed markers lose their wires and are routed again on
# their own guides. Every other net keeps its wires and loses its guides,
# because the router routes again each net that has guides, on top of the
# wires that it keeps. Where the router fails, the stage keeps the
# database as it was before.
set result swapped
if {[llength $markers] > 0} {
  set marker_nets [dict create]
  foreach marker $markers {
    foreach name [lindex $marker 2] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set marker_nets $name $net
      }
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $marker_nets [$net getName]]} {
      $net clearGuides
    }
  }
  dict for {name net} $marker_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set_routing_layers -signal M2-M7 -clock M4-M7
  if {[catch {
    detailed_route -output_drc $reports/5_eco_drc.rpt -droute_end_iter 20 -verbose 1
  } message]} {
    set channel [open $summary a]
    puts $channel "Detailed route of [dict size $marker_nets] marker nets failed: $message"
    close $channel
  } else {
    # Check again around every net that was routed again
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {3 * $dbu}]
    set boxes {}
    dict for {name net} $marker_nets {
      set area [$net getTermBBox]
      lappend boxes [list [expr {[$area xMin] - $margin}] [expr {[$area yMin] - $margin}] \
        [expr {[$area xMax] + $margin}] [expr {[$area yMax] + $margin}]]
    }
    write_db $out/5_eco_rerouted.odb
    set rerouted_markers [check_routing $out/5_eco_rerouted.odb $reports/5_eco_markers_after.rpt $boxes]
    set channel [open $summary a]
    puts $channel "Nets routed again: [dict size $marker_nets], router markers [drt::detailed_route_num_drvs],\
      markers of the check around them: [llength $rerouted_markers]"
    close $channel
    if {[llength $rerouted_markers] < [llength $markers]} {
      set result rerouted
    }
  }
}
file rename -force $out/5_eco_$result.odb $out/5_eco.odb
set channel [open $summary a]
puts $channel "Written: 5_eco.odb from 5_eco_$result.odb"
close $channel
