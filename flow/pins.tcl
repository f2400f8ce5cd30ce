# ----------------------------------------------------------------------
# pins.tcl    Pin order on the four die edges
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set ::die_width  [expr {[$die dx] / double($dbu)}]
set ::die_height [expr {[$die dy] / double($dbu)}]

# Pins sit on the routing tracks of their layer: M5 for the north and south
# edges, M4 for the west and east edges
set ::track_pitch  0.048
set ::track_offset 0.012
set ::pin_width    0.024
set ::pin_length   0.240
set ::placed       {}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc bits {name first last} {
    set bits {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc on_track {position} {
    set steps [expr {round(($position - $::track_offset) / $::track_pitch)}]
    return [format %.3f [expr {$::track_offset + $steps * $::track_pitch}]]
}

# Places names along one edge, centred at centre, at pitch, west to east or
# south to north
proc place_edge {edge names centre pitch} {
    set first [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
    set index 0
    foreach name $names {
        set along [on_track [expr {$first + $index * $pitch}]]
        switch $edge {
            south { set layer M5; set location [list $along 0];              set size [list $::pin_width $::pin_length] }
            north { set layer M5; set location [list $along $::die_height]; set size [list $::pin_width $::pin_length] }
            west  { set layer M4; set location [list 0 $along];              set size [list $::pin_length $::pin_width] }
            east  { set layer M4; set location [list $::die_width $along];   set size [list $::pin_length $::pin_width] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        dict set ::placed $name $edge
        incr index
    }
}

# ======================================================================
# South: ADC lanes under their SRAM pairs
# ======================================================================

# Each lane's pins are centred under its SRAM pair, whose pitch
# flow/macros.tcl derives the same way
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set sram_width  [expr {[$sram_master getWidth] / double($dbu)}]
set pair_width  [expr {2 * $sram_width + $::env(TRU_SRAM_CHANNEL)}]
set row_start   [expr {2.16 * round(($::die_width - 4 * $pair_width) / 2 / 2.16)}]

foreach lane {0 1 2 3} {
    set names [concat [bits lane${lane}_data 0 15] lane_clk$lane [bits lane${lane}_data 16 31]]
    place_edge south $names [expr {$row_start + ($lane + 0.5) * $pair_width}] 0.960
}

# ======================================================================
# North: equalizer link, core clocks at the centre
# ======================================================================

set centre_group [concat eq_valid eq_phase_err_valid [bits eq_phase_err 0 4] \
                      clk_core clk_axi [bits eq_phase_err 5 11]]
set names [concat [bits eq_data 0 63] $centre_group [bits eq_data 64 127]]
set pitch [expr {floor(($::die_width - 8.0) / ([llength $names] - 1) / $::track_pitch) * $::track_pitch}]
place_edge north $names [expr {$::die_width / 2}] [expr {min($pitch, 1.44)}]

# ======================================================================
# West: AXI4-Lite, with resets and test in the middle
# ======================================================================

set read_channels  [concat [bus s_axi_araddr 12] s_axi_arvalid s_axi_arready \
                        [bus s_axi_rdata 32] [bus s_axi_rresp 2] s_axi_rvalid s_axi_rready]
set control        [list rst_core_n axi_aresetn test_clk test_mode scan_en]
set write_channels [concat [bus s_axi_awaddr 12] s_axi_awvalid s_axi_awready \
                        [bus s_axi_wdata 32] [bus s_axi_wstrb 4] s_axi_wvalid s_axi_wready \
                        [bus s_axi_bresp 2] s_axi_bvalid s_axi_bready]
set names [concat $read_channels $control $write_channels]
set pitch [expr {floor(($::die_height - 8.0) / ([llength $names] - 1) / $::track_pitch) * $::track_pitch}]
place_edge west $names [expr {$::die_height / 2}] [expr {min($pitch, 0.960)}]

# ======================================================================
# East: scan chains, chain 0 at the south end
# ======================================================================

set names {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge east $names [expr {$::die_height / 2}] 2.400

# ======================================================================
# Every port placed once
# ======================================================================

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $::placed $name]} {
        error "pins.tcl: port $name has no edge"
    }
}
