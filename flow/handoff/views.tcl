# ----------------------------------------------------------------------
# views.tcl    Abstract, netlists and pin order of the block
# ----------------------------------------------------------------------

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set views $::env(HANDOFF_DIR)
set work  $::env(HANDOFF_WORK)
set unit  [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
    format %.3f [expr {$value / $::unit}]
}

# ======================================================================
# Outline
# ======================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set outline [open $work/outline.json w]
puts $outline [format {{"die": [%s, %s, %s, %s], "core": [%s, %s, %s, %s]}} \
    [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]] \
    [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
close $outline

# ======================================================================
# Abstract
# ======================================================================

# Every shape goes into the raw abstract. abstract.py keeps its pins and
# replaces the obstructions.
write_abstract_lef $work/tru_raw.lef

# ======================================================================
# Netlists
# ======================================================================

# Taps, fill and decap have no signal pin and are left out of both, as in
# the flow's own netlist and in sign-off's LVS
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} {
        continue
    }
    set signals 0
    foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
puts "views: physical-only masters left out: [lsort $physical]"

write_verilog -remove_cells $physical $views/tru.v
write_verilog -include_pwr_gnd -remove_cells $physical $views/tru.pg.v

# ======================================================================
# Pin order
# ======================================================================

# Each signal pin is put on the edge that its shape touches, and counted
# from the west on the north and south edges and from the south on the
# east and west edges
set pins {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set shapes [$port getBPins]
    if {[llength $shapes] != 1} {
        error "views: [$port getName] has [llength $shapes] pin shapes"
    }
    set boxes [[lindex $shapes 0] getBoxes]
    if {[llength $boxes] != 1} {
        error "views: [$port getName] has [llength $boxes] rectangles"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
    } else {
        error "views: [$port getName] does not touch the die edge"
    }
    lappend pins [list $edge $along [$port getName] [string tolower [$port getIoType]] \
                      [[$box getTechLayer] getName] $x $y]
}

set order [open $views/tru_pins.csv w]
puts $order "edge,order,pin,direction,layer,x_um,y_um"
foreach edge {north east south west} {
    set count 0
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin edge along name direction layer x y
        puts $order [join [list $edge [incr count] $name $direction $layer [microns $x] [microns $y]] ,]
    }
}
close $order
puts "views: [llength $pins] signal pins"
