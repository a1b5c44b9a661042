# shift clocks, both at 100 MHz. The crossing and reset bounds below stay one period of the core
# clock's speed grade (833 ps, as in the functional constraints).
set core_period 833
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 60 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode holds scan_en high, so every scan flop loads from its chain and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their own delays carry 10% each way.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

proc port_budget {reference budget inputs outputs} {
    set_input_delay {*}$reference -max $budget $inputs
    set_input_delay {*}$reference -min 0 $inputs
    set_output_delay {*}$reference -max $budget $outputs
    set_output_delay {*}$reference -min 0 $outputs
}

# scan: chains 0 to 34 on clk, chain 35 on hclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
port_budget $core 4000 [concat [get_ports scan_en] $core_scan_in] $core_scan_out
port_budget $fabric 4000 [get_ports {scan_in[35]}] [get_ports {scan_out[35]}]

# functional ports, at 40% of the shift period
port_budget $core 4000 \
    [get_ports {l2_req_ready l2_rsp_valid l2_rsp_data[*] tl_dec_valid tl_dec_addr[*] tl_dec_slot[*] tl_fet_valid tl_fet_addr[*] tl_fet_vertex[*] vx_ready}] \
    [get_ports {l2_req_valid l2_req_addr[*] l2_rsp_ready tl_dec_ready tl_fet_ready tl_done_valid tl_done_slot[*] vx_valid vx_data[*] vx_miss}]
port_budget $fabric 4000 \
    [get_ports {hresetn ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}] \
    [get_ports {ahb_readyout ahb_rdata[*] ahb_resp}]

# rst_n is asynchronous to clk and only feeds the two-flop reset synchronizer, so its path is
# bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk and hclk are asynchronous in shift too. Every crossing passes a two-flop synchronizer or a
# handshake with held data, so each path between them is bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
