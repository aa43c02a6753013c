# Power grid: Metal1 rails, Metal5 and TopMetal1 straps, pins on TopMetal1

# Supply nets
# The SRAMs bring VDD!, VDDARRAY! and VSS! on upright Metal4 pins; the array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal2 belongs to the chip, which feeds the block where its straps cross the TopMetal1 pins.
# The Metal5 straps run parallel to the rails, so they sit midway between two rails on a pitch of
# 28 rows; a strap over a rail would block that rail's via stack up to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 105.84 -offset 20.79
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 75.6 -offset 13.6
# The via stacks from the rails up to TopMetal1 took the strap's full width, twelve cuts, on every
# row, and so closed about ten of the fifteen upright tracks of Metal2 and of Metal4 along each strap.
# Most gcell edges that global routing left over capacity in run 12's first trial lay on such a
# column. With four cuts the strap columns still held the tightest edges, so a stack has two cuts at
# each level, which leaves all but about three tracks of each layer open. A stack carries a few
# microamperes.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# Metal5 straps cross the macros' Metal4 supply pins and rise to the TopMetal1 straps above them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.16 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
