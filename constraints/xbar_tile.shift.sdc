# BUDGETS
set clock_period 10000
set spine_input_delay 600           ;# spine register to the farthest tile pin
set spine_input_min 60              ;# the top pads its taps up to this
set credit_output_delay 550         ;# tile pin to the credit register at the top
set egress_output_delay 650         ;# tile pin through the east strip to tx_*
set reset_input_delay 600           ;# one copy of the reset pipeline per tile, beside it
set static_input_delay 50           ;# tile_index is tied off at the top
set scan_input_delay 5200           ;# the plane's 4500, the top's hop to tile 7 and the clock offset
set scan_enable_input_delay 6500    ;# the plane's 4500 and the top's scan_en tree
set scan_input_min 40               ;# the top's hop into tile 0 is about 50 ps at FF, with no padding
set scan_output_delay 5200          ;# as scan_in, for a chain run straight back to the south pins
set setup_uncertainty 30
set hold_uncertainty 8
set derate 0.05
set input_driver BUFx4_ASAP7_75t_L
set output_load 10

# CLOCK
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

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

# DRIVERS AND LOADS
# Timing views are written with sdc_without_driver set, because the driving
# cell would be counted into every arc of the view.
if {![info exists ::sdc_without_driver] || !$::sdc_without_driver} {
    set_driving_cell -lib_cell $input_driver -pin Y [all_inputs]
}
set_load $output_load [all_outputs]

# SPINE AND RESET
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set west_inputs [get_ports {sp_valid[*] sp_soc[*] sp_dest[*] sp_data[*]}]
set_input_delay {*}$outside -max $spine_input_delay $west_inputs
set_input_delay {*}$outside -min $spine_input_min $west_inputs
set_input_delay {*}$outside -max $reset_input_delay [get_ports rst_n]
set_input_delay {*}$outside -min $spine_input_min [get_ports rst_n]
# The output number is a constant tied off at the top. The sign-off limits
# refuse a zero budget, so it gets a small one.
set_input_delay {*}$outside -max $static_input_delay [get_ports {tile_index[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tile_index[*]}]

# CROSSPOINT CREDITS
set_output_delay {*}$outside -max $credit_output_delay [get_ports {xp_credit[*]}]
set_output_delay {*}$outside -min 0 [get_ports {xp_credit[*]}]

# EGRESS
set egress [get_ports {out_valid out_soc out_data[*]}]
set_output_delay {*}$outside -max $egress_output_delay $egress
set_output_delay {*}$outside -min 0 $egress

# SCAN
set_input_delay {*}$outside -max $scan_enable_input_delay [get_ports scan_en]
set_input_delay {*}$outside -max $scan_input_delay [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $spine_input_min [get_ports scan_en]
set_input_delay {*}$outside -min $scan_input_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_output_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
