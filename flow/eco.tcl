# ECO on the routed database: timing repair with extracted parasitics,
# then incremental routing of the nets that changed
source flow/setup.tcl
source flow/reports.tcl
set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports
set summary $reports/5_3_eco_summary.txt
file delete $summary

set ::clock_tree_built 1
open_stage $out/5_route.odb
set_dont_use $dont_use
unset_dont_use {*/HB*xp67_ASAP7_75t_*}
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2

# Extracted parasitics for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/5_3_eco_before.spef
read_spef -corner slow $reports/5_3_eco_before.spef
read_spef -corner fast $reports/5_3_eco_before.spef
report_slack_summary $summary "Routed, extracted, before the ECO"

# Margins cover the gap between the flow's extraction and the sign-off
# command's, which was a few ps on the routed block
set setup_wns [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
if {$setup_wns >= 10.0 && $hold_wns >= 5.0} {
  puts "ECO: nothing to repair (setup $setup_wns ps, hold $hold_wns ps)"
  write_db $out/5_3_eco.odb
  exit
}

# Every net whose pins change or move loses its wires and is routed again
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
set_placement_padding -global -left 1 -right 1
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $changed_nets] nets routed again"
global_route -end_incremental
global_connect

detailed_route \
  -output_drc $reports/5_3_eco_drc.rpt \
  -droute_end_iter 20 \
  -verbose 1

set markers [drt::detailed_route_num_drvs]
if {$markers > 0} {
  write_db $out/5_3_eco_markers.odb
  error "ECO routing ends with $markers markers, see $reports/5_3_eco_drc.rpt"
}
write_db $out/5_3_eco.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/5_3_eco_after.spef
read_spef -corner slow $reports/5_3_eco_after.spef
read_spef -corner fast $reports/5_3_eco_after.spef
report_slack_summary $summary "Routed, extracted, after the ECO"
report_area_summary $summary
