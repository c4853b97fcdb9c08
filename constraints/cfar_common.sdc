set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# drive and load at the ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays get twice the standard derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# The run-time SRAM view drops the 0.04 ns limit on its address and mask pins, which no cell meets.
# Those pins are held to this limit instead.
set_max_transition 1.0 [current_design]

# port groups
set map_inputs [get_ports {s_axis_map_tdata[*] s_axis_map_tvalid s_axis_map_tlast s_axis_map_tuser}]
set map_outputs [get_ports s_axis_map_tready]
set detection_inputs [get_ports m_axis_det_tready]
set detection_outputs [get_ports {m_axis_det_tdata[*] m_axis_det_tvalid m_axis_det_tlast}]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_scan_input [get_ports {scan_in[7]}]
set fabric_scan_output [get_ports {scan_out[7]}]
set test_controls [get_ports {scan_en test_mode}]

# crossings between clk and hclk
# The clocks are asynchronous. Every crossing goes through a two-stage synchronizer or carries a payload
# held stable under a handshake, so it gets a 10 ns bound without clock latency and no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# port delays of the test modes, half of the 40 ns period on every port
proc test_port_delays {core fabric} {
    global map_inputs map_outputs detection_inputs detection_outputs ahb_inputs ahb_outputs
    global core_scan_inputs core_scan_outputs fabric_scan_input fabric_scan_output test_controls
    set core_inputs [concat $map_inputs $detection_inputs $core_scan_inputs $test_controls [get_ports rst_n]]
    set fabric_inputs [concat $ahb_inputs $fabric_scan_input [get_ports hresetn]]
    set core_outputs [concat $map_outputs $detection_outputs $core_scan_outputs]
    set fabric_outputs [concat $ahb_outputs $fabric_scan_output]

    set_input_delay {*}$core -max 20.0 $core_inputs
    set_input_delay {*}$core -min 0.0 $core_inputs
    set_input_delay {*}$fabric -max 20.0 $fabric_inputs
    set_input_delay {*}$fabric -min 0.0 $fabric_inputs
    set_input_delay {*}$fabric -max 20.0 -add_delay $test_controls
    set_input_delay {*}$fabric -min 0.0 -add_delay $test_controls
    set_output_delay {*}$core -max 20.0 $core_outputs
    set_output_delay {*}$core -min 0.0 $core_outputs
    set_output_delay {*}$fabric -max 20.0 $fabric_outputs
    set_output_delay {*}$fabric -min 0.0 $fabric_outputs
}
