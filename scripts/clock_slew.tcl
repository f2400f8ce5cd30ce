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

foreach clock [all_clocks] {
    if {![dict exists $::clock_path_limits [get_name $clock]]} {
        check_error "$sdc sets no set_max_transition -clock_path on clock [get_name $clock]"
    }
}

# ======================================================================
# Pin classes
# ======================================================================

proc pin_class {pin} {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} {
        return port
    }
    set cell   [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    switch -regexp -- $master {
        {^ICG}                 { return "clock gate" }
        {^AO22}                { return "clock mux" }
        {^(BUF|HB)}            { return buffer }
        {^(INV|CKINV)}         { return inverter }
        {^(DLL|DHL)}           { return latch }
        {^(DFF|SDF)}           { return flop }
        {^fakeram}             { return SRAM }
    }
    return other
}

# ======================================================================
# Slew on every tree pin
# ======================================================================

set rows     {}
set failures 0
set over     {}
set reached  [dict create]
foreach clock [all_clocks] {
    set name  [get_name $clock]
    set limit [dict get $::clock_path_limits $name]

    set pins    {}
    set sinks   0
    set strange {}
    foreach source [get_property $clock sources] {
        set tree    [clock_tree [sta::find_pin [get_full_name $source]]]
        set pins    [concat $pins [dict get $tree pins]]
        set strange [concat $strange [dict get $tree strange]]
        incr sinks [llength [dict get $tree sinks]]
    }
    if {$sinks == 0} {
        check_error "clock $name reaches no register or macro clock pin"
    }
    if {[llength $strange] > 0} {
        check_error "clock $name passes through [llength $strange] pins of cells that are no buffer,\
                     inverter, clock gate or clock mux, e.g. [get_full_name [lindex $strange 0]]"
    }

    set maximum   0.0
    set worst_pin ""
    set count     0
    foreach pin $pins {
        set pin_name [get_full_name $pin]
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            check_error "no slew at $pin_name on clock $name"
        }
        if {[get_ports -quiet $pin_name] eq ""} {
            dict set reached [[sta::sta_to_db_pin $pin] getId] 1
        }

        # Tallies by pin class and by cell
        set class [pin_class $pin]
        set keys  [list "class $class"]
        if {$class ne "port"} {
            set cell   [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set master_class($master) $class
            lappend instances($master) [get_full_name $cell]
            lappend keys "cell $master"
        }
        foreach key $keys {
            incr pin_count($key)
            if {![info exists pin_over($key)]} {
                set pin_over($key) 0
                set pin_slew($key) $slew
            }
            if {$slew > $pin_slew($key)} {
                set pin_slew($key) $slew
            }
            if {$slew > $limit} {
                incr pin_over($key)
            }
        }

        if {$slew > $maximum} {
            set maximum   $slew
            set worst_pin $pin_name
        }
        if {$slew > $limit} {
            incr count
            lappend over [list $slew $name $pin]
        }
    }
    incr failures $count
    lappend rows [list $name [llength $pins] $sinks $maximum $worst_pin $limit $count]
}

# ======================================================================
# Coverage of the design's clocked cells
# ======================================================================

# Every register, latch, SRAM and clock gate clock pin, and every clock
# mux output, must lie on a walked tree, or the walk missed a branch
set clocked [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    switch -regexp -- $master {
        {^(DFF|SDF|DLL|DHL|ICG)} { set pin [$inst findITerm CLK] }
        {^fakeram}               { set pin [$inst findITerm clk] }
        {^AO22}                  { if {![string match *u_clock_mux*/u_select $name]} { continue }
                                   set pin [$inst findITerm Y] }
        default                  { continue }
    }
    dict incr clocked $master
    if {![dict exists $reached [$pin getId]]} {
        check_error "$name/[[$pin getMTerm] getName] ($master) lies on no walked clock tree in mode $mode"
    }
}
foreach kind {ICG AO22 DLL} {
    if {[llength [lsearch -all -regexp [dict keys $clocked] "^$kind"]] == 0} {
        check_error "the design has no $kind cell, so its clock gates, clock muxes or lockup latches were not found"
    }
}

# ======================================================================
# Report
# ======================================================================

proc net_summary {pin} {
    set net [pin_net $pin]
    if {$net eq ""} {
        return ""
    }
    # Escaped hierarchical names differ between the timer and the database
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || $db_net eq ""} {
        return "net [get_full_name $net]"
    }
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
        set driver_name "port [get_full_name $net]"
    } else {
        set driver_name "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
    }
    set loads [expr {[llength [$db_net getITerms]] - ($driver eq "NULL" || $driver eq "" ? 0 : 1)}]
    return "net [get_full_name $net], driver $driver_name, $loads loads"
}

puts ""
puts "clock_slew: database    $odb"
puts "clock_slew: constraints $sdc, mode $mode, corner $corner, clocks $clock_note"
puts "clock_slew: parasitics  $parasitics"
puts "clock_slew: slew is the larger of rise and fall at each pin from the clock port to the register and SRAM clock pins"
puts ""
puts [format "%-10s %8s %8s %10s %10s %6s  %s" clock pins sinks "max ps" "limit ps" over "worst pin"]
foreach row $rows {
    lassign $row name count sinks maximum worst_pin limit count_over
    puts [format "%-10s %8d %8d %10s %10s %6d  %s" $name $count $sinks [format_ps $maximum] $limit $count_over $worst_pin]
}

puts ""
puts [format "%-28s %-11s %9s %8s %10s %6s" cell class instances pins "max ps" over]
foreach master [lsort [array names master_class]] {
    set key "cell $master"
    puts [format "%-28s %-11s %9d %8d %10s %6d" $master $master_class($master) \
              [llength [lsort -unique $instances($master)]] $pin_count($key) [format_ps $pin_slew($key)] $pin_over($key)]
}

puts ""
puts [format "%-11s %8s %10s %6s" class pins "max ps" over]
foreach class {port "clock mux" buffer inverter "clock gate" latch flop SRAM other} {
    set key "class $class"
    if {[info exists pin_count($key)]} {
        puts [format "%-11s %8d %10s %6d" $class $pin_count($key) [format_ps $pin_slew($key)] $pin_over($key)]
    }
}

if {[llength $over] > 0} {
    puts ""
    puts "Worst pins over their limit:"
    foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 29] {
        lassign $entry slew name pin
        puts [format "  %8s  %-10s %-45s %s" [format_ps $slew] $name [get_full_name $pin] [net_summary $pin]]
    }
}
puts ""
finish $failures
