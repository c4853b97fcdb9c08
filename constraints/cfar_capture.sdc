create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

# scan capture mode
set_case_analysis 0 [get_ports scan_en]
# test mode, which bypasses the reset synchronizer so that rst_n is timed as a clk input
set_case_analysis 1 [get_ports test_mode]

source constraints/cfar_common.sdc
source /opt/signoff/sdc.tcl
test_port_delays [at_mean_arrival clk] [at_mean_arrival hclk]
