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

# AHB-Lite inputs that no register needs
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave treats NONSEQ and SEQ alike, so only htrans[1] is decoded, and the widest register field ends at bit 26"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# two-flop synchronizers: the handshake's request and acknowledge, the interrupt level and the core
# reset state
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.req", "u_cfar_regs.ack", "u_cfar_regs.core_irq", "u_reset_sync.synced"]
reason = "each is one register into a sync_2ff of the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through reset_sync; the scan modes time it as an input or hold it"

# handshake payloads
[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.req_addr", "u_ahb_bridge.req_write", "u_ahb_bridge.req_wdata"]
to = ["u_cfar_regs.addr", "u_cfar_regs.write", "u_cfar_regs.wdata"]
reason = "the bridge holds them from before the request rises until the acknowledge returns, and the register slave takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfar_regs.ack_rdata", "u_cfar_regs.ack_error"]
to = ["u_ahb_bridge.hrdata", "u_ahb_bridge.answer_error"]
reason = "the register slave holds them from before the acknowledge rises until the request falls, and the bridge takes them on the synchronized acknowledge"
