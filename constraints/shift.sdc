# CLOCKS
# Four shift phases a quarter period apart; each reaches its core phase root and the fabric root of its phase
# through that root's clock mux
for {set phase 0} {$phase < 4} {incr phase} {
  set rise [expr {$phase * 1250}]
  create_clock -name scan_clk$phase -period 5000 -waveform [list $rise [expr {$rise + 2500}]] [get_ports scan_clk$phase]
  set_clock_uncertainty -setup 30 [get_clocks scan_clk$phase]
  set_clock_uncertainty -hold 10 [get_clocks scan_clk$phase]
}

# MODE
# Shift mode: every root passes its shift clock and every clock gate is held open by scan_en. The case is set on the
# roots' select outputs, not on scan_en, because the timer takes an ICG whose test enable is held at 1 as passing no
# edge, and every flop below a root gate would go untimed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_pins -hierarchical *u_select/Y]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their own delays get 10% either way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN PORTS
# Chain c shifts on phase c/4
for {set chain 0} {$chain < 16} {incr chain} {
  set phase [at_mean_arrival scan_clk[expr {$chain / 4}]]
  set_input_delay {*}$phase -max 2000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$phase -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$phase -max 2000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$phase -min 0 [get_ports "scan_out\[$chain\]"]
}

source [file join [file dirname [info script]] shift_ports.sdc]

# The roots select the shift clocks, so the functional clock inputs reach no register while the chains shift
set_case_analysis 0 [get_ports {clk_core clk_fabric}]

# Both resets are held inactive while the chains shift, and their synchronizers shift like any other flop.
# They are launched by phase 0 like the functional inputs, so that their paths have a start.
set_input_delay {*}$shift 0 [get_ports {core_rst_n fabric_rst_n}]
set_max_delay -ignore_clock_latency 1250 -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# scan_en stays at 1 while the chains shift. It changes only while every clock is held low, and the test controller
# then waits a shift period before the next edge, so its paths to the clock gates and scan flops of every phase are
# bounded by one period. It has the scan pins' budget against phase 0.
set_input_delay {*}$shift -max 2000 [get_ports scan_en]
set_input_delay {*}$shift -min 0 [get_ports scan_en]
set_max_delay -ignore_clock_latency 5000 -from [get_ports scan_en]
