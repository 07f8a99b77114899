# SLVT share of the standard cells in a database
#
# openroad -no_init -exit scripts/vt_share.tcl, with CHECK_ODB set to the
# database. Taps, fill and decap carry no logic and are left out of the
# count, as are the SRAM macros.

set limit_pct 28.0

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "Vt share FAIL: no database in CHECK_ODB"
  exit 1
}
read_db $::env(CHECK_ODB)

array set cells {LVT 0 RVT 0 SLVT 0}
array set excluded {tap 0 fill 0 decap 0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  switch -regexp -- $name {
    {^TAPCELL} { incr excluded(tap) }
    {^FILLER} { incr excluded(fill) }
    {^DECAP} { incr excluded(decap) }
    {_ASAP7_75t_SL$} { incr cells(SLVT) }
    {_ASAP7_75t_L$} { incr cells(LVT) }
    {_ASAP7_75t_R$} { incr cells(RVT) }
    default { lappend unknown $name }
  }
}

set total [expr {$cells(LVT) + $cells(RVT) + $cells(SLVT)}]
puts "standard cells: $total (left out: $excluded(tap) taps, $excluded(fill) fill, $excluded(decap) decap)"
foreach vt {SLVT LVT RVT} {
  puts [format "%-4s %6d  %5.1f%%" $vt $cells($vt) [expr {$total > 0 ? 100.0 * $cells($vt) / $total : 0.0}]]
}

if {[llength $unknown] > 0} {
  puts "Vt share FAIL: no flavor for [llength $unknown] cells ([lsort -unique $unknown])"
  exit 1
}
if {$total == 0} {
  puts "Vt share FAIL: no standard cells"
  exit 1
}
set share [expr {100.0 * $cells(SLVT) / $total}]
if {$share > $limit_pct} {
  puts [format "Vt share FAIL: SLVT %.1f%% of cells, above the limit of %.0f%%" $share $limit_pct]
  exit 1
}
puts [format "Vt share PASS: SLVT %.1f%% of cells, within the limit of %.0f%%" $share $limit_pct]
