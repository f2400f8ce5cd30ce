# ----------------------------------------------------------------------
# scan_stitch.tcl    Sixteen scan chains stitched by location
# ----------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Each chain stays in one clock domain, so no chain needs a lockup latch:
# chains 0 to 3 take lanes 0 to 3, chain 4 the AXI interface and chains 5
# to 15 the core, in bands from south to north. The scan ports' delays in
# the constraints follow the same assignment.
set chain_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3 clk_axi}
set core_chains  11
set chain_count  16

# Serpentine rows within a chain
set row_pitch 5.4

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# ======================================================================
# Scan flops by clock domain
# ======================================================================

set domain {}
foreach clock [concat $chain_clocks clk_core] {
    foreach register [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $register]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend domain $clock $inst
        }
    }
}

set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}
set assigned [tcl::mathop::+ {*}[lmap {clock insts} $domain {llength $insts}]]
if {$assigned != $flops} {
    error "scan_stitch.tcl: $assigned of $flops scan flops have one clock domain"
}

# ======================================================================
# Flops of each chain
# ======================================================================

set chains {}
foreach clock $chain_clocks {
    lappend chains [dict get $domain $clock]
}

# The core flops are cut into bands of equal count by height
set core [lmap entry [lsort -integer -index 0 [lmap inst [dict get $domain clk_core] {
    list [lindex [$inst getLocation] 1] $inst
}]] {lindex $entry 1}]
set core_total [llength $core]
for {set band 0} {$band < $core_chains} {incr band} {
    set first [expr {$band * $core_total / $core_chains}]
    set last  [expr {($band + 1) * $core_total / $core_chains - 1}]
    lappend chains [lrange $core $first $last]
}

# ======================================================================
# Stitching
# ======================================================================

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A buffer beside a port, placed so that detailed placement can legalize it
proc port_buffer {block master name port} {
    set buffer [odb::dbInst_create $block $master $name]
    set box [[$port getBPins] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Removes what drove a scan output in the RTL: a tie cell, and any port
# buffer that placement put after it
proc remove_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        $iterm disconnect
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set upstream [$input getNet]
                $input disconnect
                if {[llength [$upstream getITerms]] == 1 && [$upstream getBTerms] eq ""} {
                    remove_driver $upstream
                    odb::dbNet_destroy $upstream
                }
            }
        }
        odb::dbInst_destroy $driver
    }
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_box [[$scan_in getBPins] getBBox]
    set port     [list [$port_box xMin] [$port_box yMin]]

    # Serpentine order: rows of row_pitch, alternately eastward and westward
    set keyed {}
    foreach inst [lindex $chains $chain] {
        lassign [$inst getLocation] x y
        set row [expr {int($y / ($row_pitch * $dbu))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    if {[distance $port [[lindex $order end] getLocation]] < [distance $port [[lindex $order 0] getLocation]]} {
        set order [lreverse $order]
    }

    # scan_in through its buffer to the first flop
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $in_net
    }
    set in_buffer [port_buffer $block $buffer_master "scan_in_buffer_$chain" $scan_in]
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
    [$in_buffer findITerm Y] connect $previous

    # Each flop's QN to the next flop's SI
    set index 0
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_chain_${chain}_$index"]
        }
        set previous [$output getNet]
        incr index
    }

    # The last flop through a buffer to scan_out
    set out_net [$scan_out getNet]
    remove_driver $out_net
    set out_buffer [port_buffer $block $buffer_master "scan_out_buffer_$chain" $scan_out]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net

    lappend lengths [llength $order]
}

puts "scan_stitch: chain lengths $lengths"

# ======================================================================
# Scan enable
# ======================================================================

# scan_en reaches every scan flop and clock gate. The functional constraints
# hold it at 0, and timing repair leaves a constant net alone, so its
# buffers are built here with the case analysis lifted for the repair.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

set scan_enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts "scan_stitch: scan_en drives $scan_enable_loads pins after its repair"
