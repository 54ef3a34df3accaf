# STANDARD CELLS
# Rails on Metal1 join the TopMetal1 straps, which carry the lane's supply pins for the top's TopMetal2.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 50.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMS
# The SRAMs' supply pins run upright on Metal4, and the core grid doesn't reach them. Metal5 straps cross them
# and join the TopMetal1 straps above.
define_pdn_grid -name sram -voltage_domains Core -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
