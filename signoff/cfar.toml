include = "signoff/cfar.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cfar/results/1_2_yosys.v"
odb = "build/cfar/results/6_final.odb"
gds = "build/cfar/results/6_final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/cfar/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# the kit's 0.04 ns slew limit on these pins is met by no cell
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view sets a 0.04 ns transition limit that no sky130hd cell meets; the pins are held to the SDC's 1.0 ns"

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
