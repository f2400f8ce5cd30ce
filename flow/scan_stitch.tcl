# ----------------------------------------------------------------------
# scan_stitch.tcl    Sixteen scan chains stitched by location
# ----------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Every chain holds 437 or 438 flops. Chains 0 to 3 carry lanes 0 to 3 and
# chain 4 the AXI interface, each between core flops taken nearest to it,
# and chains 5 to 15 hold the rest of the core in bands from south to north.
# Every chain then starts and ends on clk_core, which the scan ports' delays
# in the constraints assume.
set chain_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3 clk_axi}
set chain_count  16

# Serpentine rows within a chain
set row_pitch 5.4

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set latch_master  [$db findMaster DLLx1_ASAP7_75t_L]

# ======================================================================
# Scan flops by clock domain
# ======================================================================

set domain {}
set tree   {}
foreach clock [concat $chain_clocks clk_core] {
    foreach register [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $register]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend domain $clock $inst
            dict set tree $inst $clock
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

set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend sizes [expr {$flops / $chain_count + ($chain < $flops % $chain_count)}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Each of chains 0 to 4 is a list of three groups: core flops west of the
# lane or interface, its own flops, and core flops east of it
set chains {}
set pool   [dict get $domain clk_core]
foreach clock $chain_clocks length [lrange $sizes 0 [llength $chain_clocks]-1] {
    set members [dict get $domain $clock]
    set needed  [expr {$length - [llength $members]}]
    if {$needed < 2} {
        error "scan_stitch.tcl: $clock has [llength $members] scan flops, too many for a chain of $length"
    }

    set sum_x 0
    set sum_y 0
    foreach inst $members {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]

    set nearest [lsort -integer -index 0 [lmap inst $pool {
        list [distance $centre [$inst getLocation]] $inst
    }]]
    set pool [lmap entry [lrange $nearest $needed end] {lindex $entry 1}]
    set taken [lsort -integer -index 0 [lmap entry [lrange $nearest 0 $needed-1] {
        list [lindex [[lindex $entry 1] getLocation] 0] [lindex $entry 1]
    }]]
    set west [lmap entry [lrange $taken 0 [expr {$needed / 2 - 1}]] {lindex $entry 1}]
    set east [lmap entry [lrange $taken [expr {$needed / 2}] end] {lindex $entry 1}]
    lappend chains [list $west $members $east]
}

# The rest of the core is cut into bands by height
set pool [lmap entry [lsort -integer -index 0 [lmap inst $pool {
    list [lindex [$inst getLocation] 1] $inst
}]] {lindex $entry 1}]
set first 0
foreach length [lrange $sizes [llength $chain_clocks] end] {
    lappend chains [list [lrange $pool $first [expr {$first + $length - 1}]]]
    incr first $length
}

# ======================================================================
# Stitching
# ======================================================================

# Serpentine order: rows of row_pitch, alternately eastward and westward
proc serpentine {insts row_pitch dbu} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / ($row_pitch * $dbu))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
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

set core_area [$block getCoreArea]
set lengths   {}
set latches   0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_box [[$scan_in getBPins] getBBox]
    set port     [list [$port_box xMin] [$port_box yMin]]

    # Each group in serpentine order, turned to start near the end of the last
    set order {}
    foreach group [lindex $chains $chain] {
        set part [serpentine $group $row_pitch $dbu]
        if {$order ne ""} {
            set tail [[lindex $order end] getLocation]
            if {[distance $tail [[lindex $part end] getLocation]] < [distance $tail [[lindex $part 0] getLocation]]} {
                set part [lreverse $part]
            }
        }
        lappend order {*}$part
    }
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

    # Each flop's QN to the next flop's SI. Where the next flop is on another
    # clock tree, a lockup latch on the launching flop's clock holds the bit
    # for the half cycle that covers the skew between the trees.
    set index  0
    set launch ""
    set lockup 0
    foreach inst $order {
        if {$launch ne "" && [dict get $tree $launch] ne [dict get $tree $inst]} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$lockup"]
            lassign [$launch getLocation] x y
            set x [expr {min($x + [[$launch getMaster] getWidth], [$core_area xMax] - [$latch_master getWidth])}]
            $latch setLocation $x $y
            $latch setOrient [$launch getOrient]
            $latch setPlacementStatus PLACED
            if {[$launch getGroup] ne "NULL"} {
                [$launch getGroup] addInst $latch
            }
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_${lockup}_q"]
            [$latch findITerm Q] connect $previous
            incr lockup
        }
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_chain_${chain}_$index"]
        }
        set previous [$output getNet]
        set launch $inst
        incr index
    }

    # The last flop through a buffer to scan_out
    set out_net [$scan_out getNet]
    remove_driver $out_net
    set out_buffer [port_buffer $block $buffer_master "scan_out_buffer_$chain" $scan_out]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net

    lappend lengths [llength $order]
    incr latches $lockup
}

puts "scan_stitch: chain lengths $lengths, $latches lockup latches"

# ======================================================================
# Scan enable
# ======================================================================

# scan_en reaches every scan flop and clock gate, and test_mode every clock
# mux. The constraints hold both constant in each mode, and timing repair
# leaves a constant net alone, so their buffers are built here with the case
# analysis lifted for the repair.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

set scan_enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts "scan_stitch: scan_en drives $scan_enable_loads pins after its repair"
