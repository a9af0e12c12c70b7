# B1, the metal-only respin of B0: B0 with the DRY_DOWNGRADE change (rtl/
# with A1's changes and B1's, and their bench), built from B0's spare cells
# and ties (design plan, B1). Same limits as B0, and a frozen table against
# B0's final layout.
include = "signoff/ginseng_hdc_b1.limits.toml"
name = "ginseng_hdc_b1"
design = "design_b1.json"
patience = 3

[files]
synth = "build/b1/synth/ginseng_hdc.v"
def = "build/b1/final.def"
gds = "build/b1/final.gds"

[frozen]
start = "build/b0/layout/final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "B1 is built from B0's spare cells and ties alone, by their pins: the spare gates and the spare flop that the two changes use take new nets, and the flop's reset pin moves from its cluster's tie to the core reset. No instance is added, moved, resized or swapped, and no clock pin changes (the DRY_DOWNGRADE flop is one that already stands on the ungated core clock), so nothing that this table keeps needs an exception; the netlist and the routing differ by those nets alone"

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
