# ----------------------------------------------------------------------
# scan_swap.tcl    Scan flops in place of plain flops
# ----------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# Every positive-edge flop becomes the scan flop of the same drive and Vt,
# keeping its name, D, CLK and QN. A synchronizer's first stage stays a plain
# flop, so that no chain starts or ends on a metastable node. SI is joined
# when the chains are stitched after global placement.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        continue
    }
    set name [$inst getName]
    if {[string match */first_stage* $name]} {
        incr kept
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set location    [$inst getLocation]
    set nets        {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    $scan setLocation {*}$location
    foreach pin {D CLK QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# Flops of other kinds have no scan twin in this flow
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![string match DFFHQN* $master]} {
        error "scan_swap.tcl: [$inst getName] is a $master, which has no scan flop here"
    }
}

puts "scan_swap: $swapped flops swapped to SDFH, $kept synchronizer first stages kept"

# The timer's exceptions held the replaced flops as objects, so the
# constraints are read again to bind them to the scan flops
sta::clear_sta
read_sdc $::env(TRU_SDC)
