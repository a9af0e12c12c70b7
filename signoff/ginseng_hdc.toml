include = "signoff/ginseng_hdc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/ginseng_hdc.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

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
