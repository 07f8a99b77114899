# Slack and clock figures of one stage's database in one sign-off mode
source flow/setup.tcl
source flow/reports.tcl
set out $::env(STAGE_DIR)
set stage $::env(STAGE)
set summary $out/reports/${stage}_$::env(MODE).txt
file mkdir $out/reports
file delete $summary

set ::clock_tree_built 1
open_stage $out/$stage.odb

# Extracted parasitics once routed, placement estimates before
if {[file exists $out/$stage.spef]} {
  set spef $out/$stage.spef
} elseif {$stage ne "4_cts"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $out/reports/${stage}.spef
  write_spef $spef
}
if {[info exists spef]} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

report_slack_summary $summary "$stage, $::env(MODE) mode"
report_clock_summary $summary
report_area_summary $summary
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/reports/${stage}_$::env(MODE)_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/reports/${stage}_$::env(MODE)_hold.txt
