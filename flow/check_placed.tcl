# ----------------------------------------------------------------------
# check_placed.tcl    Constraints, macros and supplies of a placed design
# ----------------------------------------------------------------------

source $::env(TRU_VARS)
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(TRU_PLACED)] 3_place.sdc

# ======================================================================
# Constraints
# ======================================================================

# The committed constraints, not the flow's canonical copy, so that a
# pattern that matches nothing shows here
sta::clear_sta
read_sdc $::env(TRU_CHECK_SDC)
estimate_parasitics -placement
check_setup -verbose

# ======================================================================
# Macros
# ======================================================================

set block [ord::get_db_block]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "check_placed: macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        puts "check_placed: macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "check_placed: macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "check_placed: macro $name overlaps [$other getName]"
        }
    }
}
puts "check_placed: [llength $macros] macros checked"

# ======================================================================
# Supplies
# ======================================================================

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "check_placed: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            incr unconnected
        }
    }
}
puts "check_placed: $unconnected supply pins unconnected"

# The platform gives M8 and M9 no resistance, which the grid check needs
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
    check_power_grid -net $net
}
