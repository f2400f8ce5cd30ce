# ----------------------------------------------------------------------
# gray_report.tcl    Gray pointer delay and skew into each synchronizer
# ----------------------------------------------------------------------

set check_name gray_report
source [file join [file dirname [info script]] check_common.tcl]

set odb    [check_argument ODB]
set sdc    [check_argument SDC constraints/tru_func.sdc]
set clocks [check_argument CLOCKS propagated]
set corner SS

# Bounds in ps, tightened only by a negative test
set delay_bound [check_argument GRAY_DELAY_PS 500]
set skew_bound  [check_argument GRAY_SKEW_PS 100]

load_design $odb $corner
set parasitics [load_parasitics $odb]
set clock_note [load_constraints $sdc $clocks]

# ======================================================================
# Pointer bits
# ======================================================================

# Each bit runs from its pointer register to the first stage of its own
# synchronizer. The launch register is whatever the timer finds as the one
# startpoint in the synchronizer's fan-in, and it must be the named one.
set buses {}
foreach lane {0 1 2 3} {
    foreach {direction register} {write write_gray read read_gray} {
        dict set buses "lane$lane $direction" [list $lane $register]
    }
}

set rows     {}
set failures 0
dict for {bus fields} $buses {
    lassign $fields lane register
    set buffer "g_lane\[$lane\].u_elastic_buffer"
    set arrivals {}
    set delays   {}
    foreach bit {0 1 2 3} {
        set capture [get_cells -quiet "$buffer/g_${register}\[$bit\].u_sync/first_stage*"]
        if {[llength $capture] != 1} {
            check_error "$bus bit $bit: [llength $capture] first-stage flops found, not one"
        }
        set data_pin [get_pins -of_objects $capture -filter "direction == input && is_register_clock == 0"]
        if {[llength $data_pin] != 1} {
            check_error "$bus bit $bit: first stage [get_full_name $capture] has [llength $data_pin] data inputs"
        }

        set starts [get_fanin -to $data_pin -startpoints_only -flat]
        if {[llength $starts] != 1} {
            check_error "$bus bit $bit: [llength $starts] startpoints reach [get_full_name $data_pin], not one"
        }
        set clock_pin [lindex $starts 0]
        set launch [get_full_name [get_cells -of_objects $clock_pin]]
        if {![string match "g_lane\\\[$lane\\\].u_elastic_buffer/${register}\\\[$bit\\\]*" $launch]} {
            check_error "$bus bit $bit is launched by $launch, not by the $register register"
        }
        if {![get_property $clock_pin is_register_clock]} {
            check_error "$bus bit $bit starts at [get_full_name $clock_pin], which is no register clock pin"
        }

        # A path search from a clock pin does not end on this design with
        # propagated clocks, so the delay is taken from the pins' arrivals.
        # With ideal clocks the launch edge is at time 0, since the
        # constraints give no clock latency.
        if {$clocks eq "propagated"} {
            set launch_time [get_property $clock_pin arrival_max_rise]
        } else {
            set launch_time 0.0
        }
        set data_arrival [expr {max([get_property $data_pin arrival_max_rise], [get_property $data_pin arrival_max_fall])}]
        if {![string is double -strict $launch_time] || ![string is double -strict $data_arrival]} {
            check_error "$bus bit $bit has no arrival at [get_full_name $clock_pin] or [get_full_name $data_pin]"
        }
        set delay [expr {$data_arrival - $launch_time}]
        lappend delays   $delay
        lappend arrivals $data_arrival
        if {$delay > $delay_bound} {
            incr failures
        }
        lappend rows [list $bus $bit $launch $delay]
    }
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    dict set bus_skew $bus $skew
    dict set bus_delay $bus [tcl::mathfunc::max {*}$delays]
    if {$skew > $skew_bound} {
        incr failures
    }
}

if {[dict size $buses] != 8 || [llength $rows] != 32} {
    check_error "measured [dict size $buses] buses and [llength $rows] bits, expected 8 and 32"
}

# ======================================================================
# Report
# ======================================================================

puts ""
puts "gray_report: database    $odb"
puts "gray_report: constraints $sdc, mode func, corner $corner, clocks $clock_note"
puts "gray_report: parasitics  $parasitics"
puts "gray_report: delay is the late arrival at the first stage's D less the launch clock pin's arrival"
puts "gray_report: skew is the spread of the four bits' D arrivals, launch clock arrival included"
puts ""
puts [format "%-12s %-4s %-56s %10s" bus bit "launch register" "delay ps"]
foreach row $rows {
    lassign $row bus bit launch delay
    puts [format "%-12s %-4s %-56s %10s" $bus $bit $launch [format_ps $delay]]
}
puts ""
puts [format "%-12s %14s %8s %12s %8s  %s" bus "max delay ps" bound "skew ps" bound verdict]
dict for {bus fields} $buses {
    set delay [dict get $bus_delay $bus]
    set skew  [dict get $bus_skew $bus]
    set verdict [expr {$delay > $delay_bound || $skew > $skew_bound ? "OVER" : "ok"}]
    puts [format "%-12s %14s %8s %12s %8s  %s" $bus [format_ps $delay] $delay_bound [format_ps $skew] $skew_bound $verdict]
}
puts ""
finish $failures
