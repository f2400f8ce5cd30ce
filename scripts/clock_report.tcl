# ----------------------------------------------------------------------
# clock_report.tcl    Insertion delay and skew of each clock tree
# ----------------------------------------------------------------------

set check_name clock_report
source [file join [file dirname [info script]] check_common.tcl]

set odb    [check_argument ODB]
set mode   [check_argument MODE func]
set sdc    [check_argument SDC constraints/tru_$mode.sdc]
set corner [check_argument CORNER SS]
set clocks [check_argument CLOCKS propagated]

# Bounds in ps, tightened only by a negative test
set core_insertion_bound [check_argument CORE_INSERTION_PS 350]
set core_skew_bound      [check_argument CORE_SKEW_PS 80]
set lane_insertion_bound [check_argument LANE_INSERTION_PS 150]
set lane_skew_bound      [check_argument LANE_SKEW_PS 80]

load_design $odb $corner
set parasitics [load_parasitics $odb]
set clock_note [load_constraints $sdc $clocks]

# ======================================================================
# Trees
# ======================================================================

# Each functional clock enters through its own clock mux, whose output is
# the root of its tree in both modes. Latency counts from the mode's clock
# port, which in shift mode is test_clk for every tree. The limits are the
# functional clocks' own, so shift mode reports every tree without a bound.
set functional [expr {$mode ne "shift"}]
set trees [dict create clk_core {} clk_axi {}]
foreach lane {0 1 2 3} {
    dict set trees lane_clk$lane {}
}
if {$functional} {
    dict set trees clk_core [list $core_insertion_bound $core_skew_bound]
    foreach lane {0 1 2 3} {
        dict set trees lane_clk$lane [list $lane_insertion_bound $lane_skew_bound]
    }
}

set rows     {}
set failures 0
dict for {port bounds} $trees {
    set root [tree_root $port]
    set tree [clock_tree $root]

    set registers {}
    set macros    {}
    foreach sink [dict get $tree sinks] {
        lassign $sink kind pin
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            check_error "no clock arrival at [get_full_name $pin] on the $port tree"
        }
        if {$kind eq "macro"} {
            lappend macros $arrival
        } else {
            lappend registers $arrival
        }
    }
    if {[llength $registers] == 0} {
        check_error "the $port tree from [get_full_name $root] reaches no register"
    }
    if {[llength [dict get $tree strange]] > 0} {
        check_error "the $port tree passes through [llength [dict get $tree strange]] cells that are no\
                     buffer, inverter, clock gate or clock mux, e.g. [get_full_name [lindex [dict get $tree strange] 0]]"
    }

    set minimum [tcl::mathfunc::min {*}$registers]
    set maximum [tcl::mathfunc::max {*}$registers]
    set mean    [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set skew    [expr {$maximum - $minimum}]
    dict set means $port $mean
    dict set arrivals $port $registers

    set verdict "no bound"
    if {[llength $bounds] == 2} {
        lassign $bounds insertion_bound skew_bound
        set verdict "ok"
        if {$maximum > $insertion_bound} {
            incr failures
            set verdict "OVER"
        }
        if {$skew > $skew_bound} {
            incr failures
            set verdict "OVER"
        }
    } else {
        set insertion_bound -
        set skew_bound      -
    }
    lappend rows [list $port [llength $registers] $minimum $maximum $mean $skew $insertion_bound $skew_bound $verdict]

    if {[llength $macros] > 0} {
        dict set macro_rows $port [list [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }
}

# Every register of the design must hang on one of the six trees
set on_trees [tcl::mathop::+ {*}[lmap row $rows {lindex $row 1}]]
set all_registers 0
foreach pin [all_registers -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        incr all_registers
    }
}
if {$on_trees != $all_registers} {
    check_error "[expr {$all_registers - $on_trees}] of $all_registers register clock pins are on none of the six trees"
}

# ======================================================================
# Report
# ======================================================================

set source_port [expr {$mode eq "shift" ? "test_clk" : "each tree's clock port"}]
puts ""
puts "clock_report: database    $odb"
puts "clock_report: constraints $sdc, mode $mode, corner $corner, clocks $clock_note"
puts "clock_report: parasitics  $parasitics"
puts "clock_report: latency is the late rising arrival at register clock pins from $source_port, with the constraints' derates"
puts ""
puts [format "%-10s %9s %10s %10s %10s %9s %8s %8s  %s" tree registers "min ps" "max ps" "mean ps" "skew ps" "max" "skew" verdict]
foreach row $rows {
    lassign $row port count minimum maximum mean skew insertion_bound skew_bound verdict
    puts [format "%-10s %9d %10s %10s %10s %9s %8s %8s  %s" $port $count [format_ps $minimum] [format_ps $maximum] \
              [format_ps $mean] [format_ps $skew] $insertion_bound $skew_bound $verdict]
}

puts ""
puts "SRAM clock pins, left out of the register figures above:"
puts [format "%-10s %9s %10s %10s %18s" tree macros "min ps" "max ps" "max - reg mean ps"]
if {![info exists macro_rows]} {
    check_error "no SRAM clock pin is on any tree"
}
dict for {port fields} $macro_rows {
    lassign $fields count minimum maximum
    puts [format "%-10s %9d %10s %10s %18s" $port $count [format_ps $minimum] [format_ps $maximum] \
              [format_ps [expr {$maximum - [dict get $means $port]}]]]
}

# clk_axi and clk_core are timed as one synchronous pair, so their
# registers together are held to the core tree's skew limit
set pair     [concat [dict get $arrivals clk_core] [dict get $arrivals clk_axi]]
set pair_min [tcl::mathfunc::min {*}$pair]
set pair_max [tcl::mathfunc::max {*}$pair]
set balance  [expr {[dict get $means clk_axi] - [dict get $means clk_core]}]
set pair_bound -
set verdict    "no bound"
if {$functional} {
    set pair_bound $core_skew_bound
    set verdict    ok
    if {$pair_max - $pair_min > $core_skew_bound} {
        incr failures
        set verdict OVER
    }
}
puts ""
puts "clk_axi mean insertion less clk_core mean insertion: [format_ps $balance] ps"
puts [format "clk_core and clk_axi together: min %s ps, max %s ps, skew %s ps, limit %s ps  %s" \
          [format_ps $pair_min] [format_ps $pair_max] [format_ps [expr {$pair_max - $pair_min}]] $pair_bound $verdict]
puts ""
finish $failures
