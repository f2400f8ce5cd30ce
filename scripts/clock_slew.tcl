# ----------------------------------------------------------------------
# clock_slew.tcl    Slew on every clock tree pin against the SDC
# ----------------------------------------------------------------------

set check_name clock_slew
source [file join [file dirname [info script]] check_common.tcl]

set odb    [check_argument ODB]
set mode   [check_argument MODE func]
set sdc    [check_argument SDC constraints/tru_$mode.sdc]
set corner [check_argument CORNER SS]
set clocks [check_argument CLOCKS propagated]

load_design $odb $corner
set parasitics [load_parasitics $odb]

# ======================================================================
# Clock-path limits set by the constraints
# ======================================================================

# set_max_transition is wrapped while the constraints are read, so that
# every -clock_path limit is seen as the constraints set it, loops and
# variables included
set ::clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set values [lsearch -all -inline -not -regexp $args {^-}]
        if {[llength $values] != 2} {
            check_error "set_max_transition $args: expected one value and one list of clocks"
        }
        lassign $values limit objects
        foreach clock [get_clocks $objects] {
            set name [get_name $clock]
            if {![dict exists $::clock_path_limits $name] || $limit < [dict get $::clock_path_limits $name]} {
                dict set ::clock_path_limits $name $limit
            }
        }
    }
    sdc_set_max_transition {*}$args
}
set clock_note [load_constraints $sdc $clocks]
rename set_max_transition ""
rename sdc_set_max_transition set_max_transition

# ======================================================================
# Slew on every tree pin
# ======================================================================

set rows     {}
set failures 0
set worst    {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set limit [expr {[dict exists $::clock_path_limits $name] ? [dict get $::clock_path_limits $name] : ""}]

    set pins  {}
    set sinks 0
    foreach source [get_property $clock sources] {
        set tree  [clock_tree [sta::find_pin [get_full_name $source]]]
        set pins  [concat $pins [dict get $tree pins]]
        incr sinks [llength [dict get $tree sinks]]
    }
    if {$sinks == 0} {
        check_error "clock $name reaches no register or macro clock pin"
    }

    set maximum 0.0
    set worst_pin ""
    set over 0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            check_error "no slew at [get_full_name $pin] on clock $name"
        }
        if {$slew > $maximum} {
            set maximum   $slew
            set worst_pin [get_full_name $pin]
        }
        if {$limit ne "" && $slew > $limit} {
            incr over
            lappend worst [list $slew $name [get_full_name $pin]]
        }
    }
    incr failures $over
    lappend rows [list $name [llength $pins] $sinks $maximum $worst_pin $limit $over]
}

# ======================================================================
# Report
# ======================================================================

puts ""
puts "clock_slew: database    $odb"
puts "clock_slew: constraints $sdc, mode $mode, corner $corner, clocks $clock_note"
puts "clock_slew: parasitics  $parasitics"
puts "clock_slew: slew is the larger of rise and fall at each pin from the clock port to the register and SRAM clock pins"
puts ""
puts [format "%-10s %8s %8s %10s %10s %6s  %s" clock pins sinks "max ps" "limit ps" over "worst pin"]
foreach row $rows {
    lassign $row name count sinks maximum worst_pin limit over
    puts [format "%-10s %8d %8d %10s %10s %6d  %s" $name $count $sinks [format_ps $maximum] \
              [expr {$limit eq "" ? "none" : $limit}] $over $worst_pin]
}
if {[llength $worst] > 0} {
    puts ""
    puts "Worst pins over their limit:"
    foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 19] {
        lassign $entry slew name pin
        puts [format "  %10s  %-10s %s" [format_ps $slew] $name $pin]
    }
}
puts ""
if {$failures == 0 && [dict size $::clock_path_limits] == 0} {
    puts "clock_slew: PASS, NOT ACTIVE: $sdc sets no set_max_transition -clock_path, so nothing was judged[expr {$::dry_run ? " (DRY RUN)" : ""}]"
    exit 0
}
finish $failures
