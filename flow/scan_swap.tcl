# ---------------------------------------------------------------------------
# scan_swap.tcl  Plain flops to mux-D scan flops
# ---------------------------------------------------------------------------

# Each DFFHQNxN becomes the SDFHxN of its Vt, with the same D, CLK and QN
# pins. The master can't be swapped in place, since the scan flop has two
# pins more, so a new instance takes over the name and the nets. The scan
# enable pin joins scan_en now, and the scan input is left for stitching,
# which needs the flops' places.
set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    error "scan swap: no net scan_en"
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
        set scan_master [$db findMaster "SDFHx${size}_ASAP7_75t_$vt"]
        if {$scan_master eq "NULL"} {
            error "scan swap: no scan twin for $master_name"
        }
        set name [$inst getName]
        set scan_flop [odb::dbInst_create $block $scan_master "scan_swap_$swapped"]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_en
        odb::dbInst_destroy $inst
        $scan_flop rename $name
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        lappend kept "[$inst getName] ($master_name)"
    }
}

# A register without a scan twin would break full scan
if {[llength $kept]} {
    error "scan swap: [llength $kept] registers have no scan twin, such as [lindex $kept 0]"
}

global_connect
puts "scan swap: $swapped flops are now scan flops"
