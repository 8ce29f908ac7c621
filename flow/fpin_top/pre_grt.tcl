# ---------------------------------------------------------------------------
# pre_grt.tcl  Router settings and track reserve of the top's route
# ---------------------------------------------------------------------------

source $::env(LAYOUT_SESSION_TCL)
source [file join [file dirname [info script]] .. hold_repair.tcl]

# The corner of the corridor over P1's north pins, where P0's buses pass
# P1's as they turn into its pins, needed 96% of the tracks that detailed
# routing can fill and overflowed the platform's 25% reserve on M2 and M4.
# A reserve of 20% leaves the global route room there.
set_global_routing_layer_adjustment M2-M7 0.20
