# CLOCKS
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

create_clock -name clk_fabric -period 2000 [get_ports clk_fabric]
set_clock_uncertainty -setup 60 [get_clocks clk_fabric]
set_clock_uncertainty -hold 10 [get_clocks clk_fabric]

for {set phase 0} {$phase < 4} {incr phase} {
  set rise [expr {$phase * 1250}]
  create_clock -name scan_clk$phase -period 5000 -waveform [list $rise [expr {$rise + 2500}]] [get_ports scan_clk$phase]
  set_clock_uncertainty -setup 30 [get_clocks scan_clk$phase]
  set_clock_uncertainty -hold 10 [get_clocks scan_clk$phase]
}

# The phase roots pass either the functional clocks or the shift clocks, never both
set_clock_groups -physically_exclusive -group {clk_core clk_fabric} -group {scan_clk0 scan_clk1 scan_clk2 scan_clk3}

# MODE
# test_mode and scan_en stay free in the layout's copy, so that placement and repair see the functional and the
# shift paths at once, and shift paths get hold repair; the sign-off modes hold them by case analysis

# INTERFACES
source [file join [file dirname [info script]] interfaces.sdc]

# SCAN PORTS
for {set chain 0} {$chain < 16} {incr chain} {
  set phase [at_mean_arrival scan_clk[expr {$chain / 4}]]
  set_input_delay {*}$phase -max 2000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$phase -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$phase -max 2000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$phase -min 0 [get_ports "scan_out\[$chain\]"]
}

# scan_en and test_mode change only while the tester holds every clock low, and get the scan pins' budget
set scan [at_mean_arrival scan_clk0]
set_input_delay {*}$scan -max 2000 [get_ports {scan_en test_mode}]
set_input_delay {*}$scan -min 0 [get_ports {scan_en test_mode}]

# The functional ports' shift budgets too, beside their own clocks' below, so that repair sees their hold in shift
source [file join [file dirname [info script]] shift_ports.sdc]
