# ----------------------------------------------------------------------
# eco_vt.tcl    Threshold swaps on the routed, repaired design
# ----------------------------------------------------------------------

# A cell and its twins of other thresholds share one layout apart from the
# implant, so a swap changes no wire. Setup and hold misses that the
# rerouting of the repair left are closed here on the extracted wires, with
# no route and no new shift between estimate and sign-off. Each session
# times one mode at one corner, as sign-off does, since with several corners
# loaded the constraints measure the register arrivals that count port
# budgets at one corner only (run full-10 met hold at FF here and missed it
# by 0.5 ps at sign-off). The functional session at SS swaps to SLVT for
# setup and to a slower twin for hold. Each later session undoes an SLVT
# swap on a path that misses hold and slows its own hold-short paths, and a
# last functional session at SS undoes any slowing that costs setup.
source $::env(TRU_VARS)
source $::env(SCRIPTS_DIR)/load.tcl

set step    $::env(TRU_ECO_STEP)
set eco_dir $::env(TRU_ECO_RESULTS)
set spef    $eco_dir/5_route_vt.spef
set swaps   $eco_dir/vt_swaps.txt

set sessions {extract func_SS func_TT func_FF shift_SS shift_TT shift_FF check}
set index    [lsearch -exact $sessions $step]
if {$index < 0} {
    error "eco_vt: unknown step $step"
}
if {$step eq "check"} {
    set mode   func
    set corner SS
} elseif {$step eq "extract"} {
    set corner SS
} else {
    lassign [split $step _] mode corner
}
foreach library $::env(${corner}_LIB_FILES) {
    read_liberty $library
}
if {$index <= 1} {
    read_db $eco_dir/5_route_repaired.odb
} else {
    read_db $eco_dir/5_route_vt_[lindex $sessions [expr {$index - 1}]].odb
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
# at SS leaves 60 ps, twice the largest slowdown of an LVT flop to RVT there.
set setup_target 10.0
set hold_target  6.0
set setup_room   60.0
set room_file    $eco_dir/vt_setup_room.txt
set slowed_file  $eco_dir/vt_slowed.txt

# The constraints measure the register arrivals that count the port
# budgets when they are read, so the parasitics come first, as in sign-off.
read_spef $spef
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $::env(TRU_SHIFT_SDC) : $::env(TRU_SDC)}]
set_propagated_clock [all_clocks]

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

proc read_pairs {file} {
    set pairs {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        dict set pairs {*}$line
    }
    close $channel
    return $pairs
}

proc write_pairs {file pairs} {
    set channel [open $file w]
    dict for {name value} $pairs {
        puts $channel [list $name $value]
    }
    close $channel
}

# ======================================================================
# Functional mode at SS: swap along the paths short of the setup target
# ======================================================================

if {$step eq "func_SS"} {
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
    write_pairs $swaps $swapped
    puts [format "eco_vt: %s after, %d cells swapped, %d swaps undone for hold, setup %.1f ps, hold %.1f ps" \
              $step [dict size $swapped] $undone [worst max] [worst min]]

    set slowed {}
    slow_for_hold slowed $hold_target $setup_room setup_slack
    puts [format "eco_vt: %s, %d cells slowed for hold, setup %.1f ps, hold %.1f ps" \
              $step [dict size $slowed] [worst max] [worst min]]

    # Later sessions do not time the functional mode at SS, so they read
    # the setup slack that each cell with a slower twin leaves here
    set room {}
    foreach inst [$block getInsts] {
        if {[slower_twin $inst] eq ""} {
            continue
        }
        set slack [setup_slack $inst]
        if {$slack ne ""} {
            dict set room [$inst getName] $slack
        }
    }
    write_pairs $room_file $room
    write_pairs $slowed_file $slowed
    write_db $eco_dir/5_route_vt_$step.odb
    exit
}

# ======================================================================
# Last functional check: undo slowing on paths short of the setup target
# ======================================================================

if {$step eq "check"} {
    set slowed [read_pairs $slowed_file]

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
# Every other mode and corner: undo swaps and slow for hold
# ======================================================================

set swapped [read_pairs $swaps]
set undone  [undo_hold swapped $hold_target]
puts [format "eco_vt: %s, %d swaps undone for hold, setup %.1f ps, hold %.1f ps" $step $undone [worst max] [worst min]]

set room [read_pairs $room_file]
proc functional_slack {inst} {
    if {[dict exists $::room [$inst getName]]} {
        return [dict get $::room [$inst getName]]
    }
    return ""
}

set slowed [read_pairs $slowed_file]
set before [dict size $slowed]
slow_for_hold slowed $hold_target $setup_room functional_slack
puts [format "eco_vt: %s, %d cells slowed for hold, hold %.1f ps" $step [expr {[dict size $slowed] - $before}] [worst min]]

write_db $eco_dir/5_route_vt_$step.odb
write_pairs $swaps $swapped
write_pairs $slowed_file $slowed
exit
