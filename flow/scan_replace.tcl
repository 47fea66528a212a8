# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(dfrtp|dfstp|dfxtp)_(\d+)$} [$master getName] -> kind size]} {
        if {[$master isSequential] && ![string match *sdlclkp* [$master getName]] && ![$master isBlock]} {
            error "scan: [$inst getName] is a [$master getName], which has no scan twin"
        }
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$size]

    # Build the twin beside the flop and move every connection to it
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
