# core clock: the 1.20 GHz speed grade (833 ps). Its sign-off covers the specification's 1.06 GHz
# (943 ps): every bound below is either the core period, which only grows at 943 ps, or a port
# budget in picoseconds that does not move with the clock (doc/integration.rst, speed grade).
set core_period 833
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional operation holds scan_en low. A layout step that sets ::scan_en_free leaves it
# free instead, so that hold repair also sees the shift paths.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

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

# L2 request and return
port_budget $core 425 \
    [get_ports {l2_req_ready l2_rsp_valid l2_rsp_data[*]}] \
    [get_ports {l2_req_valid l2_req_addr[*] l2_rsp_ready}]

# tiler decode, fetch and done
port_budget $core 375 \
    [get_ports {tl_dec_valid tl_dec_addr[*] tl_dec_slot[*] tl_fet_valid tl_fet_addr[*] tl_fet_vertex[*]}] \
    [get_ports {tl_dec_ready tl_fet_ready tl_done_valid tl_done_slot[*]}]

# vertex port
port_budget $core 470 \
    [get_ports {vx_ready}] \
    [get_ports {vx_valid vx_data[*] vx_miss}]

# AHB-Lite
port_budget $fabric 1000 \
    [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}] \
    [get_ports {ahb_readyout ahb_rdata[*] ahb_resp}]

# fabric reset, released synchronously to hclk
set_input_delay {*}$fabric -max [expr {0.4 * 2500}] [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# scan: chains 0 to 34 on clk, chain 35 on hclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
port_budget $core [expr {0.4 * $core_period}] [concat [get_ports scan_en] $core_scan_in] $core_scan_out
port_budget $fabric [expr {0.4 * 2500}] [get_ports {scan_in[35]}] [get_ports {scan_out[35]}]

# rst_n is asynchronous to clk and only feeds the two-flop reset synchronizer, so its path is
# bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk and hclk are asynchronous. Every crossing passes a two-flop synchronizer or a handshake with
# held data, so each path between them is bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
