# ECO 1 on release 1.0's routed database: the cells and connections of the
# netlist difference, placed in free sites, stitched into a scan chain,
# clocked from existing leaf buffers and routed net by net
source flow/setup.tcl
source flow/reports.tcl
set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports
set summary $reports/5_eco1_summary.txt
file delete $summary
source $out/eco1_patch.tcl

proc note {text} {
  set channel [open $::summary a]
  puts $channel $text
  close $channel
  puts $text
}

set ::clock_tree_built 1
open_stage $::env(ECO_START)
set_dont_use $dont_use
unset_dont_use {*/HB*xp67_ASAP7_75t_*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
note "Start: $::env(ECO_START), [llength [$block getInsts]] instances"

# The start's wires, kept in a DEF of their own. Incremental global
# routing took the wires of 382 untouched nets in the first run on run
# r12's database, nets next to the changed ones, so every untouched net
# gets its start wires back from here before the changed nets are routed.
write_def $out/eco1_start.def
set start_wired [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set start_wired [$net getName] 1
  }
}

# Leaves that clock a register within 10 ps of a hold miss at the start
# take no new sinks. In run r13's third try, three new flops on the leaf
# that release 1.0's ECO had made SLVT for the path from scan_in[1]
# (clkbuf_leaf_25_clk_regs) took that path from +1.2 to -3.7 ps at FF.
read_spef -corner slow $::env(ECO_START_SPEF)
read_spef -corner fast $::env(ECO_START_SPEF)
set hold_leaves [dict create]
foreach scene {slow fast} {
  foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max 10.0] {
    set cell [get_cells -quiet -of_objects [$end pin]]
    if {$cell eq ""} {
      continue
    }
    set clock_iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
    if {$clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL"} {
      dict set hold_leaves [[$clock_iterm getNet] getName] 1
    }
  }
}
note "Leaves kept free of new sinks for hold: [lsort [dict keys $hold_leaves]]"

# Leaves that clock the stall loop's registers take no new sinks. In run
# r18 three new flops on the leaf of bank_hold_reg, which starts the loop's
# worst path, made that leaf's registers 4.7 ps later and the loop 7.1 ps
# longer. The loop's registers are picked as the loop report picks them:
# registers named *stall* or *hold* fed by u_fifo.occupancy, and the
# occupancy registers.
set loop_registers [get_cells -quiet u_fifo.occupancy*_reg]
set stall_count 0
foreach cell [get_cells -quiet {*stall*_reg *hold*_reg}] {
  foreach pin [get_fanin -to [get_pins [get_full_name $cell]/D] -startpoints_only -trace_arcs all] {
    if {[string match u_fifo.occupancy* [get_full_name $pin]]} {
      lappend loop_registers $cell
      incr stall_count
      break
    }
  }
}
set loop_leaves [dict create]
foreach cell $loop_registers {
  set clock_iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
  if {$clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL"} {
    dict set loop_leaves [[$clock_iterm getNet] getName] 1
  }
}
if {$stall_count == 0 || [llength $loop_registers] == $stall_count} {
  error "stall loop: $stall_count stall registers fed by u_fifo.occupancy and\
    [expr {[llength $loop_registers] - $stall_count}] occupancy registers"
}
note "Stall-loop registers: [llength $loop_registers], their leaves kept free of new sinks: [lsort [dict keys $loop_leaves]]"
set hold_leaves [dict merge $hold_leaves $loop_leaves]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2

# Status of every start cell, so that legalization moves only new ones
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Guides for all nets from a fresh global route, so that the incremental
# one below routes only what the edits touch
pin_access
global_route -congestion_iterations 50 -allow_congestion
global_route -start_incremental

# Instance names as the database keeps them, with bus brackets escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Wires of the given nets from a DEF of this block, path by path, in
# place of any they have. Generated vias that the database lacks are
# defined from the DEF's rectangles. Returns the number of nets encoded.
proc import_routes {def_file nets} {
  global block
  set tech [[ord::get_db] getTech]
  set channel [open $def_file]
  set text [read $channel]
  close $channel

  set via_rects [dict create]
  set vias_start [string first "\nVIAS " $text]
  set vias_end [string first "\nEND VIAS" $text]
  if {$vias_start >= 0} {
    foreach line [split [string range $text $vias_start $vias_end] \n] {
      if {[regexp {^\s*- (\S+) (.*)$} $line -> name body]} {
        dict set via_rects $name [regexp -all -inline {RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $body]
      }
    }
  }

  set nets_start [string first "\nNETS " $text]
  set nets_end [string first "\nEND NETS" $text]
  set encoded 0
  foreach entry [split [string range $text $nets_start $nets_end] ";"] {
    if {![regexp {^\s*-\s+(\S+)} $entry -> name] || ![dict exists $nets $name]} {
      continue
    }
    set net [dict get $nets $name]
    if {![regexp {\+ ROUTED (.*)$} $entry -> routing]} {
      error "net $name has no route in $def_file"
    }
    regsub {\+ (USE|SOURCE|WEIGHT|NONDEFAULTRULE|SHIELDNET)\M.*$} $routing {} routing
    set rule [$net getNonDefaultRule]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $routing]]
    set index 0
    set x 0
    set y 0
    set path_open 0
    while {$index < [llength $tokens]} {
      set token [lindex $tokens $index]
      if {$token eq "NEW" || !$path_open} {
        if {$token eq "NEW"} {
          incr index
        }
        set layer [$tech findLayer [lindex $tokens $index]]
        incr index
        if {[lindex $tokens $index] eq "TAPER"} {
          incr index
          $encoder newPath $layer ROUTED
        } elseif {$rule ne "NULL"} {
          $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
        } else {
          $encoder newPath $layer ROUTED
        }
        set path_open 1
        continue
      }
      if {$token eq "("} {
        set point {}
        incr index
        while {[lindex $tokens $index] ne ")"} {
          lappend point [lindex $tokens $index]
          incr index
        }
        incr index
        if {[lindex $point 0] ne "*"} {
          set x [lindex $point 0]
        }
        if {[lindex $point 1] ne "*"} {
          set y [lindex $point 1]
        }
        if {[llength $point] == 3} {
          $encoder addPoint $x $y [lindex $point 2]
        } else {
          $encoder addPoint $x $y
        }
        continue
      }
      if {$token eq "RECT"} {
        lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
        incr index 7
        continue
      }
      if {$token eq "MASK"} {
        incr index 2
        continue
      }
      set via [$tech findVia $token]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia $token]
        if {$via eq "NULL"} {
          if {![dict exists $via_rects $token] || [llength [dict get $via_rects $token]] == 0} {
            error "via $token is neither in the database nor defined by rectangles in $def_file"
          }
          set via [odb::dbVia_create $block $token]
          foreach {all layer_name x1 y1 x2 y2} [dict get $via_rects $token] {
            odb::dbBox_create $via [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
          }
        }
        $encoder addVia $via
      }
      incr index
    }
    $encoder end
    incr encoded
  }
  return $encoded
}

# Database net of a reference from the patch: a new net, an old driver
# pin (ahead of any buffers that synthesis put behind it), or a port. An
# input port reaches the logic through its port buffer, so a new load
# goes on the buffer's output.
proc reference_net {reference} {
  global block
  switch [lindex $reference 0] {
    new {
      return [$block findNet [lindex $reference 1]]
    }
    old {
      lassign $reference kind name pin chain
      foreach candidate [concat [list [list $name $pin]] [lreverse $chain]] {
        set inst [$block findInst [db_name [lindex $candidate 0]]]
        if {$inst ne "NULL"} {
          set net [[$inst findITerm [lindex $candidate 1]] getNet]
          if {$net ne "NULL"} {
            return $net
          }
        }
      }
      error "no net in the database for $reference"
    }
    port {
      set net [[$block findBTerm [lindex $reference 1]] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    const {
      error "constant connection $reference: the patch ties no pin"
    }
  }
  error "unknown reference $reference"
}

# Cells and nets of the patch. New flops become scan flops at once, with
# SDFH in place of DFFHQN as at the floorplan.
set changed_nets [dict create]
foreach net_name $eco_nets {
  odb::dbNet_create $block $net_name
}
set added {}
foreach entry $eco_cells {
  lassign $entry name master_name
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    set master_name SDFH${drive}_ASAP7_75t_$vt
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  lappend added [odb::dbInst_create $block $master [db_name $name]]
}
foreach entry $eco_connections {
  lassign $entry name pin reference
  set net [reference_net $reference]
  [[$block findInst [db_name $name]] findITerm $pin] connect $net
  dict set changed_nets [$net getName] $net
}
foreach entry $eco_rewires {
  lassign $entry name pin reference
  set iterm [[$block findInst [db_name $name]] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  set net [reference_net $reference]
  $iterm connect $net
  dict set changed_nets [$old_net getName] $old_net
  dict set changed_nets [$net getName] $net
}
note "Patch: [llength $eco_cells] cells, [llength $eco_nets] nets, [llength $eco_connections] connections,\
  [llength $eco_rewires] existing pins connected again"

# First places: each new cell at the mean of the cells that it connects
# to, repeated so that cells among new cells settle between them
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$net getITermCount] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}

set die [$block getCoreArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
array set place_x {}
array set place_y {}
foreach inst $added {
  set place_x([$inst getName]) $centre_x
  set place_y([$inst getName]) $centre_y
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [neighbours $inst] {
      set other_name [$other getName]
      if {[info exists place_x($other_name)]} {
        set weight 1.0
        set x $place_x($other_name)
        set y $place_y($other_name)
      } else {
        set weight 3.0
        lassign [$other getLocation] x y
      }
      set sum_x [expr {$sum_x + $weight * $x}]
      set sum_y [expr {$sum_y + $weight * $y}]
      set count [expr {$count + $weight}]
    }
    if {$count > 0} {
      set place_x([$inst getName]) [expr {round($sum_x / $count)}]
      set place_y([$inst getName]) [expr {round($sum_y / $count)}]
    }
  }
}
foreach inst $added {
  $inst setLocation $place_x([$inst getName]) $place_y([$inst getName])
  $inst setPlacementStatus PLACED
}

# Clock and scan enable of each new flop from a nearby start flop of the
# same clock, whose leaf net it joins. The root is followed up the
# buffers to the clock port or a clock gate. A leaf takes at most an
# eighth more sinks, so that no leaf's load and arrival move much. The
# nearest leaf alone would have taken 23 new flops on 24 sinks.
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] > 0 ? [[lindex $bterms 0] getName] : ""}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set flop_sites {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact [lmap name $eco_flops {db_name $name}] [$inst getName]] < 0} {
    set clock_net [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    lappend flop_sites [list $inst $x $y [clock_root $clock_net]]
  }
}

set leaf_added [dict create]
foreach entry $eco_clock_pins {
  lassign $entry name pin reference
  set flop [$block findInst [db_name $name]]
  if {[lindex $reference 0] eq "port"} {
    set root [lindex $reference 1]
  } elseif {[lindex $reference 0] eq "old"} {
    set root [db_name [lindex $reference 1]]
  } else {
    error "clock of $name comes from new logic: $reference"
  }
  lassign [$flop getLocation] x y
  set candidates {}
  foreach site $flop_sites {
    lassign $site other other_x other_y other_root
    if {$other_root eq $root} {
      lappend candidates [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
    }
  }
  set best ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance other
    set clock_net [[$other findITerm CLK] getNet]
    if {[dict exists $hold_leaves [$clock_net getName]]} {
      continue
    }
    set sinks [llength [$clock_net getITerms]]
    set taken [expr {[dict exists $leaf_added [$clock_net getName]] ? [dict get $leaf_added [$clock_net getName]] : 0}]
    if {$taken + 1 <= $sinks / 8} {
      set best $other
      set best_distance $distance
      break
    }
  }
  if {$best eq ""} {
    error "no leaf of $root can take $name"
  }
  set clock_net [[$best findITerm CLK] getNet]
  dict incr leaf_added [$clock_net getName]
  [$flop findITerm CLK] connect $clock_net
  dict set changed_nets [$clock_net getName] $clock_net
  set enable_net [[$best findITerm SE] getNet]
  [$flop findITerm SE] connect $enable_net
  dict set changed_nets [$enable_net getName] $enable_net
  note [format "Clock of %s: %s (leaf of %s, %.1f um away)" $name [$clock_net getName] $root \
    [expr {$best_distance / double($dbu)}]]
}
dict for {leaf count} $leaf_added {
  note "Leaf $leaf: $count new sinks"
}

# Scan: the new flops join the chain at the start flop nearest to their
# centre that has the same clock root, between it and the link that feeds
# it, in nearest-neighbour order
if {[llength $eco_flops] > 0} {
  set sum_x 0
  set sum_y 0
  set new_flops {}
  foreach name $eco_flops {
    set inst [$block findInst [db_name $name]]
    lappend new_flops $inst
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set mean_x [expr {$sum_x / [llength $new_flops]}]
  set mean_y [expr {$sum_y / [llength $new_flops]}]
  set root [clock_root [[[lindex $new_flops 0] findITerm CLK] getNet]]

  set best ""
  set best_distance 1e18
  foreach site $flop_sites {
    lassign $site other other_x other_y other_root
    if {$other_root ne $root} {
      continue
    }
    set feed [[$other findITerm SI] getNet]
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[clock_root [[[$driver getInst] findITerm CLK] getNet]] ne $root} {
      continue
    }
    set distance [expr {abs($other_x - $mean_x) + abs($other_y - $mean_y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no chain link between flops clocked from $root"
  }

  set feed [[$best findITerm SI] getNet]
  lassign [[[$feed getFirstOutput] getInst] getLocation] x y
  set order {}
  set left $new_flops
  while {[llength $left] > 0} {
    set nearest 0
    set nearest_distance 1e18
    for {set k 0} {$k < [llength $left]} {incr k} {
      lassign [[lindex $left $k] getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $k
        set nearest_distance $distance
      }
    }
    set inst [lindex $left $nearest]
    lappend order $inst
    set left [lreplace $left $nearest $nearest]
    lassign [$inst getLocation] x y
  }

  set previous $feed
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set si [$best findITerm SI]
  $si disconnect
  $si connect $previous
  dict set changed_nets [$feed getName] $feed
  dict set changed_nets [$previous getName] $previous
  note "Scan: [llength $order] flops between [[[$feed getFirstOutput] getInst] getName] and [$best getName]"
}

# Legal places for the new cells only
proc lock_start {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_start {} {
  dict for {name status} $::start_status {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}

# A site of padding on each side of the new cells leaves room for their
# pin access among the held wires. Packed without it, in the first run on
# run r12's database, the changed nets kept 11 to 45 markers around the new
# cells through three rounds.
set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left 1 -right 1
lock_start
detailed_placement
unlock_start
set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left 0 -right 0
check_placement -verbose
global_connect

foreach inst $added {
  lassign [$inst getLocation] x y
  set moved [expr {(abs($x - $place_x([$inst getName])) + abs($y - $place_y([$inst getName]))) / double($dbu)}]
  lappend moves $moved
}
note [format "Legalization moved the new cells by %.1f um at most" [tcl::mathfunc::max {*}$moves]]

# Changed nets lose their wires and get new guides
proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires $changed_nets
global_route -end_incremental -congestion_report_file $reports/5_eco1_congestion.rpt

# Parasitics: global-route estimates on the nets that the patch touched,
# and the start database's extraction on every other net. Estimates on
# all nets put an untouched scan path of run r10 70 ps below its extracted
# hold slack.
proc read_start_parasitics {} {
  estimate_parasitics -global_routing
  set skip [dict create]
  dict for {name net} $::changed_nets {
    dict set skip [string map {\\ {}} $name] 1
  }
  set channel [open $::env(ECO_START_SPEF)]
  set text [read $channel]
  close $channel
  set header_end [string first "\n*D_NET" $text]
  set codes [dict create]
  foreach {all code name} [regexp -all -inline -line {^(\*\d+) (\S+)$} [string range $text 0 $header_end]] {
    if {[dict exists $skip [string map {\\ {}} $name]]} {
      dict set codes $code 1
    }
  }
  set kept [string range $text 0 $header_end]
  set dropped 0
  set position [expr {$header_end + 1}]
  while {1} {
    set end [string first "\n*END\n" $text $position]
    if {$end < 0} {
      break
    }
    set section [string range $text $position [expr {$end + 6}]]
    if {[dict exists $codes [lindex $section 1]]} {
      incr dropped
    } else {
      append kept $section
    }
    set position [expr {$end + 7}]
  }
  set filtered $::reports/5_eco1_start.spef
  set channel [open $filtered w]
  puts -nonewline $channel $kept
  close $channel
  read_spef -corner slow $filtered
  read_spef -corner fast $filtered
  note "Start parasitics: $::env(ECO_START_SPEF) without [dict size $codes] changed nets ($dropped sections dropped)"
}

# Repair on those parasitics, limited to the new cells and the nets that
# the patch touched. Every other cell and net is dont_touch.
read_start_parasitics
read_sdc constraints/exshaw_nlf.sdc
report_slack_summary $summary "Patched, global route, before repair"

proc hold_start {flag} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
  foreach net [$::block getNets] {
    if {![dict exists $::changed_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch $flag
    }
  }
}
hold_start 1

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental
set_placement_padding -global -left 1 -right 1
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 12
lock_start
detailed_placement
unlock_start
set_placement_padding -global -left 0 -right 0
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend repair_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
}

destroy_wires $changed_nets
global_route -end_incremental -congestion_report_file $reports/5_eco1_congestion.rpt
hold_start 0
global_connect
read_start_parasitics
report_slack_summary $summary "Patched, global route, after repair"
note "Repair cells: [llength $repair_cells]"

# Detailed route in rounds, each in a scratch session from DEF in which
# only the round's nets have guides and every other net keeps its wires
# (eco/eco1_route.tcl). In run r17 such a session stopped with DRT-1231
# on a pin of a net outside the round. Routed in this session with every other net's
# wires kept, the router also rips up and reroutes neighbours, and run
# r08's try of that stopped on a kept pin without an access point.
set lost [dict create]
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && [dict exists $start_wired [$net getName]] \
    && ![dict exists $changed_nets [$net getName]]} {
    dict set lost [$net getName] $net
  }
}
set restored [import_routes $out/eco1_start.def $lost]
note "Untouched nets whose wires were lost: [dict size $lost], restored from the start: $restored"
if {$restored != [dict size $lost]} {
  error "start wires for $restored of [dict size $lost] lost nets"
}

note "Changed nets: [dict size $changed_nets]"
set channel [open $out/eco1_nets.txt w]
puts $channel [join [lsort [dict keys $changed_nets]] \n]
close $channel
write_guides $out/eco1_all.guide
write_def $out/eco1_placed.def
write_db $out/5_eco1_placed.odb

# Markers of the scratch session's router. Its net names keep their
# escaped brackets, as the database has them (load_address\[7\]), so they
# are split at spaces and not read as a Tcl list. Read as a list, the
# fourth try on run r12's database lost the escapes, did not find a port
# net in a short, and the short stayed through three rounds.
proc router_marker_nets {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {all sources} [regexp -all -inline {\n\s*srcs:([^\n]*)\n} $text] {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source]} {
        lappend nets [string range $source 4 end]
      }
    }
  }
  return $nets
}

# Markers of the flow's routing check, which writes its sources as a Tcl
# list with the escapes taken out
proc check_marker_nets {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {all sources} [regexp -all -inline {\n\s*srcs:([^\n]*)\n} "\n$text"] {
    foreach source $sources {
      if {[string match net:* $source]} {
        lappend nets [db_name [string range $source 4 end]]
      }
    }
  }
  return $nets
}

# Area of the new cells for the routing check, in boxes of 30 um at most
set dbu [$block getDbUnitsPerMicron]
set area {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    set box [$inst getBBox]
    if {$area eq ""} {
      set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $area x1 y1 x2 y2
      set area [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
  }
}
set die [$block getDieArea]
lassign $area x1 y1 x2 y2
set margin [expr {5 * $dbu}]
set x1 [expr {max([$die xMin], $x1 - $margin)}]
set y1 [expr {max([$die yMin], $y1 - $margin)}]
set x2 [expr {min([$die xMax], $x2 + $margin)}]
set y2 [expr {min([$die yMax], $y2 + $margin)}]
set step [expr {30 * $dbu}]
set channel [open $out/eco1_check.boxes w]
for {set x $x1} {$x < $x2} {incr x $step} {
  for {set y $y1} {$y < $y2} {incr y $step} {
    puts $channel [list $x $y [expr {min($x + $step, $x2)}] [expr {min($y + $step, $y2)}]]
  }
}
close $channel
note [format "Routing check area: %.1f to %.1f um by %.1f to %.1f um" \
  [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($y2) / $dbu}]]

# The first round routes the changed nets, and each later round routes
# them with the nets of every marker so far, from the start again. A
# round's wires are brought into this database, and a round whose scratch
# route is clean is checked here by the flow's routing check around the
# new cells, because the router checks a wire against special wiring with
# fewer rules, and a held wire against a placed cell not at all. Routed
# clean in its scratch sessions, the fifth try on run r12's database had
# 240 markers in the flow's check, mostly corner spacing, end-of-line rules
# and touching shapes against held nets, and release 1.0's M2 wires over
# the M2 pins of new scan flops. Rounds
# that routed only the nets of the markers from the last round's result
# went from 66 to 53 markers in run r15.
# Start nets whose wires on Metal2 and above lie over or within 36 nm of
# a new cell's pin on the same layer. The router checks a held wire
# against a placed cell not at all, and in run r16 such wires of release
# 1.0 over the Metal2 pins of the 34 new scan flops (SDFHx1) gave 147 of
# the 323 markers of the flow's check around the new cells, on 110 nets.
# These nets route with the changed nets from the first round.
proc pin_boxes {inst} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getRoutingLevel] < 2} {
          continue
        }
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        switch $orient {
          R0 {}
          MX {lassign [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] x1 y1 x2 y2}
          MY {lassign [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] x1 y1 x2 y2}
          R180 {lassign [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] x1 y1 x2 y2}
          default {error "new cell [$inst getName] has orientation $orient"}
        }
        lappend boxes [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
  return $boxes
}

proc nets_over_new_pins {bloat} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_status [$inst getName]]} {
      foreach box [pin_boxes $inst] {
        lassign $box layer x1 y1 x2 y2
        lappend boxes [list $layer [expr {$x1 - $bloat}] [expr {$y1 - $bloat}] [expr {$x2 + $bloat}] [expr {$y2 + $bloat}]]
      }
    }
  }
  if {![llength $boxes]} {
    return [dict create]
  }
  set reach [expr {2 * $::dbu}]
  set found [dict create]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$::block getNets] {
    if {[dict exists $::changed_nets [$net getName]] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    # Pins' extent of the net, with 2 um for detours, against the boxes
    set nx1 1e18
    set ny1 1e18
    set nx2 -1e18
    set ny2 -1e18
    foreach iterm [$net getITerms] {
      set b [[$iterm getInst] getBBox]
      set nx1 [expr {min($nx1, [$b xMin])}]
      set ny1 [expr {min($ny1, [$b yMin])}]
      set nx2 [expr {max($nx2, [$b xMax])}]
      set ny2 [expr {max($ny2, [$b yMax])}]
    }
    foreach bterm [$net getBTerms] {
      set b [$bterm getBBox]
      set nx1 [expr {min($nx1, [$b xMin])}]
      set ny1 [expr {min($ny1, [$b yMin])}]
      set nx2 [expr {max($nx2, [$b xMax])}]
      set ny2 [expr {max($ny2, [$b yMax])}]
    }
    set near {}
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      if {$x1 <= $nx2 + $reach && $x2 >= $nx1 - $reach && $y1 <= $ny2 + $reach && $y2 >= $ny1 - $reach} {
        lappend near $box
      }
    }
    if {![llength $near]} {
      continue
    }
    set shapes {}
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set via_box [$via getBBox]
          set dx [expr {[$shape xMin] - [$via_box xMin]}]
          set dy [expr {[$shape yMin] - [$via_box yMin]}]
          foreach via_shape [$via getBoxes] {
            set layer [$via_shape getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
              lappend shapes [list [$layer getName] [expr {[$via_shape xMin] + $dx}] [expr {[$via_shape yMin] + $dy}] \
                [expr {[$via_shape xMax] + $dx}] [expr {[$via_shape yMax] + $dy}]]
            }
          }
        } else {
          lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach shape $shapes {
      lassign $shape layer sx1 sy1 sx2 sy2
      foreach box $near {
        lassign $box box_layer x1 y1 x2 y2
        if {$layer eq $box_layer && $sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
          dict set found [$net getName] $net
          break
        }
      }
      if {[dict exists $found [$net getName]]} {
        break
      }
    }
  }
  return $found
}

set over_pins [nets_over_new_pins [expr {36 * $dbu / 1000}]]
note "Start nets with wires over or within 36 nm of new cells' pins: [dict size $over_pins]"
set channel [open $out/eco1_pin_nets.txt w]
puts $channel [join [lsort [dict keys $over_pins]] \n]
close $channel

# Nets of the pins that the router stopped on, reported as
# "[ERROR DRT-1231] Pin INST/PIN does not have access point" with the
# instance name as the database keeps it. In run r17 the first round
# stopped so ten minutes in, on a pin of a held net whose wire the router
# had taken up and could not route again without a guide. Such nets
# route with the next round, as the markers' nets do.
proc access_point_nets {log} {
  set nets {}
  foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    set slash [string last / $pin]
    if {$slash < 0} {
      set bterm [$::block findBTerm $pin]
      if {$bterm eq "NULL"} {
        error "DRT-1231 pin $pin is neither a port nor an instance pin"
      }
      set net [$bterm getNet]
    } else {
      set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 pin $pin: no such instance in the database"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "DRT-1231 pin $pin has no net"
      }
      set net [$iterm getNet]
    }
    lappend nets [$net getName]
  }
  if {[string match {*DRT-1231*} $log] && ![llength $nets]} {
    error "a DRT-1231 line that does not parse"
  }
  return $nets
}

file delete {*}[glob -nocomplain $out/eco1_routed_*.def]
set route_nets [dict merge $changed_nets $over_pins]
set rounds 10
for {set round 1} {$round <= $rounds} {incr round} {
  set iterations [expr {$round == 1 ? 5 : 10}]
  set channel [open $out/eco1_round_nets.txt w]
  puts $channel [join [dict keys $route_nets] \n]
  close $channel
  file delete $reports/5_eco1_drc.rpt
  set failed [catch {exec env ECO_ROUTE_ITERATIONS=$iterations ECO_ROUTE_NETS=$out/eco1_round_nets.txt \
    ECO_ROUTE_OUT=$out/eco1_routed_$round.def openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    -log $reports/5_eco1_route_$round.log eco/eco1_route.tcl > /dev/null 2>@1} result]
  set channel [open $reports/5_eco1_route_$round.log]
  set route_log [read $channel]
  close $channel
  set access_nets [access_point_nets $route_log]
  set check_markers 0
  if {[llength $access_nets]} {
    # The router stopped on pins without an access point: their nets
    # route in the next round
    set router_markers -1
    set outcome "router stopped on [llength $access_nets] pins without access point, no check"
    set marker_nets $access_nets
  } elseif {$failed} {
    error "round $round's route stopped: $result (see $reports/5_eco1_route_$round.log)"
  } elseif {![regexp -line {^Detailed route markers: (\d+)} $route_log -> router_markers]} {
    error "no marker count in $reports/5_eco1_route_$round.log"
  } elseif {$router_markers > 0} {
    set outcome "$router_markers router markers, no check"
    file copy -force $reports/5_eco1_drc.rpt $reports/5_eco1_drc_$round.rpt
    set marker_nets [router_marker_nets $reports/5_eco1_drc.rpt]
  } else {
    set encoded [import_routes $out/eco1_routed_$round.def $route_nets]
    if {$encoded != [dict size $route_nets]} {
      error "routes for $encoded of [dict size $route_nets] nets in round $round's DEF"
    }
    write_db $out/5_eco1_check.odb
    exec env ECO_ODB=$out/5_eco1_check.odb ECO_MARKERS=$reports/5_eco1_check_$round.rpt \
      ECO_BOXES=$out/eco1_check.boxes openroad -no_init -no_splash -exit -threads $::env(THREADS) \
      -log $reports/5_eco1_check_$round.log flow/eco.tcl > /dev/null 2>@1
    set channel [open $reports/5_eco1_check_$round.log]
    set check_log [read $channel]
    close $channel
    if {![regexp -line {^Routing check of \S+: \d+ markers in boxes, (\d+) kept} $check_log -> check_markers]} {
      error "no marker count in $reports/5_eco1_check_$round.log"
    }
    set marker_nets [check_marker_nets $reports/5_eco1_check_$round.rpt]
    set outcome "0 router markers, $check_markers check markers"
  }
  set extra {}
  foreach name $marker_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "marker net $name is not in the database"
    }
    if {![dict exists $route_nets $name] && [lsearch -exact $extra $name] < 0 \
      && [$net getSigType] ni {POWER GROUND}} {
      lappend extra $name
    }
  }
  note "Route round $round: [dict size $route_nets] nets, $iterations iterations, $outcome, [llength $extra] more nets"
  if {$router_markers == 0 && $check_markers == 0} {
    break
  }
  if {$round == $rounds} {
    error "the ECO's nets still route with markers after $rounds rounds"
  }
  if {![llength $extra]} {
    error "round $round leaves markers on its own nets and supply nets only, so the next round would repeat it"
  }
  foreach name $extra {
    dict set route_nets $name [$block findNet $name]
  }
}
set channel [open $out/eco1_routed_nets.txt w]
puts $channel [join [lsort [dict keys $route_nets]] \n]
close $channel
note "Nets with new wires: [dict size $route_nets], of which\
  [expr {[dict size $route_nets] - [dict size $changed_nets]}] unchanged nets of markers"

set antenna_violations [check_antennas -report_file $reports/5_eco1_antennas.txt]
note "Antenna violations: $antenna_violations"
if {$antenna_violations > 0} {
  error "the changed nets route with $antenna_violations antenna violations"
}
write_db $out/5_route.odb
