# Hand-off timing model of one corner
source flow/setup.tcl
set out $::env(STAGE_DIR)
set views $out/views
set corner $::env(CORNER)
set name ${design}_[string tolower $corner]
file mkdir $views $out/reports

# One corner only. With both loaded, the fast model would take the slow
# clock-to-output.
set_thread_count $::env(THREADS)
foreach lib [concat $libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $out/6_final.odb
read_spef $out/6_final.spef

# Func constraints without input drivers and derates, and with every port
# delay at 0 from the clock edge at the clock pin. write_timing_model would
# otherwise count the clock port's driving cell into every arc, and the
# arcs below are read straight from the ports' paths. The derates come
# back for setup and hold.
set ::clock_tree_built 1
set ::env(MODE) func
set channel [open constraints/exshaw_nlf.sdc]
set constraints [read $channel]
close $channel
set port_delays [llength [regexp -all -line -inline {^set_(?:input|output)_delay } $constraints]]
set drivers [regsub -all -line {^set_driving_cell .*$} $constraints "" constraints]
set derates [regexp -all -line -inline {^set_timing_derate .*$} $constraints]
regsub -all -line {^set_timing_derate .*$} $constraints "" constraints
set references [regsub -all {\[at_mean_arrival (\w+)\]} $constraints {[list -clock \1]} constraints]
set delays [regsub -all {(set_(?:input|output)_delay \{\*\}\$\w+ -(?:max|min)) (?:\[expr \{[^\}]*\}\]|\d+)} \
  $constraints {\1 0} constraints]
if {$drivers != 1 || $references == 0 || $delays != $port_delays || ![llength $derates]} {
  error "constraints changed: $drivers driving cells, $references mean-arrival clocks, $delays port delays,\
    [llength $derates] derates"
}
set model_sdc $out/reports/views_${name}_model.sdc
set channel [open $model_sdc w]
puts -nonewline $channel $constraints
close $channel
read_sdc $model_sdc


# Clock-to-output of each output from the block's own paths at the
# constraints' load, without OCV, because the level above derates it as a
# cell delay
set arrivals {}
foreach port [get_ports -filter "direction == output"] {
  foreach transition {rise fall} {
    set ends [find_timing_paths -${transition}_to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} {
      dict set arrivals [get_full_name $port] $transition [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
    }
  }
}

# Setup and hold of each input from the block's own paths, with OCV, for
# rising and falling data. The level above derates no check.
foreach derate $derates {
  eval $derate
}

proc check_value {port transition side} {
  set values {}
  foreach path_end [find_timing_paths -${transition}_from $port -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1] {
    if {![$path_end is_check]} {
      continue
    }
    set clock [get_name [$path_end target_clk]]
    set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
    set margin [sta::time_sta_ui [$path_end margin]]
    set latency [sta::time_sta_ui [$path_end target_clk_delay]]
    if {$side eq "max"} {
      set value [expr {$arrival + $margin - $latency}]
    } else {
      set value [expr {$latency + $margin - $arrival}]
    }
    if {![dict exists $values $clock] || $value > [dict get $values $clock]} {
      dict set values $clock $value
    }
  }
  return $values
}

set checks {}
foreach port [get_ports -filter "direction == input"] {
  foreach {type side} {setup_rising max hold_rising min} {
    foreach transition {rise fall} {
      dict for {clock value} [check_value $port $transition $side] {
        dict set checks [get_full_name $port] $type $clock $transition $value
      }
    }
  }
}

# The tool's model. It leaves out the derates, and its clock-to-output
# came out up to 22 ps below the block's own paths at SS, so the arcs
# above replace its figures. The session's timing no longer matches the
# block's after write_timing_model, so it comes last.
write_timing_model -library_name $name -cell_name $design $out/reports/views_$name.lib
set channel [open $out/reports/views_$name.lib]
set model [read $channel]
close $channel

# Clock-to-output tables moved by the difference at the constraints' load.
# A reader of the model adds the pin's own capacitance, which is the wire
# inside the block, to the load, so the tables are matched at that sum
# (edge_o_valid read 16 ps late at SS in run r10 when matched at the bare
# load). The scan outputs keep the tool's tables, because their false path
# in the func mode leaves no path to read.
if {![regexp -line {^set_load (\S+) \[all_outputs\]$} $constraints -> output_load]} {
  error "no set_load on all outputs in the constraints"
}

proc table_at {index values load} {
  set index [split [string map {" " ""} $index] ","]
  set values [split $values ","]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc pin_range {model port_name} {
  set start [string first "pin(\"$port_name\") \{" $model]
  if {$start < 0} {
    error "no pin $port_name in the model"
  }
  return [list $start [string first "\n    \}\n" $model $start]]
}

set table_pattern {(TABLE\(template_1\) \{\s+index_1\(")([^"]+)("\);\s+values\(")([^"]+)("\);)}
set moved 0
dict for {port_name transitions} $arrivals {
  lassign [pin_range $model $port_name] start end
  set pin_text [string range $model $start $end]
  if {![regexp {capacitance : ([0-9.]+);} $pin_text -> pin_capacitance]} {
    error "$port_name has no capacitance in the model"
  }
  dict for {transition arrival} $transitions {
    set pattern [string map [list TABLE cell_$transition] $table_pattern]
    if {![regexp $pattern $pin_text -> head index middle values tail]} {
      error "$port_name has a path from a clock but no clock-to-output in the model"
    }
    set offset [expr {$arrival - [table_at $index $values [expr {$output_load + $pin_capacitance}]]}]
    set values [join [lmap value [split $values ","] {format %.5f [expr {$value + $offset}]}] ","]
    regsub $pattern $pin_text "\\1$index\\3$values\\5" pin_text
    incr moved
  }
  set model [string replace $model $start $end $pin_text]
}
puts "views: $moved clock-to-output tables moved to the block's paths"

# Setup and hold values replaced
set arc_pattern {(related_pin : "CLOCK";\s+timing_type : TYPE;\s+rise_constraint\(scalar\) \{\s+values\(")[-0-9.]+("\);\s+\}\s+fall_constraint\(scalar\) \{\s+values\(")[-0-9.]+("\);)}
set patched 0
dict for {port_name types} $checks {
  lassign [pin_range $model $port_name] start end
  set pin_text [string range $model $start $end]
  dict for {type clocks} $types {
    dict for {clock values} $clocks {
      if {![dict exists $values rise] || ![dict exists $values fall]} {
        error "$port_name has a $type path to $clock for only one data edge"
      }
      set pattern [string map [list CLOCK $clock TYPE $type] $arc_pattern]
      set replacement [format {\1%.5f\2%.5f\3} [dict get $values rise] [dict get $values fall]]
      if {![regsub $pattern $pin_text $replacement pin_text]} {
        error "$port_name has a path to $clock but no $type arc in the model"
      }
      incr patched
    }
  }
  set model [string replace $model $start $end $pin_text]
}
puts "views: $patched setup and hold arcs from the block's paths"

# Supplies as supply pins, not as inputs
regsub {(\n  nom_voltage\s+: ([0-9.]+);\n)} $model "\\1  voltage_map (VDD, \\2);\n  voltage_map (VSS, 0);\n" model
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pattern "    pin\\(\"$supply\"\\) \\\{\\s+direction : input;\\s+capacitance : \[0-9.\]+;\\s+\\\}\n"
  if {![regsub $pattern $model "    pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $type;\n    \}\n" model]} {
    error "no $supply pin in the model"
  }
}

set channel [open $views/$name.lib w]
puts $channel "/* Generated by make views from 6_final.odb and 6_final.spef, func mode, corner $corner, without input drivers */"
puts $channel "/* Setup and hold carry the block's OCV, clock-to-output does not, because the level above derates it */"
puts -nonewline $channel $model
close $channel
