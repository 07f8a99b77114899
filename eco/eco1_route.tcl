# Detailed route of some of the ECO's nets in a scratch session read from
# DEF. Only the nets of the round get guides, and the router keeps the
# wires of every other net as they are and routes only the round's nets.
# Other nets stay ordinary nets, so that the router checks the new wires
# against them by every rule. Nets with a non-default rule become special
# nets with their shapes as special wires: read from DEF, their tapered
# vias at the pins lose the taper, and the router then reports spacing
# markers on wires that it does not route.
source flow/setup.tcl
set out $::env(STAGE_DIR)
set reports $out/reports

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $out/eco1_placed.def
set block [ord::get_db_block]

# Nets of this round, which lose their wires here
set changed [dict create]
set channel [open $::env(ECO_ROUTE_NETS)]
foreach name [split [string trim [read $channel]] \n] {
  dict set changed $name 1
}
close $channel
dict for {name value} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the DEF"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Guides of those nets only, from the global route of every net
set channel [open $out/eco1_all.guide]
set all_guides [read $channel]
close $channel
set channel [open $out/eco1_route.guide w]
set guided 0
foreach section [split [string map [list "\n)\n" "\x01"] $all_guides] "\x01"] {
  set name [lindex [split [string trimleft $section \n] \n] 0]
  if {[dict exists $changed $name]} {
    puts $channel "[string trimleft $section \n]\n)"
    incr guided
  }
}
close $channel
if {$guided != [dict size $changed]} {
  error "guides for $guided of [dict size $changed] nets to route"
}

# Held nets
set held 0
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $changed [$net getName]] || [$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "Nets held as special wiring: $held, nets of the round: [dict size $changed]"

set_routing_layers -signal M2-M7 -clock M4-M7
read_guides $out/eco1_route.guide
set_thread_count $::env(THREADS)
detailed_route -output_drc $reports/5_eco1_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
puts "Detailed route markers: [drt::detailed_route_num_drvs]"

write_def $::env(ECO_ROUTE_OUT)
