# Every flip-flop becomes its scan twin, with SCE on scan_en. SCD stays open until the chains are
# stitched by location after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc find_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} { return $master }
    }
    return NULL
}

set replaced 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set old_master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d+)$} [$old_master getName] -> family drive]} continue
    set new_master NULL
    foreach size [list $drive 1 2 4] {
        set new_master [find_master sky130_fd_sc_hd__s${family}_$size]
        if {$new_master ne "NULL"} break
    }
    if {$new_master eq "NULL"} {
        error "scan_replace: no scan twin for [$old_master getName] ($name)"
    }

    $inst rename ${name}_unscanned
    set scan_inst [odb::dbInst_create $block $new_master $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        set scan_iterm [$scan_inst findITerm $pin]
        if {$scan_iterm eq "NULL"} {
            error "scan_replace: $name has no pin $pin on [$new_master getName]"
        }
        $scan_iterm connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr replaced
}
puts "scan_replace: $replaced flip-flops replaced"
