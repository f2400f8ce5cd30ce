# ----------------------------------------------------------------------
# macros.tcl    SRAM row of mirrored pairs above the lanes
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# ======================================================================
# SRAMs by lane and bank
# ======================================================================

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    if {![regexp {g_bank\\?\[(\d)\\?\]\.g_lane\\?\[(\d)\\?\]} [$inst getName] -> bank lane]} {
        error "macros.tcl: no bank and lane in [$inst getName]"
    }
    dict set srams $lane $bank $inst
}
if {[dict size $srams] != 4} {
    error "macros.tcl: expected SRAMs of four lanes, found [dict size $srams]"
}

# ======================================================================
# Row geometry
# ======================================================================

set master      [[dict get $srams 0 0] getMaster]
set sram_width  [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set channel     $::env(TRU_SRAM_CHANNEL)
set pair_width  [expr {2 * $sram_width + $channel}]

# The row is centred on the die. Its origin snaps to 2.16 um, a common
# multiple of the row height and of the M4 track pitch, so every SRAM pin
# lands on a track.
set grid    2.16
set row_x   [expr {$grid * round(($die_width - 4 * $pair_width) / 2 / $grid)}]
set row_y   [expr {$grid * round(($die_height - $sram_height) / 2 / $grid)}]

# ======================================================================
# Pairs in lane order, west to east
# ======================================================================

# Bank 0 is mirrored so that both pin edges face the channel between the
# two SRAMs of a lane. The backs of neighbouring pairs abut.
foreach lane {0 1 2 3} {
    set pair_x [expr {$row_x + $lane * $pair_width}]
    set bank0  [dict get $srams $lane 0]
    set bank1  [dict get $srams $lane 1]
    place_macro -macro_name [$bank0 getName] -location [list [format %.3f $pair_x] $row_y] \
        -orientation MY -exact
    place_macro -macro_name [$bank1 getName] \
        -location [list [format %.3f [expr {$pair_x + $sram_width + $channel}]] $row_y] \
        -orientation R0 -exact
}
