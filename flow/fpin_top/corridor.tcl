# ---------------------------------------------------------------------------
# corridor.tcl  Global route of the placed top and corridor load
# ---------------------------------------------------------------------------

read_db $::env(CORRIDOR_ODB)

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -verbose -critical_nets_percentage 0 \
    -congestion_report_file $::env(CORRIDOR_DIR)/congestion.rpt

set corridor_report $::env(CORRIDOR_DIR)/corridor.rpt
source [file join [file dirname [info script]] corridor_usage.tcl]
