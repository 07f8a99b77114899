# Worst paths of the stall loop alone, at SS with OCV, in the func mode
#
# openroad -no_init -exit scripts/loop_report.tcl, from the project's root,
# with CHECK_ODB set to the database, CHECK_SPEF to its parasitics if there
# are any, and FLOW_HOME, BUILD_DIR as for the flow. CHECK_SDC replaces the
# constraints.

proc check_failed {message} {
  puts "loop report FAIL: $message"
  exit 1
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  check_failed "no database in CHECK_ODB"
}
if {![info exists ::env(FLOW_HOME)] || ![info exists ::env(BUILD_DIR)]} {
  check_failed "FLOW_HOME and BUILD_DIR must be set"
}
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/exshaw_nlf.sdc"}]
source flow/setup.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}]

# Slow corner only
foreach lib [concat $libs(SS) $macro_libs] {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# The clocks are propagated once a tree stands between the clock port and
# the registers
set clock_tree_built 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    set clock_tree_built 0
  }
}
puts "clocks: [expr {$clock_tree_built ? "propagated through the tree" : "ideal, no clock tree in the database"}]"

set MODE func
set ::env(MODE) func
read_sdc $sdc
source $platform/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "parasitics: $::env(CHECK_SPEF)"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimates, no SPEF given"
}

proc ps {seconds} {
  return [format "%.1f" [expr {$seconds * 1e12}]]
}

# A setup check between consecutive edges of one clock, with no exception.
# Returns an empty string for such a path, else what is wrong with it.
proc exception_on {path_end} {
  if {$path_end eq ""} {
    return "no timed path (false path, disabled arc or case analysis)"
  }
  if {[$path_end is_unconstrained]} {
    return "unconstrained"
  }
  if {[$path_end is_path_delay]} {
    return "covered by a max delay"
  }
  if {![$path_end is_check] && ![$path_end is_gated_clock]} {
    return "not a setup check"
  }
  set period [expr {[get_property [$path_end target_clk] period] * 1e-12}]
  set edge [expr {[$path_end data_required_time] + [$path_end margin] - [$path_end target_clk_delay]}]
  if {abs($edge - $period) > $period / 2} {
    return "captured [ps $edge] ps after launch (multicycle)"
  }
  return ""
}

proc worst_path {from to} {
  return [lindex [find_timing_paths -from $from -to $to -path_delay max -unconstrained] 0]
}

# Stall registers: the FIFO's stall and its copies, all computed from the
# FIFO occupancy
set stall_registers {}
foreach cell [get_cells -quiet {*stall*_reg *hold*_reg}] {
  set sources [get_fanin -to [get_pins [get_full_name $cell]/D] -startpoints_only -trace_arcs all]
  foreach pin $sources {
    if {[string match u_fifo.occupancy* [get_full_name $pin]]} {
      lappend stall_registers $cell
      break
    }
  }
}
if {[llength $stall_registers] == 0} {
  check_failed "no stall register fed by u_fifo.occupancy"
}
puts "stall registers: [lmap cell $stall_registers {get_full_name $cell}]"

set failures {}
set worst_slack 1.0
set worst_from ""
set worst_to ""
proc judge {path_end from to} {
  global failures worst_slack worst_from worst_to
  set problem [exception_on $path_end]
  if {$problem ne ""} {
    lappend failures "[get_full_name $from] to [get_full_name $to]: $problem"
    return
  }
  if {[$path_end slack] < $worst_slack} {
    set worst_slack [$path_end slack]
    set worst_from $from
    set worst_to $to
  }
}

# (a) Occupancy and its inputs to the stall registers. Ports reach them
# only through the reset and scan muxes, which case analysis holds in func.
set inputs_worst 1.0
set inputs_count 0
set ports {}
foreach stall $stall_registers {
  set data [get_pins [get_full_name $stall]/D]
  foreach pin [get_fanin -to $data -startpoints_only -trace_arcs all] {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} {
      lappend ports [get_full_name $pin]
      continue
    }
    set start [get_cells -of_objects $pin]
    set path_end [worst_path $start $data]
    judge $path_end $start $data
    incr inputs_count
    if {$path_end ne "" && [exception_on $path_end] eq "" && [$path_end slack] < $inputs_worst} {
      set inputs_worst [$path_end slack]
      set inputs_path "[get_full_name $start] to [get_full_name $data]"
    }
  }
}
puts "(a) into the stall registers: $inputs_count paths, ports left out: [lsort -unique $ports]"
if {[info exists inputs_path]} {
  puts "  worst slack [ps $inputs_worst] ps, $inputs_path"
}

# (b) Stall registers to every load, by kind. Scan inputs and scan outputs
# belong to shift and are left out.
proc load_kind {pin} {
  set name [get_full_name $pin]
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return port
  }
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} {
    return "clock-gate enables"
  } elseif {[string match fakeram* $master]} {
    return "SRAM pins"
  } elseif {[string match *sampled_address* $name]} {
    return "SRAM address hold"
  } elseif {[string match u_walker.* $name]} {
    return "walker state"
  }
  return "other registers"
}

array set kind_count {}
array set kind_worst {}
foreach stall $stall_registers {
  set output [get_pins [get_full_name $stall]/QN]
  foreach pin [get_fanout -from $output -endpoints_only -trace_arcs all] {
    set name [get_full_name $pin]
    if {[string match */SI $name] || [string match scan_out* $name]} {
      continue
    }
    set path_end [worst_path $stall $pin]
    judge $path_end $stall $pin
    set kind [load_kind $pin]
    incr kind_count($kind)
    if {$path_end ne "" && [exception_on $path_end] eq ""} {
      if {![info exists kind_worst($kind)] || [$path_end slack] < [lindex $kind_worst($kind) 0]} {
        set kind_worst($kind) [list [$path_end slack] $stall $pin]
      }
    }
  }
}
puts "(b) from the stall registers:"
foreach kind [lsort [array names kind_count]] {
  if {[info exists kind_worst($kind)]} {
    lassign $kind_worst($kind) slack stall pin
    puts [format "  %-20s %4d loads, worst slack %7s ps at %s" $kind $kind_count($kind) [ps $slack] [get_full_name $pin]]
  } else {
    puts [format "  %-20s %4d loads, none timed" $kind $kind_count($kind)]
  }
}
foreach kind {"clock-gate enables" "SRAM pins"} {
  if {![info exists kind_count($kind)]} {
    lappend failures "the stall reaches no $kind"
  }
}

# Worst path of the loop
if {$worst_from ne ""} {
  report_checks -from $worst_from -to $worst_to -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
  puts "loop worst slack: [ps $worst_slack] ps"
}

foreach failure [lrange $failures 0 9] {
  puts "  $failure"
}
if {[llength $failures] > 10} {
  puts "  and [expr {[llength $failures] - 10}] more"
}
if {[llength $failures] > 0} {
  check_failed "[llength $failures] of the loop's paths are excepted or untimed"
}
if {$worst_from eq ""} {
  check_failed "no loop path timed"
}
if {$worst_slack < 0} {
  check_failed "negative slack"
}
puts "loop report PASS"
