# Four-state simulation of the RTL in Icarus: no unknown output after reset
#
# tclsh scripts/fourstate.tcl, from the project's root, with CHECK_OUT naming
# a scratch folder (default build/fourstate).

set check_name "four-state"
source scripts/check_common.tcl

set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/fourstate"}]
file mkdir $out
file delete -force $out/fourstate.vvp

# Icarus widens the sensitivity of always_comb blocks that select constant
# parts of an array, and says "sorry" for each. The result is unchanged.
set sources [concat [run jq jq -r {.files[]} design.json] [lsort [glob models/*.sv]] tb/exshaw_nlf_fourstate_tb.sv]
set start [clock milliseconds]
set log [run iverilog iverilog -g2012 -o $out/fourstate.vvp -s exshaw_nlf_fourstate_tb {*}$sources]
set notes 0
foreach line [split $log "\n"] {
  if {[string match "*sorry: constant selects in always_\* processes*" $line]} {
    incr notes
  } elseif {$line ne ""} {
    puts $line
  }
}
puts "iverilog: $notes notes on constant selects in always_comb"

set compiled [clock milliseconds]
set log [run vvp vvp -n $out/fourstate.vvp]
set done [clock milliseconds]
puts $log
puts [format "iverilog %.1f s, simulation %.1f s" [expr {($compiled - $start) / 1000.0}] [expr {($done - $compiled) / 1000.0}]]

if {![regexp -line {^FOURSTATE PASS$} $log] || [regexp {FOURSTATE FAIL} $log]} {
  check_failed "unknown outputs after reset, or the run did not finish"
}
puts "four-state PASS"
