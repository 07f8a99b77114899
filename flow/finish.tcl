# Finish: fill, supplies, final views and extracted timing at both corners
source flow/setup.tcl
source flow/reports.tcl
set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports
set summary $reports/6_final_summary.txt
file delete $summary

# Final reports are for the functional mode unless another is asked for
if {![info exists ::env(MODE)]} {
  set ::env(MODE) func
}
set ::clock_tree_built 1
open_stage $out/5_eco.odb
set block [ord::get_db_block]

# Fill every row, in each Vt flavor so every gap matches its neighbors'
# implant. Decap cells are left out because they would be added under
# finished wires and could break spacing to them.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# Database, netlist and DEF before extraction, which drops the router's
# patches. The DEF is only for streaming, so the keep-out's placement
# blockage and routing obstructions are left out of it, because neither
# has a GDS layer.
write_db $out/6_final.odb
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $out/6_final.v
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
write_def $out/6_final.def

# Parasitics from the platform's extraction rules, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef -corner slow $out/6_final.spef
read_spef -corner fast $out/6_final.spef

# The port budgets' reference register is picked when the constraints are
# read, so they are read again on the extracted parasitics
read_sdc constraints/exshaw_nlf.sdc

# Reports
report_slack_summary $summary "Final, $::env(MODE) mode, extracted"
report_clock_summary $summary
report_clock_skew -setup -scenes slow >> $summary
report_clock_skew -hold -scenes fast >> $summary
report_area_summary $summary
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_final_hold.txt
report_cell_usage -verbose -file $reports/6_final_cells.txt

# Static drop on each rail at the slow corner, fed from the M9 pins. The
# platform gives M8 and M9 no resistance, so they take the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach {net voltage} {VDD 0.63 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -corner slow -error_file $reports/6_final_ir_$net.txt
}
