# Floorplan: scan flops, die, SRAMs, monitor keep-out, taps, pins and power grid
source flow/setup.tcl
set out $::env(STAGE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $out/1_synth.v
link_design $design
read_sdc constraints/exshaw_nlf.sdc
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/scan_swap.tcl

# Outline, fixed at RTL freeze. It was sized in run r07 from that
# netlist's area at 54% utilization and 1.4:1, and it stays as it is,
# because the level above places the monitor and both neighbors against
# it. Deriving it again from a smaller netlist shrank it to 179.928 x
# 128.520 um in run r08.
set die_width 181.494
set die_height 129.600
set core_margin 1.08
set m $core_margin
set core_width [expr {$die_width - 2 * $m}]
set core_height [expr {$die_height - 2 * $m}]

# Utilization at synthesis, for the record
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Area: cells %.1f um2, macros %.1f um2, %.1f%% of the core" $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "Die: %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# One tie cell per load
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

source flow/macros.tcl
source flow/keepout.tcl

# Taps, with rows kept 2 um from the SRAMs
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2

source flow/pins.tcl
source flow/pdn.tcl

report_design_area
write_db $out/2_floorplan.odb
