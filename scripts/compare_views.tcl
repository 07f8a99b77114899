# Hand-off timing model of one corner against the block's own port paths

proc check_failed {message} {
  puts "compare views FAIL: $message"
  exit 1
}

if {![info exists ::env(CORNER)] || $::env(CORNER) ni {SS FF}} {
  check_failed "CORNER must be SS or FF"
}
if {![info exists ::env(FLOW_HOME)] || ![info exists ::env(BUILD_DIR)]} {
  check_failed "FLOW_HOME and BUILD_DIR must be set"
}
source flow/setup.tcl
set corner $::env(CORNER)
set out $::env(BUILD_DIR)/$design
if {[info exists ::env(COMPARE_STAGE)] && $::env(COMPARE_STAGE) ne ""} {
  set out $::env(COMPARE_STAGE)
}
set model_lib $out/views/${design}_[string tolower $corner].lib
if {[info exists ::env(COMPARE_LIB)] && $::env(COMPARE_LIB) ne ""} {
  set model_lib $::env(COMPARE_LIB)
}
foreach file [list $model_lib $out/6_final.odb $out/6_final.spef] {
  if {![file exists $file]} {
    check_failed "$file is missing (make views builds it)"
  }
}
set tolerance 3.0
puts "model: $model_lib"
puts "block: $out/6_final.odb with $out/6_final.spef, corner $corner"

# Port groups compared
set input_groups {
  load_i_* {load_i_valid load_i_data[*]}
  edge_i_ready {edge_i_ready}
  reg_i_* {reg_i_req reg_i_write reg_i_addr[*] reg_i_wdata[*]}
}
set output_groups {
  load_o_ready {load_o_ready}
  edge_o_* {edge_o_valid edge_o_data[*]}
  reg_o_* {reg_o_ack reg_o_rdata[*]}
}

# Block, with the constraints that flow/views.tcl wrote for the port
# paths: no input drivers, no derates, every port delay at 0 from the
# clock edge at the clock pin
foreach lib [concat $libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $out/6_final.odb
read_spef $out/6_final.spef

set block_sdc $out/reports/views_${design}_[string tolower $corner]_model.sdc
if {![file exists $block_sdc]} {
  check_failed "$block_sdc is missing (make views writes it)"
}
set channel [open $block_sdc]
set constraints [read $channel]
close $channel
if {[regexp -line {^(set_driving_cell|set_timing_derate) } $constraints] || [string match *at_mean_arrival* $constraints]} {
  check_failed "$block_sdc still has drivers, derates or mean-arrival references"
}
if {![regexp -line {^set_load (\S+) \[all_outputs\]$} $constraints -> output_load]} {
  check_failed "no set_load on all outputs in $block_sdc"
}
set ::clock_tree_built 1
set ::env(MODE) func
read_sdc $block_sdc
puts "constraints: $block_sdc, output load $output_load fF"

# The derates that flow/views.tcl puts back for setup and hold
set channel [open constraints/$design.sdc]
set derates [regexp -all -line -inline {^set_timing_derate .*$} [read $channel]]
close $channel
if {![llength $derates]} {
  check_failed "no set_timing_derate in constraints/$design.sdc"
}

# Clock of each clock port, to match the models' related pins
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_name $clock] [get_full_name $source]
  }
}

# The clock and edge that launched a path, from its tag
proc launch_of {path_end} {
  global clock_ports
  if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } [[$path_end path] tag] -> clock mark]} {
    return ""
  }
  return [list [dict get $clock_ports $clock] [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]]
}

# A path through an SRAM or ending at one rests on its typical-only view
proc through_sram {path_end} {
  foreach pin [[$path_end path] pins] {
    set instance [$pin instance]
    if {$instance ne "NULL" && [string match fakeram* [[$instance cell] name]]} {
      return 1
    }
  }
  return 0
}

# Block arcs, as {port kind related_pin edge} and a value in ps. Every
# output's clock-to-output is the latest arrival at the output load,
# without OCV.
set block_arcs {}
set estimates {}
set untimed {}
dict for {group patterns} $output_groups {
  foreach port [get_ports -quiet $patterns] {
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 100 -endpoint_path_count 20] {
        set launch [launch_of $path_end]
        if {$launch eq ""} {
          lappend untimed "[get_full_name $port] $edge: no launching clock in [[$path_end path] tag]"
          continue
        }
        set key [list [get_full_name $port] [lindex $launch 1] [lindex $launch 0] $edge]
        set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
        if {![dict exists $block_arcs $key] || $arrival > [dict get $block_arcs $key]} {
          dict set block_arcs $key $arrival
          dict set estimates $key [through_sram $path_end]
        }
      }
    }
  }
}

# Setup and hold of every input with the derates back in, against every
# endpoint that the input reaches, not only the one of worst slack. A
# setup value is the data delay plus the library setup less the clock
# latency at the register, and a hold value the latency plus the library
# hold less the data delay.
foreach derate $derates {
  eval $derate
}
set other_ends {}
dict for {group patterns} $input_groups {
  foreach port [get_ports -quiet $patterns] {
    foreach edge {rise fall} {
      foreach side {max min} {
        foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side \
                            -group_path_count 100000 -endpoint_path_count 1] {
          if {![$path_end is_check]} {
            dict lappend other_ends [get_full_name $port] [get_full_name [$path_end pin]]
            continue
          }
          set clock_edge [$path_end target_clk_edge]
          set kind "[$path_end check_role]_[expr {[$clock_edge transition] eq "^" ? "rising" : "falling"}]"
          set related [dict get $clock_ports [get_name [$clock_edge clock]]]
          set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
          set margin [sta::time_sta_ui [$path_end margin]]
          set latency [sta::time_sta_ui [$path_end target_clk_delay]]
          if {$side eq "max"} {
            set value [expr {$arrival + $margin - $latency}]
          } else {
            set value [expr {$latency + $margin - $arrival}]
          }
          set key [list [get_full_name $port] $kind $related $edge]
          if {![dict exists $block_arcs $key] || $value > [dict get $block_arcs $key]} {
            dict set block_arcs $key $value
            dict set estimates $key [through_sram $path_end]
          }
        }
      }
    }
  }
}
dict for {port ends} $other_ends {
  puts "note: $port also reaches [llength [lsort -unique $ends]] endpoints without a check, for example [lindex $ends 0]"
}

# Model arcs, read from the Liberty text. A construct that the loop below
# does not know stops the comparison, or fails the port that it belongs to.
set channel [open $model_lib]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text " " text
regsub -all {\\\n} $text " " text
set tokens [regexp -all -inline {"[^"]*"|[{}();:,]|[^\s"{}();:,]+} $text]

set time_scale ""
set load_scale ""
set templates {}
set model_pins {}
set model_arcs {}
set model_capacitance {}
set unparsed {}
set stack {}
set count [llength $tokens]
set i 0
while {$i < $count} {
  set token [lindex $tokens $i]
  if {$token eq ";"} {
    incr i
    continue
  }
  set context [lindex $stack end]
  set context_type [lindex $context 0]

  # Group end
  if {$token eq "\}"} {
    if {![llength $stack]} {
      check_failed "unbalanced braces in $model_lib"
    }
    set stack [lrange $stack 0 end-1]
    set parent [lindex $stack end]
    switch -- $context_type {
      lu_table_template {
        dict set templates [lindex $context 1] [list $variable $template_index]
      }
      cell_rise - cell_fall - rise_constraint - fall_constraint {
        if {$time_scale eq ""} {
          check_failed "$model_lib has no time_unit ahead of its tables"
        }
        set template [lindex $context 1]
        set values [split [string map {" " ""} [lindex $table_values 0]] ","]
        if {[lsearch -exact [lmap value $values {string is double -strict $value}] 0] >= 0} {
          lappend timing_problems "$context_type values not numbers"
          set values {}
        }
        set values [lmap value $values {expr {$value * $time_scale}}]
        if {$template eq "scalar" && [llength $table_values] == 1 && [llength $values] == 1} {
          dict set timing_tables $context_type [list {} $values]
        } elseif {[dict exists $templates $template] && [llength $table_values] == 1} {
          lassign [dict get $templates $template] template_variable index
          if {$table_index ne ""} {
            set index $table_index
          }
          set index [split [string map {" " ""} $index] ","]
          if {[lsearch -exact [lmap point $index {string is double -strict $point}] 0] >= 0} {
            set index {}
          }
          if {$template_variable ne "total_output_net_capacitance" || [llength $index] < 2 || \
              [llength $index] != [llength $values]} {
            lappend timing_problems "$context_type table over $template_variable with [llength $index] points"
          } else {
            dict set timing_tables $context_type [list $index $values]
          }
        } else {
          lappend timing_problems "$context_type table of template $template not read"
        }
      }
      timing {
        set pin [lindex $parent 1]
        if {[lindex $parent 0] ne "pin"} {
          dict lappend unparsed "" "timing group inside [lindex $parent 0]([lindex $parent 1])"
          set edges {}
        } elseif {$timing_type in {setup_rising hold_rising setup_falling hold_falling recovery_rising removal_rising}} {
          set edges {rise rise_constraint fall fall_constraint}
        } elseif {$timing_type in {rising_edge falling_edge}} {
          set edges {rise cell_rise fall cell_fall}
        } else {
          set edges {}
          dict lappend unparsed $pin "$timing_type arc, which is not compared"
        }
        if {[llength $timing_problems]} {
          dict lappend unparsed $pin "$timing_type: [join $timing_problems {, }]"
        } elseif {[llength $edges]} {
          foreach {edge table} $edges {
            set key [list $pin $timing_type $related_pin $edge]
            if {![dict exists $timing_tables $table]} {
              dict lappend unparsed $pin "$timing_type has no $table"
            } elseif {[dict exists $model_arcs $key]} {
              dict lappend unparsed $pin "two $timing_type arcs to $related_pin"
            } else {
              dict set model_arcs $key [dict get $timing_tables $table]
            }
          }
        }
      }
    }
    incr i
    continue
  }

  # Simple attribute
  set next [lindex $tokens $i+1]
  if {$next eq ":"} {
    set value [string trim [lindex $tokens $i+2] "\""]
    switch -- $context_type/$token {
      library/time_unit {
        if {![dict exists {1ps 1.0 1ns 1000.0} $value]} {
          check_failed "$model_lib: time unit $value"
        }
        set time_scale [dict get {1ps 1.0 1ns 1000.0} $value]
      }
      lu_table_template/variable_1 {
        set variable $value
      }
      pin/direction {
        dict set model_pins [lindex $context 1] $value
      }
      pin/capacitance {
        dict set model_capacitance [lindex $context 1] $value
      }
      pin/rise_capacitance - pin/fall_capacitance {
        dict lappend unparsed [lindex $context 1] "$token not read"
      }
      timing/related_pin {
        set related_pin $value
      }
      timing/timing_type {
        set timing_type $value
      }
      lu_table_template/variable_2 - lu_table_template/variable_3 {
        set variable "$variable and $value"
      }
    }
    incr i 3
    continue
  }
  if {$next ne "("} {
    check_failed "$model_lib: unexpected '$token' before '$next' in [lindex $context 0]([lindex $context 1])"
  }

  # Group or complex attribute
  set arguments {}
  for {set j [expr {$i + 2}]} {$j < $count && [lindex $tokens $j] ne ")"} {incr j} {
    if {[lindex $tokens $j] ne ","} {
      lappend arguments [string trim [lindex $tokens $j] "\""]
    }
  }
  set i [expr {$j + 1}]
  if {[lindex $tokens $i] eq "\{"} {
    lappend stack [list $token [lindex $arguments 0]]
    switch -- $token {
      lu_table_template {
        set variable ""
        set template_index ""
      }
      timing {
        set related_pin ""
        set timing_type ""
        set timing_tables {}
        set timing_problems {}
      }
      cell_rise - cell_fall - rise_constraint - fall_constraint {
        set table_index ""
        set table_values ""
      }
    }
    incr i
    continue
  }
  switch -- $context_type/$token {
    library/capacitive_load_unit {
      lassign $arguments size unit
      if {![dict exists {ff 1.0 pf 1000.0} [string tolower $unit]] || ![string is double -strict $size]} {
        check_failed "$model_lib: capacitive load unit $arguments"
      }
      set load_scale [expr {[dict get {ff 1.0 pf 1000.0} [string tolower $unit]] * $size}]
    }
    lu_table_template/index_1 {
      set template_index [lindex $arguments 0]
    }
    cell_rise/index_2 - cell_fall/index_2 - rise_constraint/index_2 - fall_constraint/index_2 {
      lappend timing_problems "two-dimensional $context_type table"
    }
    cell_rise/index_1 - cell_fall/index_1 - rise_constraint/index_1 - fall_constraint/index_1 {
      set table_index [lindex $arguments 0]
    }
    cell_rise/values - cell_fall/values - rise_constraint/values - fall_constraint/values {
      set table_values $arguments
    }
  }
}
if {[llength $stack]} {
  check_failed "$model_lib ends inside [lindex $stack end 0]"
}
if {$load_scale eq ""} {
  check_failed "$model_lib has no capacitive_load_unit"
}
puts "model: [dict size $model_pins] pins, [dict size $model_arcs] arc values read"

# A reader of the model looks its tables up at the total capacitance of the
# net, which takes in the output pin's own capacitance. Here that is the
# wire inside the block from the output buffer to the pin, so the load of
# the constraints alone would be the wrong point.
proc table_value {table load} {
  lassign $table index values
  if {![llength $index]} {
    return [lindex $values 0]
  }
  for {set k 1} {$k < [llength $index] - 1 && [lindex $index $k] < $load} {incr k} {}
  lassign [lrange $index $k-1 $k] x0 x1
  lassign [lrange $values $k-1 $k] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set largest_capacitance {0 ""}
dict for {key table} $model_arcs {
  set pin [lindex $key 0]
  set capacitance [expr {[dict exists $model_capacitance $pin] ? [dict get $model_capacitance $pin] : 0.0}]
  if {[lindex $table 0] ne "" && $capacitance > [lindex $largest_capacitance 0]} {
    set largest_capacitance [list $capacitance $pin]
  }
  dict set model_arcs $key [table_value $table [expr {$output_load / $load_scale + $capacitance}]]
}
puts [format "model: tables read at %s fF plus the pin's own capacitance, at most %.2f fF (%s)" \
  $output_load [expr {[lindex $largest_capacitance 0] * $load_scale}] [lindex $largest_capacitance 1]]

# Comparison, one row per port and kind of arc, with the later of rising
# and falling data and the larger of their two differences
set rows {}
set failures {}
set compared 0
foreach {groups kinds} [list $input_groups {setup_rising hold_rising} $output_groups {rising_edge}] {
  dict for {group patterns} $groups {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
      lappend failures "$group: no such port in the block"
    }
    foreach port $ports {
      set name [get_full_name $port]
      if {![dict exists $model_pins $name]} {
        lappend failures "$name: no pin in the model"
        continue
      }
      if {[dict exists $unparsed $name]} {
        foreach problem [dict get $unparsed $name] {
          lappend failures "$name: not read ($problem)"
        }
      }

      # Kinds on either side, plus the expected ones
      set pairs {}
      foreach arcs [list $block_arcs $model_arcs] {
        dict for {key value} $arcs {
          if {[lindex $key 0] eq $name} {
            lappend pairs [lrange $key 1 2]
          }
        }
      }
      foreach kind $kinds {
        if {[lsearch -exact -index 0 $pairs $kind] < 0} {
          lappend failures "$name: no $kind arc in the model or the block"
        }
      }
      foreach pair [lsort -unique $pairs] {
        lassign $pair kind related
        set model_values {}
        set block_values {}
        set difference ""
        set estimate 0
        foreach edge {rise fall} {
          set key [list $name $kind $related $edge]
          if {![dict exists $model_arcs $key]} {
            lappend failures "$name: $kind $edge to $related missing from the model"
            continue
          }
          if {![dict exists $block_arcs $key]} {
            lappend failures "$name: $kind $edge to $related missing from the block"
            continue
          }
          set model_value [dict get $model_arcs $key]
          set block_value [dict get $block_arcs $key]
          lappend model_values $model_value
          lappend block_values $block_value
          set estimate [expr {$estimate || [dict get $estimates $key]}]
          set edge_difference [expr {$model_value - $block_value}]
          if {$difference eq "" || abs($edge_difference) > abs($difference)} {
            set difference $edge_difference
          }
          incr compared
          if {abs($edge_difference) > $tolerance} {
            lappend failures [format "%s: %s %s to %s differs by %.1f ps (model %.1f, block %.1f)" \
              $name $kind $edge $related $edge_difference $model_value $block_value]
          }
        }
        if {[llength $model_values] == 2} {
          lappend rows [list $group $name $kind $related [tcl::mathfunc::max {*}$model_values] \
            [tcl::mathfunc::max {*}$block_values] $difference $estimate]
        }
      }
    }
  }
}

# Model pins in the compared groups that the block does not have
dict for {pin direction} $model_pins {
  foreach patterns [concat [dict values $input_groups] [dict values $output_groups]] {
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $pin] && [get_ports -quiet $pin] eq ""} {
        lappend failures "$pin: in the model but not a port of the block"
      }
    }
  }
}

puts [format "\n%-18s %-13s %-8s %10s %10s %10s  %s" Port Arc Clock Model Block Difference Verdict]
set estimate_count 0
foreach row $rows {
  lassign $row group name kind related model_value block_value difference estimate
  set verdict [expr {abs($difference) > $tolerance ? "FAIL" : "ok"}]
  if {$estimate} {
    append verdict ", through an SRAM (estimate)"
    incr estimate_count
  }
  puts [format "%-18s %-13s %-8s %10.1f %10.1f %10.1f  %s" $name $kind $related $model_value $block_value \
    $difference $verdict]
}
puts "$estimate_count of [llength $rows] rows rest on a typical-only SRAM view"

# Worst of each group
puts [format "\n%-14s %-13s %10s %10s %12s  %s" Group Arc Model Block "Largest diff" Port]
foreach group [concat [dict keys $input_groups] [dict keys $output_groups]] {
  foreach kind {setup_rising hold_rising rising_edge} {
    set members [lsearch -all -inline -exact -index 0 [lsearch -all -inline -exact -index 2 $rows $kind] $group]
    if {![llength $members]} {
      continue
    }
    set model_worst [tcl::mathfunc::max {*}[lmap row $members {lindex $row 4}]]
    set block_worst [tcl::mathfunc::max {*}[lmap row $members {lindex $row 5}]]
    set largest [lindex [lsort -real -decreasing -index end [lmap row $members {list {*}$row [expr {abs([lindex $row 6])}]}]] 0]
    puts [format "%-14s %-13s %10.1f %10.1f %12.1f  %s" $group $kind $model_worst $block_worst [lindex $largest 6] \
      [lindex $largest 1]]
  }
}

if {[dict exists $unparsed ""]} {
  foreach problem [dict get $unparsed ""] {
    lappend failures "model: not read ($problem)"
  }
}
foreach line $untimed {
  lappend failures $line
}
puts ""
foreach failure [lrange $failures 0 19] {
  puts "  $failure"
}
if {[llength $failures] > 20} {
  puts "  and [expr {[llength $failures] - 20}] more"
}
if {[llength $failures]} {
  set things [expr {[llength $failures] == 1 ? "arc or port" : "arcs or ports"}]
  check_failed "[llength $failures] $things at $corner missing, unread or more than $tolerance ps off"
}
puts "compare views PASS: $compared arc values at $corner within $tolerance ps of the block's paths"
