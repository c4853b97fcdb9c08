create_clock -name clk -period 12.195 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

# functional mode, with the reset synchronizer in the path
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(CFAR_SCAN_EN_FREE)]} {
    # scan_en held low in functional mode. The flow leaves it free so that shift paths get hold repair.
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/cfar_common.sdc
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# map stream on clk
set_input_delay {*}$core -max 5.5 $map_inputs
set_input_delay {*}$core -min 0.0 $map_inputs
set_output_delay {*}$core -max 5.5 $map_outputs
set_output_delay {*}$core -min 0.0 $map_outputs

# detection stream on clk
set_input_delay {*}$core -max 4.9 $detection_inputs
set_input_delay {*}$core -min 0.0 $detection_inputs
set_output_delay {*}$core -max 4.9 $detection_outputs
set_output_delay {*}$core -min 0.0 $detection_outputs

# AHB-Lite slave and interrupt on hclk
set_input_delay {*}$fabric -max 10.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 10.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# fabric reset, released synchronously to hclk
set_input_delay {*}$fabric -max 10.0 [get_ports hresetn]
set_input_delay {*}$fabric -min 0.0 [get_ports hresetn]

# test ports at half the period
set_input_delay {*}$core -max 6.0975 [concat $core_scan_inputs $test_controls]
set_input_delay {*}$core -min 0.0 [concat $core_scan_inputs $test_controls]
set_input_delay {*}$fabric -max 10.0 -add_delay $test_controls
set_input_delay {*}$fabric -min 0.0 -add_delay $test_controls
set_input_delay {*}$fabric -max 10.0 $fabric_scan_input
set_input_delay {*}$fabric -min 0.0 $fabric_scan_input
set_output_delay {*}$core -max 6.0975 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_output_delay {*}$fabric -max 10.0 $fabric_scan_output
set_output_delay {*}$fabric -min 0.0 $fabric_scan_output

# core reset
# rst_n is asynchronous and, with test_mode low, reaches only the reset synchronizer.
# Its release is bounded at 10 ns without clock latency, and it has no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

if {[info exists ::env(CFAR_SCAN_EN_FREE)]} {
    # The flow alone leaves scan_en free, for hold repair of the shift paths. No mode times a change
    # of scan_en, since the pattern rules hold it steady for a full test clock period, so repair does
    # not chase the enable's tree at the functional period.
    set_false_path -setup -from [get_ports scan_en]
}
