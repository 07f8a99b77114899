# Slack and clock summaries shared by the stages after placement

# Worst setup and hold slack and their totals at each corner, in ps
proc report_slack_summary {file title} {
  set channel [open $file a]
  puts $channel "$title"
  puts $channel [format "%-6s %12s %12s %12s %12s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set values {}
    foreach side {max min} {
      lappend values [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      lappend values [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    }
    puts $channel [format "%-6s %12.1f %12.1f %12.1f %12.1f" $corner {*}$values]
  }
  puts $channel ""
  close $channel
}

# Registers at either end of a port path, by clock pin name
proc port_registers {} {
  set names {}
  set inputs [get_ports {load_i_* edge_i_* reg_i_*}]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
    foreach clock_pin $clock_pins {
      lappend names [get_full_name $clock_pin]
    }
  }
  set outputs [get_ports {load_o_* edge_o_* reg_o_*}]
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_property $pin is_clock]} {
      lappend names [get_full_name $pin]
    }
  }
  return [lsort -unique $names]
}

# Register latency, skew, port registers' offset from the mean and the
# worst clock-pin slew of each clock, at each corner
proc report_clock_summary {file} {
  set channel [open $file a]
  set ports [port_registers]
  puts $channel [format "%-8s %-6s %8s %10s %10s %10s %8s %12s  %s" \
    clock corner sinks min_ps mean_ps max_ps skew_ps port_offset_ps worst_port_register]
  foreach clock {clk reg_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner [lsort [dict keys $means]] {
      set times {}
      set offset 0.0
      set offset_pin ""
      set mean [dict get $means $corner]
      dict for {pin corners} $pins {
        if {![dict exists $corners $corner]} {
          continue
        }
        set time [dict get $corners $corner]
        lappend times $time
        set pin_name [sta::get_full_name $pin]
        if {$pin_name in $ports && abs($time - $mean) > $offset} {
          set offset [expr {abs($time - $mean)}]
          set offset_pin $pin_name
        }
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $channel [format "%-8s %-6s %8d %10.1f %10.1f %10.1f %8.1f %12.1f  %s" \
        $clock $corner [llength $times] [expr {$low * 1e12}] [expr {$mean * 1e12}] \
        [expr {$high * 1e12}] [expr {($high - $low) * 1e12}] [expr {$offset * 1e12}] $offset_pin]
    }
  }

  # Register clock pins, worst over both corners
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $channel [format "worst register clock-pin slew %.1f ps at %s" $worst $worst_pin]

  # SRAM clock pins against the registers' mean
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"] {
    puts $channel [format "%s arrival %.1f ps slew %.1f ps" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
  }
  puts $channel ""
  close $channel
}

# Cell area, utilization and electrical violations
proc report_area_summary {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match {hold*} [$inst getName]]} {
        incr buffers
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set channel [open $file a]
  puts $channel [format "cells %d (hold buffers %d), cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" \
    $cells $buffers $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $channel "Slew, capacitance and fanout violators (none listed when clean):"
  close $channel
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
