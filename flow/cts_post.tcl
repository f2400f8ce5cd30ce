# ----------------------------------------------------------------------
# cts_post.tcl    SRAM clocks, tree balance, constraints, repair
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# ======================================================================
# SRAM clock pins on the register tree
# ======================================================================

# Each SRAM gets a leaf buffer of its own, driven by the same tree net as
# the leaf of the nearest delay line register. Hung on that leaf directly,
# the SRAM's 25 fF pin slowed the leaf's registers by up to 60 ps.
set registers {}
foreach register [all_registers -clock [get_clocks clk_core] -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[string first u_delay_line/ [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
        lappend registers $inst
    }
}

set index 0
foreach inst [dict keys $::sram_clocks] {
    set box [[$inst findITerm clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best    0
    foreach register $registers {
        lassign [$register getLocation] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $register
            set best    $distance
        }
    }
    set leaf_buffer [[[[$nearest findITerm CLK] getNet] getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$index]
    set net    [odb::dbNet_create $block clk_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    $buffer setLocation [expr {[$box xMax] + 1000}] $y
    $buffer setPlacementStatus PLACED
    puts "cts_post: [$inst getName] clocked by [$buffer getName], beside [$leaf_buffer getName]"
    incr index
}
detailed_placement

# ======================================================================
# Tree roots beside the clock muxes
# ======================================================================

# The tree builder places the root of the core's register tree by its
# sinks, 36 um east of the clock mux, so the mux's AO22x2 drove that wire
# and a second root: 57 ps at SS with 67 ps of slew in run full-9, the
# slowest stage of the tree. Every buffer that a mux drives is moved beside
# it, and the stronger root buffer drives the wire instead.
set root_moves 0
foreach inst [$block getInsts] {
    if {![string match *u_clock_mux*/u_select [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] mux_x mux_y
    set reach [expr {3 * [$block getDbUnitsPerMicron]}]
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
        set root [$load getInst]
        if {[$load isOutputSignal] || ![string match BUF* [[$root getMaster] getName]]} {
            continue
        }
        lassign [$root getLocation] x y
        if {abs($x - $mux_x) + abs($y - $mux_y) <= $reach} {
            continue
        }
        $root setLocation $mux_x $mux_y
        $root setPlacementStatus PLACED
        puts "cts_post: [$root getName] moved beside [$inst getName]"
        incr root_moves
    }
}
puts "cts_post: $root_moves tree roots moved beside their clock muxes"
detailed_placement

# ======================================================================
# Trunk rule
# ======================================================================

# Nets between clock buffers of clk_core and clk_axi, from the clock mux
# down to the last level above the leaves, take double spacing. Double
# width as well left 96 rect-only violations on M4 and M5 at the trunk's
# vias that the router did not clear in 25 iterations.
create_ndr -name clock_trunk -spacing {M4:M7 *2}

set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
        continue
    }
    set driver_name [[$driver getInst] getName]
    if {![regexp {^(u_clock_mux_(core|axi)/u_select|clkbuf_regs_0_clk_core|clkbuf_\d+_.*(core_clock|axi_clock).*)$} $driver_name]} {
        continue
    }
    set loads_buffers 1
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
            set loads_buffers 0
            break
        }
    }
    if {$loads_buffers} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "cts_post: $trunk_nets trunk nets take the double spacing rule"

# ======================================================================
# Long clock leaves
# ======================================================================

# Run full-4 routed two leaves at 86.3 and 85.1 ps of clock slew at SS,
# against 80 ps on every tree pin, which this stage had estimated at 46.6
# and 76.7 ps. The first clustered 8 registers of one channel of the SRAM
# row with 22 of the next channel, 40 um away behind an SRAM: routed on M2
# and M3 around the SRAM, its wire took 111 um. The second gathered 30
# scattered registers of one derotator clock gate over 84 um. Over all 259
# leaves, routing added 9% to this stage's estimate. Split after routing,
# such a leaf's new nets were timed from placement in the repair, and hold
# missed by 8.4 ps at FF once they were routed (run full-6). So a leaf is
# split here, before routing, where an SRAM lies between its driver and a
# load, with both inside the SRAM's span across the line between them, or
# where a clock pin of its has over 45 ps at SS, which leaves the 55 ps
# target of the routed repair (flow/eco.tcl) about 20% for the route.
# Inside this stage, the pins of a split leaf read the same slews after
# the split as before it, even with its parasitics estimated again (two
# leaves went on at 76.6 and 48.9 ps through three rounds of splits, while
# a session of its own read 21.0 and 35.5 ps after the first), so slew
# decides in the first round only, and SRAMs in every round.
# A second buffer of the driver's kind takes the loads on one side of the
# widest gap between them, along the longer side of their spread, and
# within their middle half. Each buffer moves to the centre of its loads.
set leaf_slew_limit 45.0
set ::macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend ::macro_boxes [$inst getBBox]
    }
}

proc blocked_by_macro {x0 y0 x1 y1} {
    foreach box $::macro_boxes {
        if {[$box xMin] > min($x0, $x1) && [$box xMax] < max($x0, $x1) &&
            [$box yMin] < min($y0, $y1) && [$box yMax] > max($y0, $y1)} {
            return 1
        }
        if {[$box yMin] > min($y0, $y1) && [$box yMax] < max($y0, $y1) &&
            [$box xMin] < min($x0, $x1) && [$box xMax] > max($x0, $x1)} {
            return 1
        }
    }
    return 0
}

proc split_leaf {net index} {
    set block  [ord::get_db_block]
    set source [[$net getFirstOutput] getInst]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [list {*}[[$iterm getInst] getLocation] $iterm]
        }
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set count [llength $sorted]
    set cut [expr {$count / 2}]
    set widest -1
    for {set k [expr {max(1, $count / 4)}]} {$k <= $count - max(1, $count / 4)} {incr k} {
        set gap [expr {[lindex $sorted $k $axis] - [lindex $sorted [expr {$k - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut    $k
        }
    }
    lappend ::split_parents [[$source findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$source getMaster] "clkbuf_leaf_split_$index"]
    set half   [odb::dbNet_create $block "clknet_leaf_split_$index"]
    $half setSigType CLOCK
    [$buffer findITerm A] connect [[$source findITerm A] getNet]
    [$buffer findITerm Y] connect $half
    foreach load [lrange $sorted $cut end] {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $half
    }
    foreach inst [list $source $buffer] part [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]] {
        set x [expr {round([tcl::mathop::+ {*}[lmap load $part {lindex $load 0}]] / double([llength $part]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / double([llength $part]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return "[$net getName] split, [expr {$count - $cut}] of $count loads to [$buffer getName]"
}

set_propagated_clock [all_clocks]
set leaf_splits 0
set ::split_parents {}
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set leaves {}
    foreach pin [all_registers -clock_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $leaves $name]} {
            dict set leaves $name [list $net 0.0]
        }
        set slew [get_property $pin slew_max]
        if {$slew > [lindex [dict get $leaves $name] 1]} {
            dict set leaves $name [list $net $slew]
        }
    }
    set split_now 0
    dict for {name entry} $leaves {
        lassign $entry net slew
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] < 4} {
            continue
        }
        lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
        set blocked 0
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] lx ly
            if {[blocked_by_macro $dx $dy $lx $ly]} {
                set blocked 1
                break
            }
        }
        if {$blocked || ($round == 1 && $slew > $leaf_slew_limit)} {
            set reason [expr {$blocked ? "an SRAM between driver and load" : [format "%.1f ps at SS" $slew]}]
            puts "cts_post: round $round, [split_leaf $net [incr leaf_splits]] ($reason)"
            incr split_now
        }
    }
    if {$split_now == 0} {
        break
    }
    detailed_placement
}

# Each split hangs one more buffer on the leaf's parent, away from the
# others. In run full-7 five splits fell on one parent of 15 buffers beside
# the lane 2 and 3 SRAMs, whose far inputs then had 108.9 ps of transition
# at SS once routed, and its leaves 354.2 ps of insertion against 350 ps.
# Timed in a session of its own, this stage's result had read 108.4 ps
# there. A parent that takes a split and has more than 10 loads is split
# the same way.
set parent_splits 0
foreach parent [lsort -unique $::split_parents] {
    set driver [$parent getFirstOutput]
    if {$driver eq "NULL" || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$parent getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads > 10} {
        puts "cts_post: [split_leaf $parent [incr leaf_splits]] (parent of split leaves)"
        incr parent_splits
    }
}
if {$parent_splits > 0} {
    detailed_placement
}
puts "cts_post: $leaf_splits long clock leaves and parents split"

# ======================================================================
# Tree balance
# ======================================================================

# Mean clock arrival at the registers of one tree, in ps at SS
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# insert_buffer stops in the module hierarchy (a crash in makeNewInstName),
# so chains are built in the database, one buffer at a time just ahead of
# the pin
proc insert_ahead {pin x y name {cell BUFx2_ASAP7_75t_L}} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set buffer [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$pin getNet]
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

proc add_delay {mux_pin count} {
    set pin [sta::sta_to_db_pin [get_pins $mux_pin]]
    lassign [[$pin getInst] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
        insert_ahead $pin $x $y "clkdly_[incr ::delay_buffers]"
    }
    estimate_parasitics -placement
}
set ::delay_buffers 0

# A chain of delay buffers ahead of one clock mux input brings the tree
# behind that input to the target arrival. The count comes from the first
# buffer's delay and is corrected twice, since the first buffer also
# takes the wire from the port.
proc balance_input {mux_pin tree_pins target label} {
    set start  [mean_arrival $tree_pins]
    set before $start
    add_delay $mux_pin 1
    set count 1
    set step [expr {[mean_arrival $tree_pins] - $before}]
    if {$step <= 0.0} {
        error "cts_post: a delay buffer at $mux_pin adds no delay"
    }
    for {set pass 0} {$pass < 3} {incr pass} {
        set gap   [expr {$target - [mean_arrival $tree_pins]}]
        set extra [expr {round($gap / $step)}]
        if {$extra <= 0} {
            break
        }
        add_delay $mux_pin $extra
        incr count $extra
    }
    puts [format "cts_post: %s, %.1f ps short, %d delay buffers of about %.1f ps, %.1f ps short after" \
        $label [expr {$target - $start}] $count $step [expr {$target - [mean_arrival $tree_pins]}]]
}

# The registers of each tree, from the functional constraints that the
# stage was loaded with
set tree_pins {}
foreach clock {clk_core clk_axi lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
    dict set tree_pins $clock [all_registers -clock [get_clocks $clock] -clock_pins]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clk_axi is synchronous to clk_core, and its registers sit in a small
# corner, so its own tree is short. The delay goes ahead of the
# functional input of its mux.
balance_input u_clock_mux_axi/u_select/A1 [dict get $tree_pins clk_axi] \
    [mean_arrival [dict get $tree_pins clk_core]] "clk_axi against clk_core in func"

# In shift mode test_clk drives all six trees, so a lane or AXI tree that
# is shorter than the core's makes hold misses on every path into the
# core. The delay goes ahead of the test input of each mux, which leaves
# the functional trees as they are. The shift constraints are read before
# the functional ones with the tree's reference pins, since OpenSTA cannot
# replace a port delay that had one.
set ::clock_tree_built 0
sta::clear_sta
read_sdc $::env(TRU_SHIFT_SDC)
set_propagated_clock [all_clocks]

# Under the functional constraints test_clk is a data input, so placement
# gave it a data buffer tree of BUFx2 and BUFx3, whose longest wire (122 um)
# had 121 ps of clock slew at SS. That tree is taken out, and each clock
# mux's test input gets a chain of its own from the port buffer, with a
# BUFx4f beside the port buffer and then one at most every 40 um. The
# balance below lengthens the chains at the muxes.
set port_loads [[[$block findBTerm test_clk] getNet] getITerms]
set port_buffer [[lindex $port_loads 0] getInst]
if {[llength $port_loads] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "cts_post: test_clk does not enter through one port buffer"
}
set root [[$port_buffer findITerm Y] getNet]

set test_inputs {}
set data_buffers {}
set todo [list $root]
while {[llength $todo] > 0} {
    set net  [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend data_buffers $inst
            lappend todo [[$inst findITerm Y] getNet]
        } elseif {[string match *u_clock_mux*/u_select [$inst getName]] && [[$load getMTerm] getName] eq "B1"} {
            lappend test_inputs $load
        } else {
            error "cts_post: test_clk reaches [$inst getName], which is no buffer or clock mux test input"
        }
    }
}
foreach pin $test_inputs {
    $pin disconnect
}
foreach inst $data_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

set spacing [expr {40 * [$block getDbUnitsPerMicron]}]
lassign [$port_buffer getLocation] source_x source_y
set test_buffers 0
foreach pin $test_inputs {
    $pin connect $root
    lassign [[$pin getInst] getLocation] x y
    set count [expr {max(1, int(ceil((abs($x - $source_x) + abs($y - $source_y)) / double($spacing))))}]
    for {set k 0} {$k < $count} {incr k} {
        set fraction [expr {double($k) / $count}]
        insert_ahead $pin [expr {round($source_x + $fraction * ($x - $source_x))}] \
            [expr {round($source_y + $fraction * ($y - $source_y))}] "clktest_[incr test_buffers]" BUFx4f_ASAP7_75t_L
    }
}
puts "cts_post: test_clk tree of [llength $data_buffers] data buffers replaced by $test_buffers buffers\
      on [llength $test_inputs] chains"
detailed_placement
estimate_parasitics -placement

set core_arrival [mean_arrival [dict get $tree_pins clk_core]]
balance_input u_clock_mux_axi/u_select/B1 [dict get $tree_pins clk_axi] $core_arrival "clk_axi tree in shift"
foreach lane {0 1 2 3} {
    balance_input "g_lane_clock\[$lane\].u_clock_mux_lane/u_select/B1" [dict get $tree_pins lane_clk$lane] \
        $core_arrival "lane_clk$lane tree in shift"
}
detailed_placement
estimate_parasitics -placement

# ======================================================================
# Shift mode hold
# ======================================================================

# Without the tree's reference pins the shift constraints' port delays
# count from the clock pins rather than the registers, so port paths are
# left to the functional repair, which times them against the registers.
set_false_path -hold -from [all_inputs -no_clocks]
set_false_path -hold -to [all_outputs]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# ======================================================================
# Functional mode on the built tree
# ======================================================================

# Port budgets now count from the registers' mean clock arrival, which the
# constraints measure when they are read with the tree built and its wires
# estimated
set ::clock_tree_built 1
sta::clear_sta
estimate_parasitics -placement
read_sdc $::env(TRU_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
