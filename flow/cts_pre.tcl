# ----------------------------------------------------------------------
# cts_pre.tcl    Clock tree set-up
# ----------------------------------------------------------------------

# The platform estimates clock wires at the M1-M3 average of 51 ohm/um,
# while the tree's wires run on M5 and above
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops around them. Their clock pins leave the tree here and
# join a register leaf afterwards (flow/cts_post.tcl).
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    dict set ::sram_clocks $inst [$clock_pin getNet]
    $clock_pin disconnect
}
puts "cts_pre: [dict size $::sram_clocks] SRAM clock pins held off the tree"
