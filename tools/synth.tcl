# ---------------------------------------------------------------------------
# synth.tcl  Synthesis of one level at the slow corner
# ---------------------------------------------------------------------------

# Command line: top, SDC, netlist, stage folder, report folder, RTL files
set top        [lindex $argv 0]
set sdc_file   [lindex $argv 1]
set netlist    [lindex $argv 2]
set stages     [lindex $argv 3]
set report_dir [lindex $argv 4]
set rtl_files  [lrange $argv 5 end]

# Words of an environment variable, none if it is unset
proc env_words {name} {
    if {![info exists ::env($name)]} {
        return {}
    }
    return [regexp -all -inline {\S+} $::env($name)]
}

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# LVT comes first and sets the time unit. The macros' views come last,
# since they count in ns.
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz
                   AO_${vt}_SS_nldm_211120.lib.gz
                   OA_${vt}_SS_nldm_211120.lib.gz
                   SEQ_${vt}_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
foreach macro_lib [env_words MACRO_LIBS] {
    read_liberty $macro_lib
}

# Wires of the process for the layout estimate
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro_lef [env_words MACRO_LEFS] {
    read_lef $macro_lef
}

# Cells barred from synthesis
# DFFHQx4 has no scan twin, and the negative-edge and set/reset flops have
# none either. Scan flops and clock gates come only from the swap and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# Registers are kept one for one with the RTL and hold their true value, so
# that the equivalence check and the register-level checks pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hardened partitions stand as instances, timed by their views
foreach box [env_words BLACKBOXES] {
    read_rtl -blackbox $box
}
# Defines that pick a chip's variant of the RTL
foreach define [env_words RTL_DEFINES] {
    read_rtl -define $define
}
read_rtl -top $top {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# Effort of the level's settings, medium unless given
set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]
synthesize -effort $effort -stages $stages

file mkdir $report_dir
report_cell_usage -flat  > $report_dir/synth_cells.rpt
report_design_area      >> $report_dir/synth_cells.rpt
report_checks -path_count 50 -format end > $report_dir/synth_timing.rpt
report_checks -path_count 5             >> $report_dir/synth_timing.rpt
report_wns                              >> $report_dir/synth_timing.rpt
report_tns                              >> $report_dir/synth_timing.rpt

write_netlist $netlist
