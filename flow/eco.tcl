# ---------------------------------------------------------------------------
# eco.tcl  Post-route timing repair on extracted parasitics
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(LAYOUT_SESSION_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set report_file  $::env(REPORTS_DIR)/5_4_eco.rpt

# ---------------------------------------------------------------------------
# Extraction and figures
# ---------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X

proc extract_corners {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}

proc slack_figures {report label} {
    set setup [worst_slack -max -corner slow]
    set hold  [worst_slack -min -corner fast]
    set setup_ends [llength [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    set hold_ends  [llength [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    puts $report [format "%-8s setup slow %7.1f ps  %5d endpoints below 0   hold fast %7.1f ps  %5d endpoints below 0" \
        $label $setup $setup_ends $hold $hold_ends]
    list $setup $hold
}

extract_corners 5_4_eco_in
set report [open $report_file w]
lassign [slack_figures $report before] setup_before hold_before

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# A layout that meets both margins on its extraction is written unchanged
if {$setup_before >= $setup_margin && $hold_before >= $hold_margin} {
    puts $report "no repair: setup and hold meet the margins of $setup_margin and $hold_margin ps"
    close $report
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
    exit
}

# Cells and their nets before the repair, to find what it touches. Filler
# cells are taken out and put back, so they are left out. Decap cells share
# the filler's class but stay, fixed where they stand, since the wires were
# routed around them.
proc is_filler {inst} {
    string match FILLER* [[$inst getMaster] getName]
}
proc is_decap {inst} {
    string match DECAP* [[$inst getMaster] getName]
}
set placed_before [dict create]
set decap_before  [dict create]
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        continue
    }
    if {[is_decap $inst]} {
        dict set decap_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets [$net getName]
        }
    }
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        odb::dbInst_destroy $inst
    }
}
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -verbose
source [file join [file dirname [info script]] hold_repair.tcl]
repair_hold -hold_margin $hold_margin
detailed_placement

# New, resized, moved and removed cells give the nets to route again
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        continue
    }
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $placed_before $name] && [lrange [dict get $placed_before $name] 0 1] eq $now} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}
dict for {name entry} $placed_before {
    if {[$block findInst $name] eq "NULL"} {
        incr changed_cells
        foreach net_name [lindex $entry 2] {
            dict set touched $net_name 1
        }
    }
}
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts $report "repair: $changed_cells cells new, resized, moved or removed, [dict size $touched] nets routed again"

# Every decap cell as it was
set decap_moved 0
dict for {name entry} $decap_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation]] ne $entry} {
        incr decap_moved
    }
}
puts $report "decap: [dict size $decap_before] cells, $decap_moved moved, resized or removed"
if {$decap_moved} {
    close $report
    error "eco: the repair moved, resized or removed $decap_moved decap cells"
}

global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed 1 -verbose 1
if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed 1 -verbose 1
}

extract_corners 5_4_eco_out
slack_figures $report after
close $report
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
