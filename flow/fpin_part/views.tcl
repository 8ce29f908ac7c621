# ---------------------------------------------------------------------------
# views.tcl  Routed partition LEF and one corner's timing view
# ---------------------------------------------------------------------------

# One corner a session: with several loaded, the fast view would take the
# slow corner's clock-to-output and hide hold misses at the top
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db   $::env(VIEW_ODB)
read_sdc  $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# The view carries the partition's own tree as the clock pin's latency, and
# the top counts the clock's source latency itself
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
