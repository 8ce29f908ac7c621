# ---------------------------------------------------------------------------
# pdn.tcl  Partition power grid with supply pins on M6
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard cell grid
# ---------------------------------------------------------------------------
# The M6 straps are the partition's supply pins, which the top joins from M7
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------------
# Histogram macros
# ---------------------------------------------------------------------------
# The macros' supply bars run east-west on M4. Straps on M5 over each macro
# pick them up and meet the core grid's M6 straps.
define_pdn_grid -name histogram_macros -voltage_domains CORE -macro \
    -cells fakeregfile_128x64 -halo {0.8 0.5 0.8 0.5}

add_pdn_stripe -grid histogram_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0

add_pdn_connect -grid histogram_macros -layers {M4 M5}
add_pdn_connect -grid histogram_macros -layers {M5 M6}
