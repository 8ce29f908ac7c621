# ---------------------------------------------------------------------------
# buffer_census_spare.tcl  Final databases with a late spare, an open output
# ---------------------------------------------------------------------------

read_db $::env(CASE_ODB)
set block [ord::get_db_block]

# A spare-named buffer that only the final database holds
set name spare_c99_buffer
if {[$block findInst $name] ne "NULL"} {
    error "the database already holds $name"
}
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set spare [odb::dbInst_create $block $master $name]
write_db $::env(CASE_LATE_SPARE)
puts "wrote $::env(CASE_LATE_SPARE) with $name ([$master getName]), output open"
odb::dbInst_destroy $spare

# The first hold cell by name between two other cells, with its output cut,
# so that the census stops at this buffer and not at one before it
proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB\d|CKINV|DLY)} [[$inst getMaster] getName]]
}

proc next_to_buffer {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [is_buffer [$other getInst]]} {
                return 1
            }
        }
    }
    return 0
}

set names {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && [is_buffer $inst]} {
        lappend names [$inst getName]
    }
}
set cut {}
foreach name [lsort -dictionary $names] {
    set inst [$block findInst $name]
    if {![next_to_buffer $inst]} {
        set cut $inst
        break
    }
}
if {$cut eq {}} {
    error "no hold buffer between two other cells in $::env(CASE_ODB)"
}
foreach iterm [$cut getITerms] {
    if {[$iterm isOutputSignal]} {
        $iterm disconnect
    }
}
write_db $::env(CASE_OPEN_OUTPUT)
puts "wrote $::env(CASE_OPEN_OUTPUT) with the output of [$cut getName] ([[$cut getMaster] getName]) open"
