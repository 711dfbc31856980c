# =============================================================================
# pdn.tcl
# Power grid for one level
# =============================================================================

source flow/load.tcl
read_stage scan slow

# -----------------------------------------------------------------------------
# Global connections
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard-cell grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

source flow/${level}_pdn.tcl

# -----------------------------------------------------------------------------
# SRAM grids
# -----------------------------------------------------------------------------

# Their supplies are upright Metal4 pins, reached by Metal5 straps across them
foreach master $sram_masters {
    define_pdn_grid -name sram_$master -macro -cells $master -grid_over_boundary \
        -voltage_domains CORE -halo $sram_halo
    add_pdn_stripe -grid sram_$master -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
    add_pdn_connect -grid sram_$master -layers {Metal4 Metal5}
    add_pdn_connect -grid sram_$master -layers {Metal5 TopMetal1}
}

pdngen

# -----------------------------------------------------------------------------
# Checks and save
# -----------------------------------------------------------------------------

check_supplies
write_db $out/pdn.odb
