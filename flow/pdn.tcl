# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and the block's supply pins
# TopMetal1 straps are the block's pins. TopMetal2 is left to the chip.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Memories
# Their supply pins (VDD!, VDDARRAY! and VSS!) run north and south on Metal4,
# so Metal5 straps cross every memory and carry them up to TopMetal1. At a
# 28 um pitch each net still crosses both the periphery's band of pins (VDD!,
# the southern third in R0) and the array's, and two thirds of Metal5 over
# the memories stay free for the buses that cross them.
define_pdn_grid -macro -name memory_grid -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid memory_grid -layer Metal5 -width 2.0 -pitch 28.0 -offset 4.0
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers {Metal5 TopMetal1}
