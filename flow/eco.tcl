# ----------------------------------------------------------------------
# eco.tcl    Timing and slew repair on the routed design
# ----------------------------------------------------------------------

source $::env(TRU_VARS)
source $::env(SCRIPTS_DIR)/load.tcl

# The flow's own loading would read the stage's constraints, whose port
# delays carry the tree's reference pins. OpenSTA cannot replace those, so
# the database is read bare and each mode's constraints are read below.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block      [ord::get_db_block]
set eco_dir    $::env(TRU_ECO_RESULTS)
set spef       $eco_dir/5_route_extracted.spef
set dont_use   $::env(DONT_USE_CELLS)
set_dont_use $dont_use

# ======================================================================
# Parasitics of the routed wires
# ======================================================================

# Nets that the repair changes are estimated from placement, every other
# net keeps its extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef

proc load_mode {sdc} {
    sta::clear_sta
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::eco_spef
    }
}
set ::eco_spef $spef

proc report_mode {label} {
    puts "\n==== $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout
}

# ======================================================================
# Snapshot of the placement
# ======================================================================

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers

# ======================================================================
# Shift mode hold
# ======================================================================

# The shift constraints come first, read without the tree's reference pins,
# so port paths are left to the functional repair
set ::clock_tree_built 0
load_mode $::env(TRU_SHIFT_SDC)
report_mode "shift before the repair"
set_false_path -hold -from [all_inputs -no_clocks]
set_false_path -hold -to [all_outputs]

# Buffer removal, pin swaps and gate cloning change connections on cells
# that keep their place and master, which the rerouting below would miss
set repair_args {-skip_buffer_removal -skip_pin_swap -skip_gate_cloning}
repair_timing -hold -hold_margin 5 {*}$repair_args

# ======================================================================
# Functional mode
# ======================================================================

set ::clock_tree_built 1
load_mode $::env(TRU_SDC)
report_mode "func before the repair"

# test_mode is held constant in both modes, so no repair has seen its
# net. Its case analysis is lifted for a slew repair of that net.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

repair_timing -setup -setup_margin 0 -repair_tns 100 {*}$repair_args
repair_timing -hold -hold_margin 5 {*}$repair_args
report_mode "func after the repair, estimated on changed nets"

# ======================================================================
# Placement of new and resized cells
# ======================================================================

# Cells that kept their master and place are locked, so that only new and
# resized cells move in legalization
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } elseif {![[$inst getMaster] isBlock]} {
        lappend moved $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
puts "eco: [llength $moved] new or resized cells"

# ======================================================================
# Routing
# ======================================================================

# The router keeps the wires of untouched nets, so every net on a new or
# resized cell loses its wires and is routed again. Incremental global
# routing stopped the repair (GRT-0703) in a session read from a database,
# so the global route is made again for every net.
set rerouted 0
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "eco: wires of $rerouted nets removed"

source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $eco_dir/congestion_eco.rpt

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
