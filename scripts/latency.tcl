# First-edge latency of the sustained workload, from the testbench and its probe
#
# tclsh scripts/latency.tcl, from the project's root. LATENCY_OUT names a
# scratch folder (default build/latency), LATENCY_START the start signal and
# LATENCY_PLUSARGS the testbench run (default +test=workload).

set check_name "latency"
source scripts/check_common.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set out [setting LATENCY_OUT build/latency]
set jobs [setting LATENCY_JOBS 2]
set start_signal [setting LATENCY_START exshaw_nlf_tb.dut.u_regs.run_start]
set plusargs [setting LATENCY_PLUSARGS +test=workload]
file mkdir $out
file delete -force $out/obj

# Build
set sources [concat [run jq jq -r {.files[]} design.json] [lsort [glob models/*.sv]] \
  [run jq jq -r {.bench.files[]} design.json] tb/exshaw_nlf_latency_probe.sv]
set period [run jq jq -r {.clocks[0].period_ns} design.json]
set begin [clock milliseconds]
run verilator verilator --binary --timing -j $jobs --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -DLATENCY_START=$start_signal \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $out/obj -o latency_tb {*}$sources
set built [clock milliseconds]

# Run
set log [run simulation $out/obj/latency_tb {*}$plusargs +latency +period_ns=$period]
set done [clock milliseconds]
set file [open $out/latency.log w]
puts $file $log
close $file
puts $log
puts [format "verilator build %.1f s, run %.1f s" [expr {($built - $begin) / 1000.0}] [expr {($done - $built) / 1000.0}]]

# Workload and probe lines
if {![regexp -line {^exshaw_nlf_tb: test workload,} $log]} {
  check_failed "the testbench did not run the workload"
}
if {![regexp -line {^BENCH PASS$} $log] || [regexp {BENCH FAIL} $log]} {
  check_failed "the workload run did not pass"
}
if {![regexp -line {^FIGURE issue_pct ([0-9.]+)$} $log -> issue_pct]} {
  check_failed "no issue_pct line"
}
if {![regexp -line {^FIGURE cycles ([0-9]+)$} $log -> bench_cycles]} {
  check_failed "no cycles line"
}
if {[regexp -line {^LATENCY FAIL (.*)$} $log -> reason]} {
  check_failed $reason
}
foreach event {start issue survivor edge} {
  if {![regexp -line "^LATENCY $event (\[0-9\]+)\$" $log -> at($event)]} {
    check_failed "no $event event in the run"
  }
}

# Figures
set rows [list \
  "Start to the first issued group"            [expr {$at(issue) - $at(start)}] \
  "Start to the first survivor in the FIFO"    [expr {$at(survivor) - $at(start)}] \
  "Start to the first edge_o_valid"            [expr {$at(edge) - $at(start)}] \
  "Survivor written to edge_o_valid"           [expr {$at(edge) - $at(survivor)}]]
puts ""
puts "First-edge latency, workload ($plusargs), start $start_signal"
puts [format "%-42s %s" Interval "Cycles"]
foreach {interval cycles} $rows {
  puts [format "%-42s %d" $interval $cycles]
}
puts "workload: issue_pct $issue_pct, $bench_cycles cycles"
puts "latency PASS"
