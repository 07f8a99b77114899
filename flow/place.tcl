# Placement: scan stitching, global placement, repair and legalization
source flow/setup.tcl
set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports

open_stage $out/2_floorplan.odb
set_dont_use $dont_use

# Signals on M2 to M7, clocks from M4. Routability-driven placement reads
# these too.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# A first placement only orders the scan chains
set density 0.62
global_placement -skip_io -density $density
source flow/scan_stitch.tcl

# Port buffers, then the placement proper
buffer_ports
global_placement -timing_driven -routability_driven -density $density

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Setup at the slow corner
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Supplies of the buffers and resized cells added here
global_connect

# Stop on an illegal macro or an unconnected supply
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && ([$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax])} {
    error "macro [$inst getName] lies outside the die"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# Reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.txt
report_tns > $reports/3_place_summary.txt
report_wns >> $reports/3_place_summary.txt
report_worst_slack -max >> $reports/3_place_summary.txt
report_design_area >> $reports/3_place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/3_place_summary.txt

write_db $out/3_place.odb
