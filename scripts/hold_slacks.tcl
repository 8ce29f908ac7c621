# ---------------------------------------------------------------------------
# hold_slacks.tcl  Hold slack of every endpoint under one wire model
# ---------------------------------------------------------------------------

# HOLD_MODEL is placement, global_route, extraction or spef. The endpoints'
# worst hold slack at the one corner loaded goes to HOLD_TSV, one line each.
foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
}
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Wire model
switch $::env(HOLD_MODEL) {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        estimate_parasitics -global_routing
    }
    extraction {
        set spef [file rootname $::env(HOLD_TSV)].spef
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $spef
        read_spef $spef
    }
    spef {
        read_spef $::env(HOLD_SPEF)
    }
    default {
        error "hold slacks: unknown model $::env(HOLD_MODEL)"
    }
}

# Endpoints under the limit, worst path each
set paths [find_timing_paths -path_delay min -slack_max $::env(HOLD_LIMIT) \
    -group_path_count 1000000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
    error "hold slacks: no endpoint under $::env(HOLD_LIMIT) ps"
}
set output [open $::env(HOLD_TSV) w]
foreach path $paths {
    puts $output [format "%s\t%.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $output
puts "hold slacks: [llength $paths] endpoints under $::env(HOLD_LIMIT) ps, model $::env(HOLD_MODEL)"
