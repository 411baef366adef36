# Top grid: TopMetal1 and TopMetal2, joined to the lanes' TopMetal1 pins and to the FIFO SRAMs' Metal4 columns
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 35.6 -pitch 75.6 -offset 13.6 -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 36.0 -pitch 80.0 -offset 20.0 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lanes: the TopMetal2 straps reach their TopMetal1 supply pins
define_pdn_grid -name lanes -macro -cells pce_lane -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid lanes -layer TopMetal2 -width 4.0 -spacing 36.0 -pitch 80.0 -offset 20.0 -starts_with POWER
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# FIFO SRAMs
# TopMetal1 stripes lie on every other pair of the Metal4 supply columns (VDD at 6.145 um and VSS at 14.985 um
# from the macro edge, 17.68 um apart), joined by stacked vias with Metal5 as landing only
define_pdn_grid -name fifo -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid fifo -layer TopMetal1 -width 4.42 -spacing 4.42 -pitch 35.36 -offset 6.145 -starts_with POWER
add_pdn_connect -grid fifo -layers {Metal4 TopMetal1}
add_pdn_connect -grid fifo -layers {TopMetal1 TopMetal2}

pdngen
