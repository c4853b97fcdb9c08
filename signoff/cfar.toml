include = "signoff/cfar.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cfar/results/1_2_yosys.v"
odb = "build/cfar/results/6_final.odb"
gds = "build/cfar/results/6_final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[mode]]
name = "func"
sdc = ["constraints/cfar_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfar_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cfar_capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
