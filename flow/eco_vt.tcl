# ----------------------------------------------------------------------
# eco_vt.tcl    Threshold swaps on the routed, repaired design
# ----------------------------------------------------------------------

# A cell and its twins of other thresholds share one layout apart from the
# implant, so a swap changes no wire. Setup and hold misses that the
# rerouting of the repair left are closed here on the extracted wires, with
# no route and no new shift between estimate and sign-off. The functional
# session swaps to SLVT for setup and to a slower twin for hold, the shift
# session undoes any SLVT swap on a path that then misses hold and slows
# its own hold-short paths, and a last functional session checks setup.
source $::env(TRU_VARS)
source $::env(SCRIPTS_DIR)/load.tcl

set step    $::env(TRU_ECO_STEP)
set eco_dir $::env(TRU_ECO_RESULTS)
set spef    $eco_dir/5_route_vt.spef
set swaps   $eco_dir/vt_swaps.txt

source $::env(SCRIPTS_DIR)/read_liberty.tcl
switch $step {
    shift   { read_db $eco_dir/5_route_vt_func.odb }
    check   { read_db $eco_dir/5_route_vt_shift.odb }
    default { read_db $eco_dir/5_route_repaired.odb }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db    [ord::get_db]

# Extraction drops the router's patches from the wires (run full-8 lost
# them and failed 16,503 minimum area checks on M2), so it has a session of
# its own that writes the parasitics and no database
if {$step eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    exit
}

# Setup is held 10 ps clear of zero and hold 6 ps, against extracted wires
# that sign-off reads the same way. The specification asks 5 ps of hold at
# sign-off. A cell is slowed for hold only where its functional setup slack
# leaves 60 ps, twice the largest slowdown of an LVT flop to RVT at SS.
set setup_target 10.0
set hold_target  6.0
set setup_room   60.0
set room_file    $eco_dir/vt_setup_room.txt
set slowed_file  $eco_dir/vt_slowed.txt

set ::clock_tree_built 1
read_sdc [expr {$step eq "shift" ? $::env(TRU_SHIFT_SDC) : $::env(TRU_SDC)}]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

proc worst {kind} {
    return [sta::worst_slack -$kind]
}

# SLVT twin of a cell, or nothing for clock cells, SLVT cells and cells
# without a twin
proc twin {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin_name]} {
        return ""
    }
    if {[string match clk* [$inst getName]] || [string match ICG* $name] || [string match DLL* $name]} {
        return ""
    }
    set master [[ord::get_db] findMaster $twin_name]
    if {$master eq "NULL" || $master eq ""} {
        return ""
    }
    return $master
}

# Slower twin of a cell: SLVT to LVT, LVT to RVT
proc slower_twin {inst} {
    set name [[$inst getMaster] getName]
    if {[string match clk* [$inst getName]] || [string match ICG* $name] || [string match DLL* $name]} {
        return ""
    }
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} twin_name]} {
        if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin_name]} {
            return ""
        }
    }
    set master [[ord::get_db] findMaster $twin_name]
    if {$master eq "NULL" || $master eq ""} {
        return ""
    }
    return $master
}

# Functional setup slack at each output pin, in ps
proc setup_slack {inst} {
    set slack ""
    set sta_inst [sta::find_instance [$inst getName]]
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        set value [get_property [$sta_inst find_pin [[$term getMTerm] getName]] slack_max]
        if {[string is double -strict $value] && ($slack eq "" || $value < $slack)} {
            set slack $value
        }
    }
    return $slack
}

proc pin_instance {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    return [[sta::sta_to_db_pin $pin] getInst]
}

proc undo_hold {swapped_name target} {
    upvar 1 $swapped_name swapped
    set undone 0
    set paths [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                   -slack_max $target -sort_by_slack]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set inst [pin_instance $pin]
            if {$inst eq "" || ![dict exists $swapped [$inst getName]]} {
                continue
            }
            $inst swapMaster [[ord::get_db] findMaster [dict get $swapped [$inst getName]]]
            dict unset swapped [$inst getName]
            incr undone
        }
    }
    return $undone
}

# Cells on the paths short of the hold target, collected before any swap
# since a swap ends the paths' lifetime
proc hold_short_cells {target} {
    set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                   -slack_max $target -sort_by_slack]
    set rows {}
    foreach path $paths {
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [pin_instance $pin]
            if {$inst ne "" && $inst ni $cells} {
                lappend cells $inst
            }
        }
        lappend rows $cells
    }
    return $rows
}

# One cell per hold-short path goes to its slower twin, the one with the
# most functional setup slack to give, and the paths are found again
proc slow_for_hold {slowed_name target room room_of} {
    upvar 1 $slowed_name slowed
    for {set pass 1} {$pass <= 8} {incr pass} {
        set rows [hold_short_cells $target]
        if {[llength $rows] == 0} {
            break
        }
        set count 0
        foreach cells $rows {
            set best ""
            set best_room 0
            foreach inst $cells {
                if {[slower_twin $inst] eq ""} {
                    continue
                }
                set slack [$room_of $inst]
                if {$slack eq "" || $slack < $room} {
                    continue
                }
                if {$best eq "" || $slack > $best_room} {
                    set best $inst
                    set best_room $slack
                }
            }
            if {$best eq ""} {
                continue
            }
            if {![dict exists $slowed [$best getName]]} {
                dict set slowed [$best getName] [[$best getMaster] getName]
            }
            $best swapMaster [slower_twin $best]
            incr count
        }
        puts [format "eco_vt: hold pass %d, %d paths short of %.0f ps, %d cells slowed, hold now %.1f ps" \
                  $pass [llength $rows] $target $count [worst min]]
        if {$count == 0} {
            break
        }
    }
}

puts [format "eco_vt: %s before, setup %.1f ps, hold %.1f ps" $step [worst max] [worst min]]

# ======================================================================
# Functional mode: swap along the paths short of the setup target
# ======================================================================

if {$step eq "func"} {
    set swapped {}
    for {set pass 1} {$pass <= 5} {incr pass} {
        set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                       -slack_max $setup_target -sort_by_slack]
        if {[llength $paths] == 0} {
            break
        }
        set count 0
        foreach path $paths {
            foreach point [get_property $path points] {
            set pin [get_property $point pin]
                set inst [pin_instance $pin]
                if {$inst eq "" || [dict exists $swapped [$inst getName]]} {
                    continue
                }
                set master [twin $inst]
                if {$master eq ""} {
                    continue
                }
                dict set swapped [$inst getName] [[$inst getMaster] getName]
                $inst swapMaster $master
                incr count
            }
        }
        puts [format "eco_vt: pass %d, %d paths short of %.0f ps, %d cells to SLVT, setup now %.1f ps" \
                  $pass [llength $paths] $setup_target $count [worst max]]
        if {$count == 0} {
            break
        }
    }

    set undone [undo_hold swapped $hold_target]
    set file [open $swaps w]
    dict for {name master} $swapped {
        puts $file [list $name $master]
    }
    close $file
    puts [format "eco_vt: func after, %d cells swapped, %d swaps undone for hold, setup %.1f ps, hold %.1f ps" \
              [dict size $swapped] $undone [worst max] [worst min]]

    set slowed {}
    slow_for_hold slowed $hold_target $setup_room setup_slack
    puts [format "eco_vt: func, %d cells slowed for hold, setup %.1f ps, hold %.1f ps" \
              [dict size $slowed] [worst max] [worst min]]

    # The shift session cannot time the functional mode, so it reads the
    # setup slack that each cell with a slower twin leaves here
    set file [open $room_file w]
    foreach inst [$block getInsts] {
        if {[slower_twin $inst] eq ""} {
            continue
        }
        set slack [setup_slack $inst]
        if {$slack ne ""} {
            puts $file [list [$inst getName] $slack]
        }
    }
    close $file
    set file [open $slowed_file w]
    dict for {name master} $slowed {
        puts $file [list $name $master]
    }
    close $file
    write_db $eco_dir/5_route_vt_func.odb
    exit
}

# ======================================================================
# Last functional check: undo slowing on paths short of the setup target
# ======================================================================

if {$step eq "check"} {
    set slowed {}
    set file [open $slowed_file]
    while {[gets $file line] >= 0} {
        dict set slowed {*}$line
    }
    close $file

    set undone 0
    set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                   -slack_max $setup_target -sort_by_slack]
    set cells {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set inst [pin_instance [get_property $point pin]]
            if {$inst ne "" && [dict exists $slowed [$inst getName]]} {
                lappend cells $inst
            }
        }
    }
    foreach inst [lsort -unique $cells] {
        $inst swapMaster [[ord::get_db] findMaster [dict get $slowed [$inst getName]]]
        dict unset slowed [$inst getName]
        incr undone
    }
    puts [format "eco_vt: check, %d cells slowed, %d undone for setup, setup %.1f ps, hold %.1f ps" \
              [dict size $slowed] $undone [worst max] [worst min]]
    write_db $eco_dir/5_route_vt.odb
    exit
}

# ======================================================================
# Both modes: undo swaps on paths short of the hold target
# ======================================================================

set swapped {}
set file [open $swaps]
while {[gets $file line] >= 0} {
    dict set swapped {*}$line
}
close $file

set undone [undo_hold swapped $hold_target]
puts [format "eco_vt: shift, %d swaps undone for hold, setup %.1f ps, hold %.1f ps" $undone [worst max] [worst min]]

set room {}
set file [open $room_file]
while {[gets $file line] >= 0} {
    dict set room {*}$line
}
close $file
proc functional_slack {inst} {
    if {[dict exists $::room [$inst getName]]} {
        return [dict get $::room [$inst getName]]
    }
    return ""
}

set slowed {}
set file [open $slowed_file]
while {[gets $file line] >= 0} {
    dict set slowed {*}$line
}
close $file
set before [dict size $slowed]
slow_for_hold slowed $hold_target $setup_room functional_slack
puts [format "eco_vt: shift, %d cells slowed for hold, hold %.1f ps" [expr {[dict size $slowed] - $before}] [worst min]]
write_db $eco_dir/5_route_vt_shift.odb

set file [open $swaps w]
dict for {name master} $swapped {
    puts $file [list $name $master]
}
close $file
set file [open $slowed_file w]
dict for {name master} $slowed {
    puts $file [list $name $master]
}
close $file
exit
