# Exshaw-NLF constraints for the func and shift modes, in ps and fF

# Mode. The flow itself runs with neither, which leaves scan_en and
# scan_mode free so that placement and repair see the shift paths as well.
if {[info exists MODE]} {
  set mode $MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode flow
}
set shift [expr {$mode eq "shift"}]

# Core clock
create_clock -name clk -period [expr {$shift ? 10000 : 941}] [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register-port clock
create_clock -name reg_clk -period [expr {$shift ? 10000 : 4000}] [get_ports reg_clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode
if {$mode eq "func"} {
  # Scan is idle in operation: the scan multiplexers pass functional data,
  # clock gates follow their enables and the reset synchronizers are in use
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
} elseif {$shift} {
  # Shift holds scan_en and scan_mode high, so every flop loads its scan
  # input and the reset pins act directly
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Load port, west edge
set load_inputs [get_ports {load_i_valid load_i_data[*]}]
set_input_delay {*}$core_clock -max [expr {$shift ? 3000 : 500}] $load_inputs
set_input_delay {*}$core_clock -min 0 $load_inputs
set_output_delay {*}$core_clock -max [expr {$shift ? 3000 : 450}] [get_ports load_o_ready]
set_output_delay {*}$core_clock -min 0 [get_ports load_o_ready]

# Edge port, east edge
set edge_outputs [get_ports {edge_o_valid edge_o_data[*]}]
set_input_delay {*}$core_clock -max [expr {$shift ? 3000 : 380}] [get_ports edge_i_ready]
set_input_delay {*}$core_clock -min 0 [get_ports edge_i_ready]
set_output_delay {*}$core_clock -max [expr {$shift ? 3000 : 360}] $edge_outputs
set_output_delay {*}$core_clock -min 0 $edge_outputs

# Register port, north edge
set register_inputs [get_ports {reg_i_req reg_i_write reg_i_addr[*] reg_i_wdata[*]}]
set register_outputs [get_ports {reg_o_ack reg_o_rdata[*]}]
set_input_delay {*}$register_clock -max [expr {$shift ? 3000 : 1800}] $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max [expr {$shift ? 3000 : 1800}] $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Scan chains, seven on clk and the last on reg_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 3000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 3000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$register_clock -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_clock -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[7]}]

if {$mode eq "func"} {
  # Scan inputs reach only the flops' scan inputs, which are deselected
  # outside shift
  set_false_path -from [get_ports {scan_in[*]}]

  # Scan outputs carry the last flop of each chain, which means nothing
  # outside shift
  set_false_path -to [get_ports {scan_out[*]}]
} elseif {$mode eq "flow"} {
  # The flow times everything at the func period, where the 3 ns shift
  # budgets of the scan ports cannot be met. Only their setup is left out,
  # so that hold repair still sees the path from scan_in to the first flop.
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# Clock crossings. The register port's request and acknowledge pass
# through two-flop synchronizers and its address and data are held while
# they cross, so each crossing only needs its wire kept within one core
# period, and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Reset pins are asynchronous and reach only reset synchronizers, or in
# shift the logic directly. Their wires are bounded like a crossing.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
