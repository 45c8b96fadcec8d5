# ----------------------------------------------------------------------------
# pdn.tcl    power grid of the dwell tracker
# ----------------------------------------------------------------------------

source flow/settings.tcl
load_design $flow_dir/scan.odb
set block [ord::get_db_block]

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The straps keep the chip top's pitch, and the met5 straps are the block's
# supply pins. Nothing of the chip can run above met5, so the top joins them
# only at the west and east edges, which they run out to.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe  -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe  -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe  -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ============================================================================
# SRAMs
# ============================================================================

# The met5 straps run on over the SRAMs and drop onto their met4 supply pins.
define_pdn_grid -name srams -macro -cells $sram_masters -voltage_domains CORE \
    -orient {R0 MX R180} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

pdngen

# ============================================================================
# Checks
# ============================================================================

check_supplies pdn

write_db  $flow_dir/pdn.odb
write_def $flow_dir/pdn.def
