# ----------------------------------------------------------------------
# eco1_stage.tcl    ECO 1 netlist change on the routed database
# ----------------------------------------------------------------------

# One session a step. OpenSTA cannot replace a port delay that was set
# against a reference pin, so each session reads one mode only.
source $::env(TRU_VARS)
source $::env(SCRIPTS_DIR)/load.tcl

set step     $::env(TRU_ECO1_STEP)
set base_dir $::env(TRU_ECO1_BASE)
set eco_dir  $::env(TRU_ECO1_RESULTS)
set unit     u_residual_input

set base_cells  $eco_dir/eco1_base_cells.txt
set base_nets   $eco_dir/eco1_base_nets.txt
set func_db     $eco_dir/5_1_eco1_func.odb
set shift_db    $eco_dir/5_2_eco1_shift.odb
set router_pins $eco_dir/eco1_router_pins.txt

# Margins of the routed repair (flow/eco.tcl), from the shift between the
# estimate and the extracted sign-off figures
set setup_margin 25
set hold_margin  10

# Setup repair without cloning or load splitting, which connect to the
# driver's nets and stopped on a dont_touch net (ODB-0373)
set setup_moves unbuffer,vt_swap,sizeup,swap,buffer

source $::env(SCRIPTS_DIR)/read_liberty.tcl
switch $step {
    report  { read_db $::env(TRU_ECO1_DB) }
    func    { read_db $base_dir/6_final.odb }
    shift   { read_db $func_db }
    route   { read_db $shift_db }
    default { error "eco1_stage: unknown step $step" }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

# ======================================================================
# Procedures
# ======================================================================

proc db_name {local} {
    string map {[ \\[ ] \\]} $local
}

proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# A cell and its twins of other thresholds share one layout apart from the
# implant, so a threshold swap keeps the cell's place and every wire
proc footprint {state} {
    lreplace $state 0 0 [regsub {_ASAP7_75t_(L|SL|R)$} [lindex $state 0] {}]
}

proc unchanged {inst} {
    set name [$inst getName]
    expr {[dict exists $::before_cells $name]
          && [footprint [dict get $::before_cells $name]] eq [footprint [cell_state $inst]]}
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port:[$bterm getName]"
    }
    lsort $pins
}

proc is_fill {inst} {
    expr {[[$inst getMaster] getName] in $::env(FILL_CELLS)}
}

proc read_snapshot {} {
    global base_cells base_nets
    set ::before_cells [dict create]
    set file [open $base_cells]
    while {[gets $file line] >= 0} {
        dict set ::before_cells {*}$line
    }
    close $file
    set ::before_nets [dict create]
    set file [open $base_nets]
    while {[gets $file line] >= 0} {
        dict set ::before_nets {*}$line
    }
    close $file
}

# Cells of the base that keep their layout and place
proc start_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[unchanged $inst]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Nets that are new, whose pins changed, or that reach a new, resized or
# moved cell
proc touched_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $::before_nets $name] || [dict get $::before_nets $name] ne [net_pins $net]} {
            lappend nets $net
            continue
        }
        foreach iterm [$net getITerms] {
            if {![unchanged [$iterm getInst]]} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

proc count_changes {label} {
    set added 0
    set resized 0
    set moved 0
    set present {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} {
            continue
        }
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $::before_cells $name]} {
            incr added
            continue
        }
        lassign [dict get $::before_cells $name] master x y
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
            puts "eco1: resized [$inst getName] $master -> [[$inst getMaster] getName]"
        }
        if {[list $x $y] ne [$inst getLocation]} {
            incr moved
            puts "eco1: moved [$inst getName] from $x $y to [$inst getLocation]"
        }
    }
    set removed 0
    foreach name [dict keys $::before_cells] {
        if {![dict exists $present $name] && [lindex [dict get $::before_cells $name] 0] ni $::env(FILL_CELLS)} {
            incr removed
        }
    }
    puts "eco1: $label: $added cells added, $removed removed, $resized resized, $moved moved"
}

# Only new cells move in legalization: every cell of the base stays where
# it was, a swapped one too. New cells keep three sites free on either
# side. With one site, the 1,291 cells of the unit filled the die's
# north-west corner to 84% in 10 um bins, and 1,183 of the router's 1,225
# violations after its sixth pass lay there (run full-12). Three sites
# bring those bins to 75% and 70%. Six left new cells without a legal site
# once repair had added its buffers (DPL-0036).
proc legalize {} {
    set locked {}
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::before_cells $name]} {
            lappend added [sta::find_instance $name]
            continue
        }
        if {[lrange [dict get $::before_cells $name] 1 2] ne [$inst getLocation]} {
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {[llength $added] > 0} {
        set_placement_padding -instances $added -left 3 -right 3
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Repair reaches only touched nets and cells that are not the base's own.
# dont_touch is lifted again before any edit, since ODB refuses to connect
# to a dont_touch net. Hold repair keeps the base's cells free, because it
# stops (RSZ-3009) on a touched net whose loads are all dont_touch. It only
# inserts buffers, so a base cell keeps its master and place.
proc hold_untouched {hold {cells 1}} {
    foreach inst [start_cells] {
        $inst setDoNotTouch [expr {$hold && $cells}]
    }
    set touched {}
    foreach net [touched_nets] {
        dict set touched [$net getName] 1
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
            $net setDoNotTouch $hold
        }
    }
}

# Hold repair may also buffer the input net of an untouched endpoint that
# fails hold, since a clock leaf that takes new flops arrives later at its
# old sinks too. The released nets are rerouted.
proc release_hold_failures {margin} {
    set released 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
        set iterm [sta::sta_to_db_pin [$path_end pin]]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            incr released
            puts "eco1: hold repair may buffer [$net getName] into [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $released
}

# Extracted parasitics of the base for untouched nets, and placement
# estimates for touched nets, whose old wires no longer match their pins.
# read_spef drops every parasitic read before it, so both go in one file
# a corner: estimated first and then read back, new nets had no wire at all.
proc load_parasitics {} {
    global base_dir eco_dir
    set touched {}
    foreach net [touched_nets] {
        dict set touched [string map {\\ {}} [$net getName]] 1
    }
    set present {}
    foreach net [[ord::get_db_block] getNets] {
        dict set present [string map {\\ {}} [$net getName]] 1
    }
    estimate_parasitics -placement -spef_file $eco_dir/eco1_estimate.spef

    # Base wires of the nets that are still there and untouched
    set input  [open $base_dir/6_final.spef]
    set output [open $eco_dir/eco1_base_kept.spef w]
    set names {}
    set keep 1
    set in_map 0
    set kept 0
    while {[gets $input line] >= 0} {
        if {$line eq "*NAME_MAP"} {
            set in_map 1
        } elseif {$in_map && [regexp {^(\*[0-9]+) (.*)$} $line -> index name]} {
            dict set names $index [string map {\\ {}} $name]
        } elseif {$in_map && [string match {\*[A-Z]*} $line]} {
            set in_map 0
        }
        if {[string match {\*D_NET *} $line]} {
            set name [lindex [split $line] 1]
            set name [expr {[dict exists $names $name] ? [dict get $names $name] : [string map {\\ {}} $name]}]
            set keep [expr {[dict exists $present $name] && ![dict exists $touched $name]}]
            incr kept $keep
        }
        if {$keep} {
            puts $output $line
        }
        if {[string match {\*END*} $line]} {
            set keep 1
        }
    }
    close $input
    close $output

    foreach corner $::env(CORNERS) {
        file copy -force $eco_dir/eco1_base_kept.spef $eco_dir/eco1_$corner.spef
        set input  [open $eco_dir/eco1_estimate_$corner.spef]
        set output [open $eco_dir/eco1_$corner.spef a]
        # The estimates come in fF and kOhm, the base's extraction in pF
        # and Ohm
        set keep 0
        set section ""
        set estimated 0
        while {[gets $input line] >= 0} {
            set fields [split $line]
            if {[string match {\*D_NET *} $line]} {
                set keep [dict exists $touched [string map {\\ {}} [lindex $fields 1]]]
                incr estimated $keep
                set line "[join [lrange $fields 0 1]] [expr {[lindex $fields 2] * 1e-3}]"
            } elseif {[string match {\*[A-Z]*} $line]} {
                set section $line
            } elseif {$keep && [llength $fields] >= 3 && $section in {*CAP *RES}} {
                set scale [expr {$section eq "*CAP" ? 1e-3 : 1e3}]
                set line "[join [lrange $fields 0 end-1]] [expr {[lindex $fields end] * $scale}]"
            }
            if {$keep} {
                puts $output $line
            }
            if {[string match {\*END*} $line]} {
                set keep 0
            }
        }
        close $input
        close $output
        read_spef -corner $corner $eco_dir/eco1_$corner.spef
    }
    puts "eco1: parasitics of $kept nets extracted in the base, $estimated touched nets estimated"
}

# The constraints measure the register arrivals that count the port
# budgets when they are read, so they come after the parasitics, as in
# sign-off.
proc load_mode {mode} {
    set ::clock_tree_built 1
    read_sdc [expr {$mode eq "shift" ? $::env(TRU_SHIFT_SDC) : $::env(TRU_SDC)}]
    set_propagated_clock [all_clocks]
}

proc report_mode {label} {
    puts "\n==== $label"
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach kind {max min} {
            lappend figures [expr {[sta::worst_slack_scene $scene $kind] * 1e12}]
            lappend figures [expr {[sta::total_negative_slack_scene_cmd $scene $kind] * 1e12}]
        }
        puts [format "eco1: %s, %s: setup %.2f ps (TNS %.2f), hold %.2f ps (TNS %.2f)" $label $corner {*}$figures]
    }
    foreach kind {max min} {
        report_checks -path_delay $kind -format end -group_path_count 1
    }
    report_check_types -max_slew -max_capacitance -max_fanout
}

# ======================================================================
# Timing report of a database
# ======================================================================

if {$step eq "report"} {
    set spef $::env(TRU_ECO1_SPEF)
    if {![file exists $spef]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    load_mode $::env(TRU_ECO1_MODE)
    report_mode "$::env(TRU_ECO1_MODE) on [file tail $::env(TRU_ECO1_DB)]"
    exit
}

# ======================================================================
# Functional mode: netlist edit
# ======================================================================

if {$step eq "func"} {

    # Snapshot of the base
    set file [open $base_cells w]
    foreach inst [$block getInsts] {
        puts $file [list [$inst getName] [cell_state $inst]]
    }
    close $file
    set file [open $base_nets w]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            puts $file [list [$net getName] [net_pins $net]]
        }
    }
    close $file
    read_snapshot

    remove_fillers
    source $::env(TRU_ECO1_EDIT)

    proc unit_inst {local} {
        global block unit
        $block findInst "$unit/[db_name $local]"
    }

    # Nets at the unit's boundary, found through the base cells on them
    # before those cells go. An input that several nets carry after the
    # flow's repair is taken from the net with most of the unit's loads.
    # Where none of those cells is left, the net keeps its name in the
    # parent.
    set boundary {}
    set direction {}
    foreach entry $eco_ports {
        lassign $entry bit port_direction pins parent
        dict set direction $bit $port_direction
        if {$bit eq "clk"} {
            continue
        }
        set counts {}
        foreach pin $pins {
            lassign $pin cell mterm
            set inst [unit_inst $cell]
            if {$inst eq "NULL"} {
                continue
            }
            set iterm [$inst findITerm $mterm]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {$port_direction eq "output" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
                continue
            }
            dict incr counts [$net getName]
        }
        if {[dict size $counts] == 0} {
            set net [$block findNet [db_name $parent]]
            if {$net eq "NULL"} {
                error "eco1_stage: no net of the database carries $unit/$bit"
            }
        } else {
            set name [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
            set net [$block findNet $name]
        }

        # Repair buffers of the unit were sized for the old loads, so an
        # input is taken ahead of them and buffered again for the new ones
        while {$port_direction eq "input"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match "$unit/*" [[$driver getInst] getName]] \
                    || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        dict set boundary $bit $net
    }

    # Clock leaves, enables and scan neighbours of the kept registers
    set kept {}
    foreach local $eco_kept_registers {
        set inst [unit_inst $local]
        if {$inst eq "NULL"} {
            error "eco1_stage: register $unit/$local is not in the database"
        }
        dict set kept $local $inst
    }

    # Base cells of the unit that the new netlist lacks. Repair cells that
    # served only them are swept once they have no loads left.
    set removed_cells {}
    set removed_registers {}
    set missing 0
    foreach local [concat $eco_removed_logic $eco_removed_registers] {
        set inst [unit_inst $local]
        if {$inst eq "NULL"} {
            incr missing
            continue
        }
        lappend removed_cells $inst
        if {$local in $eco_removed_registers} {
            lappend removed_registers $inst
        }
    }
    puts "eco1: [llength $removed_cells] base cells of $unit to remove, $missing more were removed by the flow"

    # The scan path out of a flop: its QN net's SI load, or the first of a
    # chain of buffers that ends on one
    proc scan_successor {inst} {
        set net [[$inst findITerm QN] getNet]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            set mterm [[$iterm getMTerm] getName]
            if {$mterm eq "SI" || ($mterm eq "D" && [string match DLL* $master])} {
                return $iterm
            }
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$load getMaster] getName]]} {
                continue
            }
            set hop [[$load findITerm Y] getNet]
            for {set depth 0} {$depth < 8 && $hop ne "NULL"} {incr depth} {
                if {[llength [$hop getBTerms]] > 0} {
                    return $iterm
                }
                set loads {}
                foreach pin [$hop getITerms] {
                    if {[$pin isInputSignal]} {
                        lappend loads $pin
                    }
                }
                if {[llength $loads] != 1} {
                    break
                }
                set next [lindex $loads 0]
                set mterm [[$next getMTerm] getName]
                if {$mterm eq "SI" || ($mterm eq "D" && [string match DLL* [[[$next getInst] getMaster] getName]])} {
                    return $iterm
                }
                if {![string match BUF* [[[$next getInst] getMaster] getName]]} {
                    break
                }
                set hop [[[$next getInst] findITerm Y] getNet]
            }
        }
        foreach iterm [$net getITerms] {
            if {[string match scan_out_buffer_* [[$iterm getInst] getName]]} {
                return $iterm
            }
        }
        return ""
    }

    # A removed scan flop leaves its chain: its successor, or the buffers
    # that lead to a scan output, take its SI net. Runs of removed flops
    # are passed over as one.
    # Each successor is found before any of them moves.
    set successors {}
    foreach inst $removed_registers {
        lappend successors [scan_successor $inst]
    }
    foreach inst $removed_registers successor $successors {
        if {$successor eq "" || [$successor getInst] in $removed_registers} {
            continue
        }
        set previous [[$inst findITerm SI] getNet]
        while {[set driver [$previous getFirstOutput]] ne "NULL" && [$driver getInst] in $removed_registers} {
            set previous [[[$driver getInst] findITerm SI] getNet]
        }
        $successor disconnect
        $successor connect $previous
        puts "eco1: scan chain past [$inst getName]: [[$successor getInst] getName]/[[$successor getMTerm] getName] now on [$previous getName]"
    }

    # Removal
    set frontier {}
    foreach inst $removed_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set frontier [$net getName] 1
            }
        }
        odb::dbInst_destroy $inst
    }
    puts "eco1: [llength $removed_cells] cells of $unit removed, [llength $removed_registers] of them registers"

    # Nets of the new netlist: the boundary's, a kept register's output, or
    # new. Output bits that the new netlist joins but the database keeps
    # apart get a buffer each from the joined net.
    set nets {}
    set added_cells {}
    set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
    foreach entry $eco_nets {
        lassign $entry local ports output
        set primary ""
        if {$output ne ""} {
            set iterm [[dict get $kept [lindex $output 0]] findITerm [lindex $output 1]]
            set primary [$iterm getNet]
            if {$primary eq "NULL"} {
                set primary [odb::dbNet_create $block "$unit/eco1_[db_name [string trim $local _]]"]
                $iterm connect $primary
            }
        }
        set copies {}
        foreach bit $ports {
            if {$bit eq "clk"} {
                if {[llength $ports] > 1 || $output ne ""} {
                    error "eco1_stage: the unit's clk joins other signals in the new netlist"
                }
                continue
            }
            set net [dict get $boundary $bit]
            if {[dict get $direction $bit] eq "input"} {
                if {$primary ne "" && $primary ne $net} {
                    error "eco1_stage: $unit/$bit joins another driver in the new netlist"
                }
                set primary $net
            } elseif {$net ni $copies} {
                lappend copies $net
            }
        }
        if {$primary eq "" && [llength $copies] > 0} {
            set primary [lindex $copies 0]
        }
        if {$primary eq "" && "clk" ni $ports} {
            set name "$unit/eco1_[db_name [string trim $local _]]"
            if {[$block findNet $name] ne "NULL"} {
                error "eco1_stage: net $name exists already"
            }
            set primary [odb::dbNet_create $block $name]
        }
        foreach net $copies {
            if {$net eq $primary} {
                continue
            }
            set buffer [odb::dbInst_create $block $port_buffer "$unit/eco1_port_buffer_[llength $added_cells]"]
            [$buffer findITerm A] connect $primary
            [$buffer findITerm Y] connect $net
            lappend added_cells $buffer
        }
        if {$primary ne ""} {
            dict set nets $local $primary
        }
    }

    # Kept register pins that the new netlist drives otherwise
    set reconnected 0
    foreach entry $eco_cells {
        lassign $entry local master kind connections
        if {$kind ne "kept"} {
            continue
        }
        set inst [dict get $kept $local]
        foreach {pin local_net} $connections {
            if {$pin in {CLK QN}} {
                continue
            }
            set iterm [$inst findITerm $pin]
            set net [dict get $nets $local_net]
            if {[$iterm getNet] ne $net} {
                set old [$iterm getNet]
                if {$old ne "NULL"} {
                    dict set frontier [$old getName] 1
                    $iterm disconnect
                }
                $iterm connect $net
                incr reconnected
            }
        }
    }

    set added_registers {}
    foreach entry $eco_cells {
        lassign $entry local master kind connections
        if {$kind eq "kept"} {
            continue
        }
        if {$kind eq "register"} {
            # The flow's scan swap: the scan twin of the same drive and threshold
            if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
                error "eco1_stage: $local is a $master, which has no scan twin"
            }
            set name "$unit/[db_name $local]"
            set master SDFHx${drive}_ASAP7_75t_$vt
        } else {
            set name "$unit/eco1_[db_name [string trim $local _]]"
        }
        set db_master [$db findMaster $master]
        if {$db_master eq "NULL"} {
            error "eco1_stage: no master $master"
        }
        if {[$block findInst $name] ne "NULL"} {
            error "eco1_stage: cell $name exists already"
        }
        set inst [odb::dbInst_create $block $db_master $name]
        foreach {pin local_net} $connections {
            if {$pin eq "CLK" && $kind eq "register"} {
                continue
            }
            if {![dict exists $nets $local_net]} {
                error "eco1_stage: $name/$pin is on the unit's clk"
            }
            [$inst findITerm $pin] connect [dict get $nets $local_net]
        }
        lappend added_cells $inst
        if {$kind eq "register"} {
            lappend added_registers $inst
        }
    }
    puts "eco1: [llength $added_cells] cells added to $unit, [llength $added_registers] of them registers;\
          $reconnected pins of kept registers reconnected"

    # Logic that the removal left without loads: the flow's repair buffers
    # on the unit's old nets
    set swept 0
    while {[dict size $frontier] > 0} {
        set next {}
        foreach name [dict keys $frontier] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                continue
            }
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads > 0 || [llength [$net getBTerms]] > 0} {
                continue
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set outputs 0
                set used 0
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal]} {
                        continue
                    }
                    incr outputs
                    set output_net [$output getNet]
                    if {$output_net eq "NULL"} {
                        continue
                    }
                    foreach load [$output_net getITerms] {
                        if {[$load isInputSignal]} {
                            incr used
                        }
                    }
                    incr used [llength [$output_net getBTerms]]
                }
                if {$outputs == 0 || $used > 0 || [[$inst getMaster] isBlock]} {
                    continue
                }
                foreach input [$inst getITerms] {
                    set input_net [$input getNet]
                    if {$input_net ne "NULL" && ![$input_net isSpecial]} {
                        dict set next [$input_net getName] 1
                    }
                }
                puts "eco1: [$inst getName] ([[$inst getMaster] getName]) has no loads left and is removed"
                odb::dbInst_destroy $inst
                incr swept
            }
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        set frontier $next
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    puts "eco1: $swept cells without loads removed"

    # Every net of the unit keeps one driver
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set drivers 0
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                incr drivers
            }
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0 && $drivers == 0} {
            error "eco1_stage: net [$net getName] has loads but no driver"
        }
    }

    # ==================================================================
    # Placement of the new cells
    # ==================================================================

    # Each new cell starts at the mean of the cells and ports that it
    # connects, kept cells held, new ones moved over a few rounds. Nets of
    # more than 24 pins (clock leaves, scan enable, reset) do not pull.
    set fixed {}
    set sum_x 0
    set sum_y 0
    foreach inst [dict values $kept] {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre [list [expr {$sum_x / [dict size $kept]}] [expr {$sum_y / [dict size $kept]}]]
    set position {}
    foreach inst $added_cells {
        dict set position [$inst getName] $centre
    }
    for {set round 0} {$round < 20} {incr round} {
        foreach inst $added_cells {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} {
                        continue
                    }
                    if {[dict exists $position [$other_inst getName]]} {
                        lassign [dict get $position [$other_inst getName]] x y
                    } else {
                        lassign [$other_inst getLocation] x y
                    }
                    lappend xs $x
                    lappend ys $y
                }
                foreach bterm [$net getBTerms] {
                    set box [[lindex [$bterm getBPins] 0] getBBox]
                    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
            if {[llength $xs] > 0} {
                dict set position [$inst getName] [list \
                    [expr {round(([tcl::mathop::+ {*}$xs] + [lindex $centre 0]) / double([llength $xs] + 1))}] \
                    [expr {round(([tcl::mathop::+ {*}$ys] + [lindex $centre 1]) / double([llength $ys] + 1))}]]
            }
        }
    }
    set core [$block getCoreArea]
    foreach inst $added_cells {
        lassign [dict get $position [$inst getName]] x y
        set master [$inst getMaster]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    legalize

    set farthest 0
    foreach inst $added_cells {
        lassign [dict get $position [$inst getName]] x y
        lassign [$inst getLocation] placed_x placed_y
        set farthest [expr {max($farthest, abs($placed_x - $x) + abs($placed_y - $y))}]
    }
    puts "eco1: new cells legalized, at most [format %.2f [expr {$farthest / double($dbu)}]] um from their start"

    # ==================================================================
    # Clock, scan enable and scan chain of the new flops
    # ==================================================================

    proc nearest {inst candidates} {
        lassign [$inst getLocation] x y
        set best ""
        set best_distance 0
        foreach candidate $candidates {
            lassign [$candidate getLocation] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        return $best
    }

    # The new flops go to the clock leaves of the kept flops' tree near
    # them, each to the nearest leaf buffer with room for it. A leaf of the
    # tree has 30 or 31 sinks, and one that took 47 of them lengthened its
    # insertion, so a leaf takes at most 8 more.
    proc clock_root {net} {
        for {set depth 0} {$depth < 40} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                return $net
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
                return [$inst getName]
            }
            set net [[$inst findITerm A] getNet]
        }
        return $net
    }

    set roots {}
    foreach inst [dict values $kept] {
        dict set roots [clock_root [[$inst findITerm CLK] getNet]] 1
    }
    # A leaf that clocks a flop fed from an input port is left out. The
    # port budgets count from another register's clock, so more sinks on
    # such a leaf take hold margin from the port path, which has no room in
    # shift mode (eq_phase_err[8] to residual[8]: 0.98 ps at FF went to
    # -0.20 ps with eight more sinks).
    proc port_fed {inst} {
        foreach mterm {D SI} {
            set iterm [$inst findITerm $mterm]
            if {$iterm eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
                if {[llength [$net getBTerms]] > 0} {
                    return 1
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
                    break
                }
                set net [[[$driver getInst] findITerm A] getNet]
            }
        }
        return 0
    }

    set leaves {}
    set excluded {}
    foreach inst [$block getInsts] {
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || $inst in $added_registers} {
            continue
        }
        set leaf [[$inst findITerm CLK] getNet]
        if {$leaf eq "NULL" || [$leaf getFirstOutput] eq "NULL"} {
            continue
        }
        if {[port_fed $inst]} {
            dict set excluded [$leaf getName] 1
        }
        if {![dict exists $leaves [$leaf getName]] && [dict exists $roots [clock_root $leaf]]} {
            dict set leaves [$leaf getName] $leaf
        }
    }
    foreach name [dict keys $excluded] {
        dict unset leaves $name
    }
    puts "eco1: [dict size $excluded] clock leaves clock flops fed from input ports and take no new flop"
    puts "eco1: [dict size $leaves] clock leaves under [join [dict keys $roots]]"
    set room 8
    set pairs {}
    foreach inst $added_registers {
        lassign [$inst getLocation] x y
        foreach leaf [dict values $leaves] {
            lassign [[[$leaf getFirstOutput] getInst] getLocation] lx ly
            lappend pairs [list [expr {abs($lx - $x) + abs($ly - $y)}] $inst $leaf]
        }
    }
    set clocked {}
    set sinks {}
    foreach leaf [dict keys $leaves] {
        dict set sinks $leaf 0
    }
    set farthest 0
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance inst leaf
        if {[dict exists $clocked $inst] || [dict get $sinks [$leaf getName]] >= $room} {
            continue
        }
        [$inst findITerm CLK] connect $leaf
        [$inst findITerm SE] connect [[[nearest $inst [dict values $kept]] findITerm SE] getNet]
        dict set clocked $inst 1
        dict incr sinks [$leaf getName]
        set farthest [expr {max($farthest, $distance)}]
    }
    dict for {leaf count} $sinks {
        if {$count > 0} {
            puts "eco1: $count new flops on $leaf"
        }
    }
    if {[dict size $clocked] != [llength $added_registers]} {
        error "eco1_stage: [expr {[llength $added_registers] - [dict size $clocked]}] new flops found no leaf with room"
    }
    puts "eco1: new flops at most [format %.1f [expr {$farthest / double($dbu)}]] um from their leaf buffer"

    if {[llength $added_registers] > 0} {
        # The new flops are spliced into one chain after the kept flop
        # nearest to them, in nearest-neighbour order
        set sum_x 0
        set sum_y 0
        foreach inst $added_registers {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $added_registers]
        set anchor ""
        set anchor_distance 0
        foreach inst [dict values $kept] {
            if {[scan_successor $inst] eq ""} {
                continue
            }
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $sum_x / $count) + abs($y - $sum_y / $count)}]
            if {$anchor eq "" || $distance < $anchor_distance} {
                set anchor $inst
                set anchor_distance $distance
            }
        }
        if {$anchor eq ""} {
            error "eco1_stage: no kept flop of $unit has a scan successor"
        }
        set successor [scan_successor $anchor]
        set order {}
        set remaining $added_registers
        set last $anchor
        while {[llength $remaining] > 0} {
            set next [nearest $last $remaining]
            lappend order $next
            set remaining [lsearch -all -inline -not -exact $remaining $next]
            set last $next
        }
        set previous [[$anchor findITerm QN] getNet]
        set index 0
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "$unit/eco1_scan_$index"]
            }
            set previous [$output getNet]
            incr index
        }
        $successor disconnect
        $successor connect $previous
        puts "eco1: $count flops spliced into the scan chain after [$anchor getName], before\
              [[$successor getInst] getName]/[[$successor getMTerm] getName]"
    }

    global_connect
    count_changes "after the edit"

    # ==================================================================
    # Functional repair
    # ==================================================================

    load_parasitics
    load_mode func
    report_mode "func after the edit, estimated on touched nets"

    # The new logic comes straight from synthesis, so its slew,
    # capacitance and fanout are repaired first. The 10% margin is the
    # routed repair's.
    hold_untouched 1
    repair_design -slew_margin 10
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence $setup_moves

    # Threshold swaps reach the base's own cells on the failing paths too
    # (the kr_shift logic of the bandwidth select), since they move no
    # cell and no wire. Only failing paths are taken, so the margin is
    # zero. A swap reconnects the cell's pins, which ODB refuses on a
    # dont_touch net (ODB-0372), so the nets are released for it as well.
    hold_untouched 0
    repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap

    # The swap move also upsized some of them. A base cell keeps its place,
    # so it keeps its drive and takes only the faster threshold.
    set kept_swaps 0
    set undone 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::before_cells $name] || [unchanged $inst]} {
            continue
        }
        set master [[$inst getMaster] getName]
        set old [lindex [dict get $::before_cells $name] 0]
        regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt
        set twin [$db findMaster [regsub {_ASAP7_75t_(L|SL|R)$} $old "_ASAP7_75t_$vt"]]
        if {$twin eq "NULL"} {
            set twin [$db findMaster $old]
        }
        $inst swapMaster $twin
        incr undone
    }
    foreach inst [start_cells] {
        if {[lindex [dict get $::before_cells [$inst getName]] 0] ne [[$inst getMaster] getName]} {
            incr kept_swaps
        }
    }
    puts "eco1: $kept_swaps base cells on failing paths take a faster threshold, $undone upsizes of them undone"
    report_mode "func after the threshold swaps, estimated on touched nets"
    hold_untouched 1 0
    release_hold_failures 0
    repair_timing -hold -hold_margin $hold_margin
    hold_untouched 0

    legalize
    global_connect
    count_changes "after the functional repair"
    report_mode "func after the repair, estimated on touched nets"
    write_db $func_db
    exit
}

# ======================================================================
# Shift mode repair
# ======================================================================

read_snapshot

if {$step eq "shift"} {
    load_parasitics
    load_mode shift
    report_mode "shift after the edit, estimated on touched nets"

    hold_untouched 1 0
    release_hold_failures 0
    repair_timing -hold -hold_margin $hold_margin
    hold_untouched 0

    legalize
    global_connect
    count_changes "after the shift repair"
    report_mode "shift after the repair, estimated on touched nets"
    write_db $shift_db
    exit
}

# ======================================================================
# Routing of the touched nets
# ======================================================================

# Touched nets lose their wires and guides, every other net keeps both.
# A global route then routes only the nets without wires, and reads the
# kept wires as blockages. In a new session global_route -start_incremental
# has no routing to start from and -end_incremental rerouted no net
# (GRT-0009), so the plain global route serves.
set touched [touched_nets]
set named {}
if {[file exists $router_pins]} {
    set file [open $router_pins]
    set pins [split [string trim [read $file]] "\n"]
    close $file
    foreach pin $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 $slash-1]]
        if {$inst eq "NULL"} {
            error "eco1_stage: the router named $pin, which is not in the database"
        }
        set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
        if {$net ne "NULL" && $net ni $touched} {
            lappend touched $net
            lappend named [$net getName]
        }
    }
}
set wires 0
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    }
    $net clearGuides
}
puts "eco1: [llength $touched] touched nets, [llength $named] of them named by the router,\
      $wires wires removed"
count_changes "before routing"

source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $eco_dir/congestion_eco1.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set unrouted 0
foreach net $touched {
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
        puts "eco1: [$net getName] has no guides"
    }
}
if {$unrouted > 0} {
    error "eco1_stage: $unrouted touched nets have no global route"
}

# Antenna repair as in the routed repair, since the new nets are routed
# afresh
set route_args [list -output_drc $eco_dir/5_route_drc.rpt -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
if {[repair_antennas]} {
    detailed_route {*}$route_args
}
if {![design_is_routed]} {
    error "eco1_stage: the design has unrouted nets"
}
check_antennas -report_file $eco_dir/drt_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
count_changes "after routing"

write_db $eco_dir/5_route.odb
file copy -force $base_dir/6_final.sdc $eco_dir/5_route.sdc
