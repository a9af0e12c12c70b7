# E1, the metal-only respin of E0: E0 with the CLAMPED and METAL_REVISION
# change (E0's sources with eco/e1_status.patch, and their bench), built from
# E0's spare cells and ties (design plan, E1). Same limits as E0, and a
# frozen table against E0's final layout.
include = "signoff/ginseng_hdc_e1.limits.toml"
name = "ginseng_hdc_e1"
design = "design_e1.json"
patience = 3

[files]
synth = "build/e1/synth/ginseng_hdc.v"
def = "build/e1/final.def"
gds = "build/e1/final.gds"

[frozen]
start = "build/e0/layout/final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "E1 is built from E0's spare cells and ties alone, by their pins: the spare gates and the spare flop that the two changes use take new nets, and the flop's reset pin moves from its cluster's tie to the core reset. No instance is added, moved, resized or swapped, and no clock pin changes (the CLAMPED flop is one that already stands on the ungated core clock), so nothing that this table keeps needs an exception; the netlist and the routing differ by those nets alone"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The 256-word line buffer, which E0's RTL names for a head of 1,280
# nozzles and neither E0 nor E1 places
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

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
