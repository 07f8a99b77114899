# Routing: global route with repair, antennas, then detailed route
source flow/setup.tcl
source flow/reports.tcl
set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports
set summary $reports/5_route_summary.txt
file delete $summary

set ::clock_tree_built 1
open_stage $out/4_cts.odb
set_dont_use $dont_use
unset_dont_use {*/HB*xp67_ASAP7_75t_*}
set block [ord::get_db_block]

# Signals on M2 to M7 and clocks on M4 to M7. Nothing is routed above M7,
# where the power straps run. The keep-out's M1 to M4 obstructions are
# already in the database.
set_routing_layers -signal M2-M7 -clock M4-M7

# Most pin-access markers of detailed routing were on M2, which global
# routing had filled to 40% while M4 to M7 stood below 18%. Less capacity
# on M2 and M3 lifts the longer routes.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2

# Global route. Congestion is allowed here only so that an overflowed
# route is written out and stopped below rather than lost.
set congestion_report $reports/5_congestion.rpt
file delete $congestion_report
pin_access
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $congestion_report

# Repair with global-route parasitics. Each repair moves cells, so their
# nets are routed again incrementally. The port budgets count from the
# register nearest the mean clock arrival, which is picked when the
# constraints are read, so they are read again on these parasitics. Read
# before any parasitics, the reference sat 6.3 ps late at SS in run r07.
estimate_parasitics -global_routing
read_sdc constraints/exshaw_nlf.sdc
report_slack_summary $summary "Global route, before repair"
set_placement_padding -global -left 1 -right 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 12
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Routing the repaired nets again took hold at FF from the 10 ps margin to
# -6.9 ps in run r06, so hold is repaired once more on the new routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin 12
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
global_connect
estimate_parasitics -global_routing
report_slack_summary $summary "Global route, after repair"

# Antennas. The technology LEF of ASAP7 states no antenna rules, so this
# normally finds nothing.
if {[check_antennas -report_file $reports/5_global_antennas.txt] > 0} {
  repair_antennas -iterations 5
  check_placement -verbose
  global_connect
}
write_db $out/5_1_grt.odb

# Go on only with no overflow and nearly met timing. Setup usually gains 20
# to 45 ps from global to detailed routing on this kit.
set overflow_cells 0
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  set overflow_cells [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
set setup_wns [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
set channel [open $summary a]
puts $channel "Overflowed gcells at global route: $overflow_cells"
close $channel
if {$overflow_cells > 0} {
  error "global route overflows in $overflow_cells gcells, see $congestion_report"
}
if {$setup_wns < -30.0 || $hold_wns < -10.0} {
  error [format "timing too far off for detailed routing: setup %.1f ps, hold %.1f ps" $setup_wns $hold_wns]
}

# Detailed route. The iteration count is bounded so a run that stops
# converging ends with its markers rather than running on.
detailed_route \
  -output_drc $reports/5_route_drc.rpt \
  -droute_end_iter 40 \
  -drc_report_iter_step 10 \
  -verbose 1

# Antennas again on the final wires
set antenna_rounds 0
while {[check_antennas -report_file $reports/5_route_antennas.txt] > 0 && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 40 -verbose 1
  incr antenna_rounds
}

# The routed database is written before any report, so that a report
# cannot lose two hours of routing. A few markers that the router cannot
# clear are left to the ECO stage, which checks the written database
# afresh and routes their nets again. Many mean a route that did not
# converge, and the flow stops.
set markers [drt::detailed_route_num_drvs]
if {$markers > 50} {
  write_db $out/5_route_markers.odb
} else {
  write_db $out/5_route.odb
}

# Markers, and routed length of signal and clock nets by layer. dbWire
# length does not give the routed length.
utl::redirectStringBegin
report_wire_length -summary -detailed_route
set layer_lengths [utl::redirectStringEnd]
set wire_length 0.0
foreach {line length} [regexp -all -inline -line {^M\d+\s+([0-9.]+)um} $layer_lengths] {
  set wire_length [expr {$wire_length + $length}]
}
if {$wire_length == 0.0} {
  error "no routed length by layer in report_wire_length"
}
set route_report [open $summary a]
puts $route_report "Detailed route markers: $markers"
puts $route_report [format "Wire length: %.0f um" $wire_length]
puts $route_report $layer_lengths
close $route_report
report_area_summary $summary

if {$markers > 50} {
  error "detailed route ends with $markers markers, see $reports/5_route_drc.rpt"
}
