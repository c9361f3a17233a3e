# times in ps, capacitances in fF

# clocks
create_clock -name clk_core -period 1250 [get_ports clk_core]
# clk_reg is the divide-by-two of clk_core, rising with it at the pins, so paths between the two are timed as synchronous
create_clock -name clk_reg -period 2500 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]
# the two clock pins may differ by up to 10 ps at every corner (integration notes), which the
# paths between the clocks carry on top of the capture clock's own uncertainty
set_clock_uncertainty -setup 40 -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_clock_uncertainty -setup 70 -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_clock_uncertainty -hold 18 -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_clock_uncertainty -hold 18 -from [get_clocks clk_core] -to [get_clocks clk_reg]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode holds scan shift and test mode off
set_case_analysis 0 [get_ports scan_en]
# test mode off also puts the reset synchronizers back in the reset paths
set_case_analysis 0 [get_ports test_mode]

# electrical limits
set_max_transition 80 [current_design]
set_max_transition -clock_path 40 [all_clocks]
set_max_fanout 24 [current_design]

# ports
set north_inputs [get_ports {vtx_valid vtx_slot[*] vtx_record[*] tri_valid tri_slot0[*] tri_slot1[*] tri_slot2[*] tri_bbox[*]}]
set north_outputs [get_ports {vtx_ready tri_ready}]
set south_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid[*] m_axi_bresp[*]}]
set south_outputs [get_ports {m_axi_awvalid m_axi_awid[*] m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*]
  m_axi_awcache[*] m_axi_awprot[*] m_axi_awqos[*] m_axi_wvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_bready}]
set west_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_awprot[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_arprot[*] s_axil_rready scan_in[*]}]
set west_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid
  s_axil_rdata[*] s_axil_rresp[*] irq scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 $north_outputs
set_load 8.0 $south_outputs
set_load 8.0 $west_outputs

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock [at_mean_arrival clk_reg]

# north edge, culler streams
set_input_delay {*}$core_clock -max 500 $north_inputs
set_input_delay {*}$core_clock -min 0 $north_inputs
set_output_delay {*}$core_clock -max 500 $north_outputs
set_output_delay {*}$core_clock -min 0 $north_outputs

# south edge, fabric write port
set_input_delay {*}$core_clock -max 625 $south_inputs
set_input_delay {*}$core_clock -min 0 $south_inputs
set_output_delay {*}$core_clock -max 625 $south_outputs
set_output_delay {*}$core_clock -min 0 $south_outputs

# west edge, register port and scan
set_input_delay {*}$reg_clock -max 1100 $west_inputs
set_input_delay {*}$reg_clock -min 0 $west_inputs
set_output_delay {*}$reg_clock -max 1100 $west_outputs
set_output_delay {*}$reg_clock -min 0 $west_outputs

# resets
# both resets are asynchronous at their pins and enter two-stage synchronizers, so the pin's wire is bounded and has no hold check
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]
set_max_delay -ignore_clock_latency 1250 -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# on-chip variation on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the memories have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# aging by the corner's role
switch -- $::env(SIGNOFF_ROLE) {
  slow {
    set_timing_derate -late 1.113 -cell_delay
    set_timing_derate -late 1.166 -cell_delay [get_lib_cells */fakeram7_*]
  }
  fast {
    # for hold the capture clock is the late one
    set_timing_derate -late -clock 1.113 -cell_delay
  }
  typical {}
  default {
    error "SIGNOFF_ROLE $::env(SIGNOFF_ROLE) is none of slow, typical, fast"
  }
}
