# ----------------------------------------------------------------------
# cts_post.tcl    SRAM clocks, constraints on the built tree, repair
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# ======================================================================
# SRAM clock pins on the register tree
# ======================================================================

# Each SRAM takes the leaf net of the nearest delay line register, which puts
# it at the latency of the registers that it talks to. The delay line has no
# clock gate, so the leaf is never a gated one.
set registers {}
foreach register [all_registers -clock [get_clocks clk_core] -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[string first u_delay_line/ [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
        lappend registers $inst
    }
}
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
    set leaf [[$nearest findITerm CLK] getNet]
    [$inst findITerm clk] connect $leaf
    puts "cts_post: [$inst getName] clocked from [$leaf getName]"
}

# ======================================================================
# Shift mode hold
# ======================================================================

# In shift mode test_clk runs through all six trees, so the crossings between
# a lane tree and the core tree, whose hold the functional mode leaves
# unchecked, are timed for hold too. The shift constraints are read without
# the tree's reference pins, since OpenSTA cannot replace a port delay that
# had one when the functional constraints follow. Their port delays then
# count from the clock pins rather than the registers, so port paths are left
# to the functional repair, which times them against the registers.
set ::clock_tree_built 0
sta::clear_sta
read_sdc $::env(TRU_SHIFT_SDC)
set_propagated_clock [all_clocks]
set_false_path -hold -from [all_inputs -no_clocks]
set_false_path -hold -to [all_outputs]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# ======================================================================
# Functional mode on the built tree
# ======================================================================

# Port budgets now count from the registers' mean clock arrival, which the
# constraints measure when they are read with the tree built
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(TRU_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
