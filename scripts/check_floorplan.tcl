# Floorplan and scan targets of a placed or routed database
#
# openroad -no_init -exit scripts/check_floorplan.tcl with CHECK_ODB set to
# the database. Prints one PASS or FAIL line per item and a count, and exits
# with 1 on any failure or on an item that cannot be judged.

set odb_file $::env(CHECK_ODB)
set pin_folder [expr {[info exists ::env(CHECK_PINS)] ? $::env(CHECK_PINS) : "flow/pins"}]
set flow_folder [expr {[info exists ::env(CHECK_FLOW)] ? $::env(CHECK_FLOW) : "flow"}]

set passed 0
set failed 0
proc result {ok item detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 ? 1 : 0}]
}

if {![file exists $odb_file]} {
  result 0 database "$odb_file is missing"
  finish
}
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc overlap {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
result [expr {abs($aspect - 1.4) <= 0.02}] outline [format "%.2f x %.2f um, aspect %.3f (1.4 wanted)" $die_width $die_height $aspect]

# The outline was fixed at the RTL freeze
set frozen_width 181.494
set frozen_height 129.600
result [expr {abs($die_width - $frozen_width) < 0.001 && abs($die_height - $frozen_height) < 0.001}] outline/frozen \
  [format "%.3f x %.3f um (%.3f x %.3f fixed)" $die_width $die_height $frozen_width $frozen_height]

# Keep-out, recomputed from the die
set side [expr {$die_height / 5.0}]
set keepout_x0 [expr {[$die xMin] + round((0.55 * $die_width - $side / 2) * $dbu)}]
set keepout_x1 [expr {[$die xMin] + round((0.55 * $die_width + $side / 2) * $dbu)}]
set keepout_y0 [expr {[$die yMin] + round((0.40 * $die_height - $side / 2) * $dbu)}]
set keepout_y1 [expr {[$die yMin] + round((0.40 * $die_height + $side / 2) * $dbu)}]
set keepout [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[overlap {*}$keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]] > 0} {
    lappend intruders [$inst getName]
  }
}
result [expr {[llength $intruders] == 0}] keepout/cells "[llength $intruders] instances overlap it [lrange $intruders 0 4]"

set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[overlap {*}$keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]] > 0} {
    incr rows_inside
  }
}
result [expr {$rows_inside == 0}] keepout/rows "$rows_inside rows overlap it"

# Every layer below M5 must be blocked over the whole square
set keepout_area [overlap {*}$keepout {*}$keepout]
foreach layer_name {M1 M2 M3 M4} {
  set covered 0.0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name} {
      set covered [expr {$covered + [overlap {*}$keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
    }
  }
  result [expr {$covered >= $keepout_area}] keepout/obstruction/$layer_name [format "%.1f%% of the square blocked" [expr {100.0 * $covered / $keepout_area}]]
}

# Wires below M5 inside it, for a routed database
set wires_inside 0
set signal_above 0
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set supply [$net isSpecial]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level <= 4 && [overlap {*}$keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] > 0} {
        incr wires_inside
      }
      if {!$supply && $level > 7} {
        incr signal_above
      }
    }
  }
}
result [expr {$wires_inside == 0}] keepout/wires "$wires_inside wire shapes below M5 inside it"
result [expr {$signal_above == 0}] layers/signal_wires "$signal_above signal wire shapes above M7"

# Routing layers in the flow's settings: every set_routing_layers of the
# flow's scripts keeps signals and clocks at M7 or below
set settings {}
foreach script [lsort [glob -nocomplain $flow_folder/*.tcl]] {
  foreach line [split [read [open $script]] "\n"] {
    if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} {
      lappend settings [list [file tail $script] $arguments]
    }
  }
}
set too_high {}
foreach setting $settings {
  lassign $setting script arguments
  foreach {option range} $arguments {
    if {![regexp {^M(\d)-M(\d)$} $range -> bottom top] || $top > 7} {
      lappend too_high "$script: $option $range"
    }
  }
}
result [expr {[llength $settings] > 0 && [llength $too_high] == 0}] layers/setting "[llength $settings] set_routing_layers in the flow; above M7 or unread: $too_high"

# Utilization, overall and by region
proc free_area {x0 y0 x1 y1} {
  global block
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + [overlap $x0 $y0 $x1 $y1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
  }
  return $area
}

set cell_area 0.0
set macro_area 0.0
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macro_boxes $inst
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result [expr {$utilization >= 45.0 && $utilization <= 72.0}] utilization [format "%.1f%% of the core (cells, taps and macros; 45 to 72 allowed)" $utilization]

# Regions follow the data flow: the bank bay and its strip, the lanes
# around the keep-out, and the basis unit's east third
set bay_east [$core xMin]
foreach inst $macro_boxes {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set bay_east [expr {max($bay_east, [[$inst getBBox] xMax])}]
  }
}
set regions [list \
  west [list [$core xMin] [$core yMin] $bay_east [$core yMax]] \
  middle [list $bay_east [$core yMin] $keepout_x1 [$core yMax]] \
  east [list $keepout_x1 [$core yMin] [$core xMax] [$core yMax]]]
foreach {name box} $regions {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set cell [$inst getBBox]
    set used [expr {$used + [overlap {*}$box [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]}]
  }
  set free [free_area {*}$box]
  set share [expr {$free > 0 ? 100.0 * $used / $free : 100.0}]
  result [expr {$share <= 80.0}] utilization/$name [format "%.1f%% of its rows (80 at most)" $share]
}

# Pins: side, layer and order from the committed pin-order files
set sides {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
foreach {side layers} $sides {
  set file_name $pin_folder/$side.txt
  if {![file exists $file_name]} {
    result 0 pins/$side "$file_name is missing"
    continue
  }
  set names {}
  foreach line [split [read [open $file_name]] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend names $line
    }
  }
  set problems {}
  set positions {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend problems "$name not a port"
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend problems "$name has no pin"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $side {
      west {set on_edge [expr {[$box xMin] <= [$die xMin]}]; set position $y}
      east {set on_edge [expr {[$box xMax] >= [$die xMax]}]; set position $y}
      north {set on_edge [expr {[$box yMax] >= [$die yMax]}]; set position $x}
      south {set on_edge [expr {[$box yMin] <= [$die yMin]}]; set position $x}
    }
    if {!$on_edge} {
      lappend problems "$name not on the $side edge"
    }
    if {$layer ni $layers} {
      lappend problems "$name on $layer"
    }
    lappend positions $position
  }
  set ordered [expr {$positions eq [lsort -integer $positions]}]
  if {!$ordered} {
    lappend problems "order differs from $file_name"
  }
  result [expr {[llength $problems] == 0}] pins/$side "[llength $names] pins; [llength $problems] problems [lrange $problems 0 4]"
}

set unlisted {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set found 0
  foreach {side layers} $sides {
    set file_name $pin_folder/$side.txt
    if {[file exists $file_name] && [lsearch -exact [split [read [open $file_name]] "\n"] $name] >= 0} {
      set found 1
    }
  }
  if {!$found} {
    lappend unlisted $name
  }
}
result [expr {[llength $unlisted] == 0}] pins/listed "[llength $unlisted] signal ports in no pin-order file [lrange $unlisted 0 4]"

# Macros: pins face the logic, and each is flush with the edges it should be
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  return [expr {[$pin_box xMin] < $middle ? "west" : "east"}]
}

set near [expr {round(0.1 * $dbu)}]
set banks {}
foreach inst $macro_boxes {
  set name [[$inst getMaster] getName]
  set box [$inst getBBox]
  set side [pin_side $inst]
  switch $name {
    fakeram_256x64 {
      set outer [expr {[$box xMin] - [$core xMin] <= $near}]
      set wanted [expr {$outer ? "east" : "west"}]
      lappend banks $inst
      result [expr {$side eq $wanted}] macros/[$inst getName] "pins face $side ([expr {$outer ? "outer" : "inner"}] column wants $wanted)"
    }
    fakeram7_256x32 {
      set flush [expr {[$core yMax] - [$box yMax] <= $near}]
      result [expr {$side eq "west" && $flush}] macros/[$inst getName] "pins face $side, [expr {$flush ? "flush" : "not flush"}] with the north edge"
    }
    fakeram7_64x256 {
      set flush [expr {[$core yMax] - [$box yMax] <= $near && [$core xMax] - [$box xMax] <= $near}]
      result [expr {$side eq "west" && $flush}] macros/[$inst getName] "pins face $side, [expr {$flush ? "flush" : "not flush"}] with the north and east edges"
    }
  }
}
set bay_problems {}
foreach inst $banks {
  set box [$inst getBBox]
  set south [expr {[$box yMin] - [$core yMin] <= $near}]
  # An upper bank stands a small gap above the lower one, because its
  # lowest pin may not abut the lower bank's obstruction
  set on_top 0
  foreach other $banks {
    set gap [expr {[$box yMin] - [[$other getBBox] yMax]}]
    if {$gap >= round(0.2 * $dbu) && $gap <= round(1.0 * $dbu) && [[$other getBBox] xMin] == [$box xMin]} {
      set on_top 1
    }
  }
  if {!$south && !$on_top} {
    lappend bay_problems [$inst getName]
  }
}
result [expr {[llength $banks] == 4 && [llength $bay_problems] == 0}] macros/bay "[llength $banks] banks; not stacked from the south edge: $bay_problems"

# Scan chains: each scan input leads through its flops to its scan output,
# every scan flop is on a chain, and a chain keeps to one clock
proc clock_root {inst} {
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}

proc next_scan_inputs {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* $master] || [string match HB* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc reaches_port {net name} {
  set queue [list $net]
  for {set step 0} {$step < 20 && [llength $queue] > 0} {incr step} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $name} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match HB* $master])} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    result 0 scan/chain$chain "scan_in\[$chain\] is missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set problem ""
  while {1} {
    set next [next_scan_inputs $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      set problem "a scan net feeds [llength $next] scan inputs"
      break
    }
    set flop [lindex $next 0]
    incr length
    set root [clock_root $flop]
    if {$root ni $clocks} {
      lappend clocks $root
    }
    set net [[$flop findITerm QN] getNet]
    if {$length > $scan_flops} {
      set problem "the chain loops"
      break
    }
  }
  incr chained $length
  if {$problem eq "" && ![reaches_port $net "scan_out\[$chain\]"]} {
    set problem "does not end at scan_out\[$chain\]"
  }
  set wanted [expr {$chain == 7 ? "reg_clk" : "clk"}]
  if {$problem eq "" && $clocks ne [list $wanted]} {
    set problem "clocks $clocks, $wanted wanted"
  }
  if {$problem eq "" && $length == 0} {
    set problem "no flops"
  }
  result [expr {$problem eq ""}] scan/chain$chain "$length flops on $clocks $problem"
}
result [expr {$chained == $scan_flops && $scan_flops > 0}] scan/all "$chained of $scan_flops scan flops on the chains"

set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match *_sync* [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
result [expr {[llength $plain] == 0}] scan/replaced "[llength $plain] plain flops outside synchronizers [lrange $plain 0 4]"

finish
