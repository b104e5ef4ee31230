# FUNCTIONAL PORTS IN SHIFT
# The tester holds the functional inputs and masks the functional outputs while the chains shift. They are
# timed against phase 0 with a quarter period less a margin, so that every phase's first edge still fits.
set shift [at_mean_arrival scan_clk0]
set functional_inputs [get_ports {l1_req_valid* l1_req_vpn* l1_req_asid* l1_req_tag* l1_rsp_ready* axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* shootdown_valid shootdown_scope* shootdown_asid* shootdown_vpn* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set functional_outputs [get_ports {l1_req_ready* l1_rsp_valid* l1_rsp_tag* l1_rsp_ppn* l1_rsp_perm* l1_rsp_page_2m* l1_rsp_fault* axi_arvalid axi_arid* axi_araddr* axi_rready shootdown_ready ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$shift -add_delay -max 500 $functional_inputs
set_input_delay {*}$shift -add_delay -min 0 $functional_inputs
set_output_delay {*}$shift -add_delay -max 500 $functional_outputs
set_output_delay {*}$shift -add_delay -min 0 $functional_outputs
