# CLOCKS
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

create_clock -name clk_fabric -period 2000 [get_ports clk_fabric]
set_clock_uncertainty -setup 60 [get_clocks clk_fabric]
set_clock_uncertainty -hold 10 [get_clocks clk_fabric]

# MODE
# Functional mode: the phase roots pass clk_core and clk_fabric, and the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# INTERFACES
source [file join [file dirname [info script]] interfaces.sdc]

# SCAN PORTS
# The test controller holds the shift clocks low outside shift mode
set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

# Outside shift mode the chain pins stand still; half a core period keeps their paths timed
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
