# Hand-off views: abstract LEF, and Liberty of one corner per session
source flow/setup.tcl
set out $::env(STAGE_DIR)
set corner $::env(CORNER)

# One corner only. With both loaded, the fast model would take the slow
# clock-to-output.
set_thread_count $::env(THREADS)
foreach lib [concat $libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $out/6_final.odb

# The constraints without their input drivers. write_timing_model would
# otherwise count the clock port's driving cell into every arc, and the
# level above gives its own drivers.
set ::clock_tree_built 1
set ::env(MODE) func
set channel [open constraints/exshaw_nlf.sdc]
set constraints [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $constraints "" constraints
set views_sdc $out/reports/views_$corner.sdc
set channel [open $views_sdc w]
puts -nonewline $channel $constraints
close $channel
read_sdc $views_sdc
read_spef $out/6_final.spef

write_timing_model -library_name ${design}_[string tolower $corner] $out/${design}_[string tolower $corner].lib

# The abstract LEF does not depend on the corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_sdc $out/$design.sdc
}
