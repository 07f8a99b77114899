# Synthesis to ASAP7 LVT at SS
yosys -import
source flow/setup.tcl

set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports

# Kit cells and SRAMs as black boxes
foreach lib [concat $libs(SS) $macro_libs] {
  read_liberty -lib $lib
}

# Design
read_slang --threads $::env(THREADS) --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# A synchronizer's output would otherwise take the name of the wire it
# drives outside, and its second flop would lose the _sync path that keeps
# it out of scan
setattr -set keep 1 w:*_sync.q

# Clock gates and SRAMs stay as instantiated
setattr -set keep 1 t:ICG* t:fakeram*

# Generic logic, Booth multipliers and Kogge-Stone carry chains. This is
# the stock synth script without FSM recoding, because a recoded state
# register has no partner in the RTL and the netlist could no longer be
# matched to it register by register. Flops whose input is constant are
# removed. The sign-off RTL check accepts that for flops that are constant
# 0, but it failed on three that were constant 1, so such a flop is
# narrowed out of the RTL instead.
hierarchy -check -top $design
yosys proc
flatten
opt_expr
opt_clean
opt -nodffe -nosdff
opt
wreduce
peepopt
opt_clean
booth
alumacc
share
opt
memory -nomap
opt_clean
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast
opt -purge

# Every flop is named after the RTL signal it drives, so the netlist can
# be matched register by register
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops, LVT. DFFHQx4 is barred because it has no scan twin.
set lvt_libs [lsearch -all -inline $libs(SS) *_LVT_*]
set seq_lib [lsearch -inline $lvt_libs *SEQ*]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Logic mapped for delay at the core clock
set clock_period 941
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints

set liberty_args {}
foreach lib $lvt_libs {
  lappend liberty_args -liberty $lib
}
abc -D $clock_period -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args \
  -script "+strash;dch;map,-B,0.9,{D};topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

# Constants and feed-throughs
setundef -zero
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

# Reports and netlist
set stat_args {}
foreach lib [concat $libs(SS) $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -nohex -nodec $out/1_synth.v
