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

# Die from the synthesized area, scan flops included. Taps and endcaps
# come to about 0.4% of the core, and 0.5% is set aside for them.
set utilization 0.54
set aspect_ratio 1.4
set core_margin 1.08
set tap_share 0.005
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
set core_area [expr {($cell_area + $macro_area) / ($utilization - $tap_share)}]

# Die height H solves (1.4 H - 2 m)(H - 2 m) = core area. The core is then
# snapped to whole rows and sites.
set m $core_margin
set a $aspect_ratio
set b [expr {-2.0 * $m * ($a + 1.0)}]
set c [expr {4.0 * $m * $m - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set row_height 0.270
set site_width 0.054
set core_height [expr {round(($height - 2 * $m) / $row_height) * $row_height}]
set core_width [expr {round(($a * $height - 2 * $m) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]
puts [format "Area: cells %.1f um2, macros %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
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
