# BUDGETS
set core_period 10000
set apb_period 10000
set ingress_input_delay 450
set egress_output_delay 500
set apb_delay 4500
set scan_input_delay 4500
set scan_output_delay 4500
set core_to_apb_bound 5000          ;# half a pclk period
set apb_to_core_bound 1000          ;# one functional core period
set reset_bound 1000                ;# raw resets to their synchronizers
set setup_uncertainty 30
set hold_uncertainty 8
set derate 0.05
set sram_derate 0.10                ;# the SRAM has only a typical view
set input_driver BUFx4_ASAP7_75t_L
set output_load 10

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks {clk pclk}]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {clk pclk}]

# MODE
# Shift mode holds scan_en at no constant. It is the test enable of every
# clock gate as well as the scan flops' select, and a constant 1 on a gate's
# test enable stops the timer's clock at that gate, which would leave the
# registers behind it untimed. Left free, scan_en is timed from its port to
# every scan flop and clock gate against the budget below, every scan hop is
# timed, gated or not, and the functional paths are timed at the shift
# period as well.

# DERATES
set_timing_derate -early [expr {1.0 - $derate}] -cell_delay
set_timing_derate -late [expr {1.0 + $derate}] -cell_delay
set_timing_derate -early [expr {1.0 - $derate}] -net_delay
set_timing_derate -late [expr {1.0 + $derate}] -net_delay
set_timing_derate -early [expr {1.0 - $sram_derate}] -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late [expr {1.0 + $sram_derate}] -cell_delay [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
# Timing views are written with sdc_without_driver set, because the driving
# cell would be counted into every arc of the view.
if {![info exists ::sdc_without_driver] || !$::sdc_without_driver} {
    set_driving_cell -lib_cell $input_driver -pin Y [all_inputs]
}
set_load $output_load [all_outputs]

# INGRESS, LINK CREDITS AND EGRESS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ingress [get_ports {rx_valid[*] rx_soc[*] rx_dest[*] rx_data[*]}]
set_input_delay {*}$core -max $ingress_input_delay $ingress
set_input_delay {*}$core -min 0 $ingress
set egress [get_ports {tx_valid[*] tx_soc[*] tx_data[*] rx_credit[*]}]
set_output_delay {*}$core -max $egress_output_delay $egress
set_output_delay {*}$core -min 0 $egress

# APB
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*]}]
set_input_delay {*}$apb -max $apb_delay $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb -max $apb_delay $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN
# The last chain holds the pclk flops and is timed on pclk, the others on clk.
set apb_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
    lappend core_scan_in scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}
set core_scan_in [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core -max $scan_input_delay $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_output_delay [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max $scan_input_delay [get_ports scan_in\[$apb_chain\]]
set_input_delay {*}$apb -min 0 [get_ports scan_in\[$apb_chain\]]
set_output_delay {*}$apb -max $scan_output_delay [get_ports scan_out\[$apb_chain\]]
set_output_delay {*}$apb -min 0 [get_ports scan_out\[$apb_chain\]]
# scan_en's budget counts from clk, and it also reaches the pclk chain's scan
# flops, so those paths cross from clk to pclk. Their bound is one shift
# period, not the half pclk period of the snapshot crossing below: scan_en
# settles at the pclk chain within one shift period of the clk edge that its
# budget counts from, so it must change at least that long before the first
# pclk shift edge. Their hold check goes with the crossings' below.
set scan_enable_to_apb_bound $apb_period
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk] $scan_enable_to_apb_bound

# RESETS
# Each raw reset gets a delay on its own clock, so that it counts as a timed
# port, and the bound below replaces that timing.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
# rst_n and presetn assert asynchronously and reach only reset synchronizers,
# which release them on their own clock. Each path is bounded, not timed to a clock.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $reset_bound
# A synchronizer's removal check on an asynchronous reset has no meaning.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# Core to APB: acknowledges through two-flop synchronizers, and snapshot data
# held in core registers until the acknowledge has passed two pclk flops.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $core_to_apb_bound
# APB to core: requests through two-flop synchronizers, and configuration
# data held in pclk registers until the request has passed two clk flops.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $apb_to_core_bound
# The clocks are asynchronous, so no crossing has a hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same holds the other way.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
