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

# L1 PORTS (clk_core)
set core [at_mean_arrival clk_core]
set l1_inputs  [get_ports {l1_req_valid* l1_req_vpn* l1_req_asid* l1_req_tag* l1_rsp_ready*}]
set l1_outputs [get_ports {l1_req_ready* l1_rsp_valid* l1_rsp_tag* l1_rsp_ppn* l1_rsp_perm* l1_rsp_page_2m* l1_rsp_fault*}]
set_input_delay {*}$core -max 550 $l1_inputs
set_input_delay {*}$core -min 0 $l1_inputs
set_output_delay {*}$core -max 500 $l1_outputs
set_output_delay {*}$core -min 0 $l1_outputs

# AXI4 READ MASTER (clk_core)
set axi_inputs  [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp*}]
set axi_outputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_rready}]
set_input_delay {*}$core -max 390 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 390 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# SHOOTDOWN (clk_core)
set shootdown_inputs [get_ports {shootdown_valid shootdown_scope* shootdown_asid* shootdown_vpn*}]
set_input_delay {*}$core -max 390 $shootdown_inputs
set_input_delay {*}$core -min 0 $shootdown_inputs
set_output_delay {*}$core -max 390 [get_ports shootdown_ready]
set_output_delay {*}$core -min 0 [get_ports shootdown_ready]

# AHB-LITE (clk_fabric)
set fabric [at_mean_arrival clk_fabric]
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 900 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 900 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# CROSSINGS
# The AHB crossing is a four-phase request/acknowledge handshake with two-flop synchronizers, and address, data
# and read data are held while the request or acknowledge is up. One core period keeps them ahead of the
# synchronized handshake; hold is meaningless between unrelated clocks.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# Both resets are asserted asynchronously and pass two-flop synchronizers in each domain that uses them. Each
# is launched by the clock of its own domain at the ports' mean arrival, so that its paths have a start; the
# bound of one core period keeps the release inside one cycle of the first stage.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$fabric 0 [get_ports fabric_rst_n]
set_max_delay -ignore_clock_latency 1111 -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
