# SRAM placement
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# An SRAM's M4 pins sit on tracks when its y is a multiple of the M4 pitch.
# Macros flush with the south edge are rounded up to it, those flush with
# the north edge down.
proc track_y {y direction} {
  set pitch 0.048
  return [expr {$direction eq "up" ? ceil($y / $pitch - 1e-6) * $pitch : floor($y / $pitch + 1e-6) * $pitch}]
}

# Position banks: a bay of two columns at the west edge, flush with the
# south edge. The outer column is mirrored so its pins face east, the inner
# one keeps its pins on the west side, and the channel between them holds
# the bank address, read registers and rotator.
set bank_channel 21.0
lassign [master_size fakeram_256x64] bank_width bank_height
lassign [instances_of fakeram_256x64] bank0 bank1 bank2 bank3
set outer_x $core_x0
set inner_x [expr {$core_x0 + $bank_width + $bank_channel}]
set bay_y [track_y $core_y0 up]

# The upper bank of each column stands 0.48 um above the lower one. Its
# lowest pin is 48 nm above its edge, too close to the lower bank's M4
# obstruction if the two abut. The taps' 2 um halo keeps rows out of the gap.
set bank_gap 0.480
set upper_y [expr {$bay_y + $bank_height + $bank_gap}]
place_macro -macro_name $bank0 -location [list $outer_x $bay_y] -orientation MY
place_macro -macro_name $bank1 -location [list $outer_x $upper_y] -orientation MY
place_macro -macro_name $bank2 -location [list $inner_x $bay_y] -orientation R0
place_macro -macro_name $bank3 -location [list $inner_x $upper_y] -orientation R0
set bay_east [expr {$inner_x + $bank_width}]
set bay_north [expr {$upper_y + $bank_height}]

# Cell table at the north edge, 14 um east of the bay so the rows between
# get taps, pins facing west to the walker
set macro_spacing 14.0
lassign [master_size fakeram7_256x32] cell_table_width cell_table_height
set cell_table [instances_of fakeram7_256x32]
set cell_table_x [expr {$bay_east + $macro_spacing}]
place_macro -macro_name $cell_table \
  -location [list $cell_table_x [track_y [expr {$core_y1 - $cell_table_height}] down]] -orientation R0

# Interpolation table in the north-east corner, pins facing west into the
# basis unit
lassign [master_size fakeram7_64x256] table_width table_height
set table [instances_of fakeram7_64x256]
set table_x [expr {$core_x1 - $table_width}]
set table_y [track_y [expr {$core_y1 - $table_height}] down]
place_macro -macro_name $table -location [list $table_x $table_y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
