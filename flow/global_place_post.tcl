source flow/read_registers.tcl
source flow/scan_stitch.tcl
