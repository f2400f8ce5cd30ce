# ----------------------------------------------------------------------
# pdn.tcl    Power grid from the M1 rails to the M9 pins
# ----------------------------------------------------------------------

# ======================================================================
# Supply nets
# ======================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Core grid
# ======================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Mesh
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 10.80 -offset 1.000

# Power-only layers, whose M9 straps are the block's supply pins
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 21.60 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 21.60 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 and V8 arrays break the via spacing rules of the deck, so
# their cuts are spread out
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ======================================================================
# SRAM grid
# ======================================================================

# The SRAMs' supply pins are M4 stripes across their full width, joined by
# M5 straps that the core grid's M6 crosses
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
    -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
