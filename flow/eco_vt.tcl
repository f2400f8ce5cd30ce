# ----------------------------------------------------------------------
# eco_vt.tcl    Threshold swaps on the routed, repaired design
# ----------------------------------------------------------------------

# A cell and its SLVT twin share one layout apart from the implant, so a
# swap changes no wire. Setup misses that the rerouting of the repair left
# are closed here on the extracted wires, with no route and no new shift
# between estimate and sign-off. The functional session swaps, the shift
# session undoes any swap on a path that then misses hold.
source $::env(TRU_VARS)
source $::env(SCRIPTS_DIR)/load.tcl

set step    $::env(TRU_ECO_STEP)
set eco_dir $::env(TRU_ECO_RESULTS)
set spef    $eco_dir/5_route_vt.spef
set swaps   $eco_dir/vt_swaps.txt

source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {$step eq "shift"} {
    read_db $eco_dir/5_route_vt_func.odb
} else {
    read_db $eco_dir/5_route_repaired.odb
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

# Setup is held 10 ps clear of zero and hold 5 ps, against extracted wires
# that sign-off reads the same way
set setup_target 10.0
set hold_target  5.0

set ::clock_tree_built 1
read_sdc [expr {$step eq "func" ? $::env(TRU_SDC) : $::env(TRU_SHIFT_SDC)}]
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
    write_db $eco_dir/5_route_vt_func.odb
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
write_db $eco_dir/5_route_vt_shift.odb

set file [open $swaps w]
dict for {name master} $swapped {
    puts $file [list $name $master]
}
close $file
exit
