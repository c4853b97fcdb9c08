create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

# scan shift mode
set_case_analysis 1 [get_ports scan_en]
# test mode, which bypasses the reset synchronizer
set_case_analysis 1 [get_ports test_mode]
# rst_n held inactive, because in test mode it reaches every core flip-flop directly
set_case_analysis 1 [get_ports rst_n]

source constraints/cfar_common.sdc
source /opt/signoff/sdc.tcl
test_port_delays [at_mean_arrival clk] [at_mean_arrival hclk]
