# ----------------------------------------------------------------------
# eco.tcl    Timing, slew and port repair on the routed design
# ----------------------------------------------------------------------

# Two sessions, shift mode first. OpenSTA cannot replace a port delay that
# was set against a reference pin, and both modes' constraints set theirs
# against the tree's registers, so each session reads one mode only.
source $::env(TRU_VARS)
source $::env(SCRIPTS_DIR)/load.tcl

set step    $::env(TRU_ECO_STEP)
set eco_dir $::env(TRU_ECO_RESULTS)
set spef    $eco_dir/5_route_extracted.spef
set before  $eco_dir/placement_before.tcl

source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {$step eq "shift"} {
    read_db {*}[hier_options] $::env(RESULTS_DIR)/5_route.odb
} else {
    read_db {*}[hier_options] $eco_dir/5_4_shift.odb
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Margins from the shift between this stage's estimate and the extracted
# sign-off figures of repair eco-1: setup moved from +0.3 to -23.4 ps and
# hold from +5.0 to -0.3 ps, so the repair aims 25 ps and 10 ps beyond zero
set setup_margin 25
set hold_margin  10

# Buffer removal, pin swaps and gate cloning change connections on cells
# that keep their place and master, which the rerouting below would miss
set repair_args {-skip_buffer_removal -skip_pin_swap -skip_gate_cloning}

# Nets that the repair changes are estimated from placement, every other
# net keeps its extracted parasitics at both corners. The constraints
# measure the register arrivals that count the port budgets when they are
# read, so the parasitics come first, as in sign-off.
proc load_mode {sdc spef} {
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

proc report_mode {label} {
    puts "\n==== $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout
}

# ======================================================================
# Shift mode
# ======================================================================

if {$step eq "shift"} {

    # Parasitics of the routed wires
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef

    # Placement before the repair
    set snapshot [open $before w]
    foreach inst [$block getInsts] {
        puts $snapshot [list [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]]
    }
    close $snapshot

    remove_fillers
    load_mode $::env(TRU_SHIFT_SDC) $spef
    report_mode "shift before the repair"

    # Clock leaves over the transition target
    # Sign-off holds register clock pins to 60 ps at TT, which SS exceeds by
    # about 4%, and the constraints hold every tree pin to 80 ps. A leaf whose
    # routed wire gives a clock pin more than 55 ps at SS or FF is split in
    # two. A second buffer of the driver's kind takes the loads beyond the
    # median along the longer side of their spread, and each buffer moves to
    # the centre of its loads. Run full-4 had two such leaves, at 80.6 and
    # 86.1 ps, each a BUFx24 with 30 loads spread over 50 to 84 um around
    # the lane 2 and 3 SRAMs, so a stronger driver could not help. The tree
    # stage now splits such leaves before routing (flow/cts_post.tcl), since
    # new nets here are timed from placement; this split stays for a leaf
    # that routing still takes over the target.
    set slew_target 55.0
    set over_nets {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $slew_target} {
            set net [[sta::sta_to_db_pin $pin] getNet]
            dict set over_nets [$net getName] $net
        }
    }

    set split_index 0
    foreach net [dict values $over_nets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            puts "eco: [$net getName] is over the clock transition target but has no buffer driver to split"
            continue
        }
        set source [$driver getInst]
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
        set middle [expr {[llength $sorted] / 2}]

        # Both halves go on new nets, so that neither keeps the extracted
        # parasitics of the whole leaf. Kept on the old net, the first half
        # was timed with the long wire, its clock late, and hold from its
        # registers missed by 9.1 ps at FF once routed (run full-5).
        set name   "clkbuf_split_[incr split_index]"
        set buffer [odb::dbInst_create $block [$source getMaster] $name]
        set halves {}
        foreach suffix {a b} {
            set half [odb::dbNet_create $block "clknet_split_${split_index}_$suffix"]
            $half setSigType CLOCK
            lappend halves $half
        }
        [$buffer findITerm A] connect [[$source findITerm A] getNet]
        [$source findITerm Y] disconnect
        [$source findITerm Y] connect [lindex $halves 0]
        [$buffer findITerm Y] connect [lindex $halves 1]
        set index 0
        foreach load $sorted {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect [lindex $halves [expr {$index >= $middle}]]
            incr index
        }
        puts "eco: [$net getName] split, [expr {[llength $sorted] - $middle}] of [llength $sorted] loads to $name"
        odb::dbNet_destroy $net

        foreach inst [list $source $buffer] part [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
            set x [expr {round([tcl::mathop::+ {*}[lmap load $part {lindex $load 0}]] / double([llength $part]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / double([llength $part]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
    if {$split_index > 0} {
        estimate_parasitics -placement
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $spef
        }
        report_mode "shift after the clock leaves were split"
    }

    repair_timing -hold -hold_margin $hold_margin {*}$repair_args
    report_mode "shift after the repair, estimated on changed nets"

    write_db $eco_dir/5_4_shift.odb
    exit
}

# ======================================================================
# Functional mode
# ======================================================================

load_mode $::env(TRU_SDC) $spef
report_mode "func before the repair"

# Port buffers
# ORFS buffers no input that the constraints hold constant, so an input
# port that still drives logic gets a buffer beside its pin. Clock ports
# are left alone, since they feed their clock muxes directly.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set core [$block getCoreArea]
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$port getName] in $clock_ports} {
        continue
    }
    set logic 0
    foreach load [$net getITerms] {
        if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
            set logic 1
        }
    }
    if {!$logic} {
        continue
    }
    set name   "port_buffer_[$port getName]"
    set buffer [odb::dbInst_create $block $buffer_master [string map {[ _ ] _} $name]]
    set output [odb::dbNet_create $block "[string map {[ _ ] _} $name]_net"]
    foreach load [$net getITerms] {
        $load disconnect
        $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: [$port getName] now drives [$buffer getName]"
}
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

# test_mode is held constant in both modes, so no repair has seen its
# net. Its case analysis is lifted for a slew repair of that net.
unset_case_analysis [get_ports test_mode]

# The full reroute can lengthen a wire. In run full-5 a net of a lane
# buffer came out at 326.6 ps against the 320 ps limit, so slew is repaired
# to 10% inside it.
repair_design -slew_margin 10
set_case_analysis 0 [get_ports test_mode]

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$repair_args
repair_timing -hold -hold_margin $hold_margin {*}$repair_args
report_mode "func after the repair, estimated on changed nets"

# ======================================================================
# Placement of new and resized cells
# ======================================================================

# Cells that kept their master and place are locked, so that only new and
# resized cells move in legalization
set placed {}
set snapshot [open $before]
while {[gets $snapshot line] >= 0} {
    dict set placed {*}$line
}
close $snapshot

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } elseif {![[$inst getMaster] isBlock]} {
        incr moved
    }
}

detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
puts "eco: $moved new or resized cells"

# ======================================================================
# Routing
# ======================================================================

# The detailed router cannot keep the wires of untouched nets: read back
# beside new guides, 9,005 of them lost pins ("pin not visited") and its
# first pass ended at 1.6 million violations. Every signal wire is removed
# and every net is routed again from a new global route, which also gives
# the repair's new nets their guides.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
    $net clearGuides
}
puts "eco: wires of $rerouted nets removed"

source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_report_file $eco_dir/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set route_args [list -output_drc $eco_dir/5_route_drc.rpt -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
if {[repair_antennas]} {
    detailed_route {*}$route_args
}
check_antennas -report_file $eco_dir/drt_antennas.log
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $eco_dir/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $eco_dir/5_route.sdc
