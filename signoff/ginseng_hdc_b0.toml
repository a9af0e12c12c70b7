# B0, the 165 MHz grade: A1's function (rtl/ with every change of eco/,
# and A1's bench) on a layout of its own in A0's footprint (design plan, B0).
# Same limits as A0 with the faster core and DAC clocks, and a frozen table
# against A0 that keeps what the chip's floorplan sees of the block.
include = "signoff/ginseng_hdc_b0.limits.toml"
name = "ginseng_hdc_b0"
design = "design_b0.json"
patience = 3

[files]
synth = "build/b0/synth/ginseng_hdc.v"
def = "build/b0/layout/final.def"
gds = "build/b0/layout/final.gds"

[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "B0 is a new layout, all layers, that drops in where A0 and A1 stand: the same ports, the same outline, and the same pin shapes at the same places in the same order. Placement, clock tree and routing inside the outline are its own"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; scan_out is tied low in the RTL"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY) by HTRANS[1] alone, and BUSY gets the same OKAY as IDLE"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.stage"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the core clock's reset synchronizer; the AHB side sees it only through the core status synchronizer, which the AHB reset alone clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_crossing.request", "u_reg_crossing.acknowledge"]
reason = "four-phase handshake of the register crossing, each level through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reg_crossing.core_live[1]"]
reason = "core status of the register crossing, high from the second core edge after the core reset until the next reset, and read on the AHB side only through u_core_up_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_crossing.held_write", "u_reg_crossing.held_addr", "u_reg_crossing.held_wdata"]
reason = "held from before the request rises until the acknowledge is seen, and copied by the core side on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_crossing.response"]
reason = "held while the acknowledge is high, and taken by the AHB side on the synchronized acknowledge"
