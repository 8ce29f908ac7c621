# ---------------------------------------------------------------------------
# pdn.tcl  Top power grid, M8/M9 mesh down to the partitions
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Top grid
# ---------------------------------------------------------------------------
# Rails and M5/M6 straps where the top's own cells stand, M7 straps that
# join them to a mesh of M8 and M9 over the whole die, fed at its M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays break the deck's cut spacing above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
# Straps on M7 cross each partition's M6 supply pins and meet the M8 mesh
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells fpin_part -halo {0 0 0 0}

add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0

add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078

# ---------------------------------------------------------------------------
# Record and pacing macros
# ---------------------------------------------------------------------------
# Their supply bars run east-west on M4. Straps on M5 over each macro pick
# them up and meet the top grid's M6 straps.
define_pdn_grid -name center_macros -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeram7_256x32} -halo {1.08 0.54 1.08 0.54}

add_pdn_stripe -grid center_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0

add_pdn_connect -grid center_macros -layers {M4 M5}
add_pdn_connect -grid center_macros -layers {M5 M6}
