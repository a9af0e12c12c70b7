# D0, the low-power grade: C0's function (B1's RTL with D0's clock gates,
# and B1's bench) at A0's clock of 137.5 MHz, in C0's outline and pins
# (design plan, D0). C0's limits with the power goal of D0, and a frozen
# table against C0's final layout for the ports, pins, their order and the
# outline.
include = "signoff/ginseng_hdc_d0.limits.toml"
name = "ginseng_hdc_d0"
design = "design_d0.json"
patience = 3

[files]
synth = "build/d0/synth/ginseng_hdc.v"
def = "build/d0/layout/final.def"
gds = "build/d0/layout/final.gds"

[frozen]
start = "build/c0/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "D0 drops into C0's place on the chip: it keeps C0's ports, pin shapes and places, pin order and outline; its placement, clock tree and routing are its own"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
