# Scan shift simulation through every chain of a placed or routed database
#
# openroad -no_init -exit scripts/scan_shift.tcl, from the project's root,
# with CHECK_ODB set to the database and CHECK_OUT to a scratch folder
# (default build/scan_shift). Needs FLOW_HOME, yosys and verilator.

set check_name "scan shift"
source scripts/check_common.tcl

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  check_failed "no database in CHECK_ODB"
}
if {![info exists ::env(FLOW_HOME)]} {
  check_failed "FLOW_HOME must be set"
}
set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/scan_shift"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}]
file mkdir $out
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Chain tracing. A link may pass through buffers and inverters that repair
# inserted, so the tracer walks through them and counts the inversions.
proc is_buffer {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master]
}

proc next_links {net invert} {
  set found {}
  set queue [list [list $net $invert]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net invert
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $invert]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $invert]
      } elseif {[is_buffer $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        set flip [expr {[string match *INV* $master] ? 1 : 0}]
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$invert ^ $flip}]]
      }
    }
  }
  return $found
}

# Chains from the database
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set plusargs {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    check_failed "scan_in\[$chain\] is missing"
  }
  set net [$bterm getNet]
  set invert 0
  set length 0
  set last "scan_in\[$chain\]"
  while {1} {
    set links [next_links $net $invert]
    if {[llength $links] != 1} {
      check_failed "chain $chain: [llength $links] successors after $length flops (last $last), one expected"
    }
    lassign [lindex $links 0] kind object invert
    if {$kind eq "port"} {
      break
    }
    incr length
    if {$length > $scan_flops} {
      check_failed "chain $chain loops"
    }
    set last [$object getName]
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      check_failed "chain $chain: QN of $last is open"
    }
    set invert [expr {!$invert}]
  }
  if {$object ne "scan_out\[$chain\]"} {
    check_failed "chain $chain ends at $object"
  }
  puts [format "chain %d: %d flops, %s" $chain $length [expr {$invert ? "inverting" : "non-inverting"}]]
  lappend plusargs +length$chain=$length +invert$chain=$invert
  incr chained $length
}
puts "scan flops on chains: $chained of $scan_flops"
if {$chained != $scan_flops} {
  check_failed "[expr {$scan_flops - $chained}] scan flops are on no chain"
}

# Netlist, without the physical-only cells
set physical {}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend physical [$master getName]
  } else {
    lappend masters [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out/netlist.v

# Cell models from the kit's Liberty. Yosys leaves out the clock gate, so
# its model is written here: a latch open while CLK is low, as in the kit.
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set read {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_folder/asap7sc7p5t_${group}_${vt}_TT_nldm_*] {
      append read "read_liberty -ignore_miss_func $lib; "
    }
  }
}
run yosys yosys -q -p "$read write_verilog -noattr $out/cells.v"

set gates [open $out/clock_gates.sv w]
foreach master [lsort -unique $masters] {
  if {[string match ICG* $master]} {
    puts $gates "module $master (input CLK, input ENA, input SE, output GCLK);"
    puts $gates "  reg enable_latched;"
    puts $gates "  always_latch if (!CLK) enable_latched = ENA | SE;"
    puts $gates "  assign GCLK = CLK & enable_latched;"
    puts $gates "endmodule"
  }
}
close $gates

# Build and shift. Verilator's DFG pass and an optimized C++ build take
# over seven minutes at this size, and two without them.
file delete -force $out/obj
set start [clock milliseconds]
run verilator verilator --binary --timing -j $threads -fno-dfg \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style \
  --top-module exshaw_nlf_scan_tb --Mdir $out/obj -o scan_tb \
  tb/exshaw_nlf_scan_tb.sv $out/netlist.v $out/cells.v $out/clock_gates.sv {*}[glob models/*.sv]
set built [clock milliseconds]
set log [run simulation $out/obj/scan_tb {*}$plusargs]
set done [clock milliseconds]
puts $log
puts [format "verilator build %.1f s, shift %.1f s" [expr {($built - $start) / 1000.0}] [expr {($done - $built) / 1000.0}]]

if {![regexp -line {^SCAN PASS$} $log] || [regexp {SCAN FAIL} $log]} {
  check_failed "a chain did not shift"
}
puts "scan shift PASS"
