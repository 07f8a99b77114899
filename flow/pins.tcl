# Pins in the committed orders. East and west pins alternate between M4
# and M6, north and south pins between M5 and M7.

proc pin_order {side} {
  set file [open flow/pins/$side.txt]
  set names {}
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend names $line
    }
  }
  close $file
  return $names
}

# Spread a side's pins evenly from one end of its span to the other
proc place_side {side layers from to} {
  set names [pin_order $side]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$index % 2}]]
    set width [expr {$layer in {M4 M5} ? 0.024 : 0.032}]
    switch $side {
      west {
        set location [list [expr {double([$die xMin]) / $dbu}] $along]
        set size [list 0.240 $width]
      }
      east {
        set location [list [expr {double([$die xMax]) / $dbu}] $along]
        set size [list 0.240 $width]
      }
      south {
        set location [list $along [expr {double([$die yMin]) / $dbu}]]
        set size [list $width 0.240]
      }
      north {
        set location [list $along [expr {double([$die yMax]) / $dbu}]]
        set size [list $width 0.240]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# Load port on the west edge above the bank bay
place_side west {M4 M6} [expr {$bay_north + 2.0}] [expr {$core_y1 - 2.0}]

# Edge port on the east edge below the interpolation table
place_side east {M4 M6} [expr {$core_y0 + 2.0}] [expr {$table_y - 2.0}]

# Register port, clocks and resets on the north edge, west of the cell table
place_side north {M5 M7} [expr {$core_x0 + 2.0}] [expr {$cell_table_x - 2.0}]

# Test ports on the south edge, east of the bank bay
place_side south {M5 M7} [expr {$bay_east + 2.0}] [expr {$core_x1 - 2.0}]
