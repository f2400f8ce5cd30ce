# ----------------------------------------------------------------------
# check_common.tcl    Shared set-up of the OpenROAD checks
# ----------------------------------------------------------------------

# Each check runs as 'openroad -exit -no_splash scripts/NAME.tcl' and takes
# its arguments from the environment, since openroad passes none to a
# script. The verdict is the last line: PASS, FAIL (exit 1, some item over
# its bound) or ERROR (exit 2, the check could not run).

set ::platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]

set ::dry_run 0

# Liberty noise about output-pin timing groups in the kit
suppress_message STA 1212

proc check_error {message} {
    puts "$::check_name: ERROR, $message"
    exit 2
}

proc check_argument {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        check_error "argument $name is not set"
    }
    return $default
}

# ======================================================================
# Database and Liberty of one corner
# ======================================================================

# Reads the database, then the Liberty of the corner for every Vt flavour
# that the database's cells use, and the SRAM's single view
proc load_design {odb corner} {
    if {![file isfile $odb]} {
        check_error "no database $odb"
    }
    if {$corner ni {SS FF TT}} {
        check_error "unknown corner $corner"
    }
    read_db $odb

    set flavours {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
            dict set flavours $flavour 1
        }
    }
    # The kit holds two SIMPLE RVT FF files, so each group is read from the
    # release that the platform names, as the flow and sign-off read it
    set library_dir $::platform_dir/lib/NLDM
    set releases    {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
    foreach flavour [dict keys $flavours] {
        dict for {group release} $releases {
            set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${release}.lib*]
            if {[llength $files] != 1} {
                check_error "expected one $group ${flavour}VT $corner Liberty file of $release, found [llength $files]"
            }
            read_liberty [lindex $files 0]
        }
    }
    read_liberty $library_dir/fakeram_256x64.lib

    # Every placed cell with a function must have found its Liberty cell
    set unbound {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match {*TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]]
            || [string match {DECAP*} [$master getName]]} {
            continue
        }
        if {[sta::find_liberty_cell [$master getName]] eq "NULL"} {
            dict set unbound [$master getName] 1
        }
    }
    if {[dict size $unbound] > 0} {
        check_error "no Liberty cell for [join [dict keys $unbound] {, }]"
    }
}

# ======================================================================
# Parasitics
# ======================================================================

# A SPEF beside the database is read. A routed database without one is
# extracted here with the platform's rules, and a placed one is estimated
# from placement, which the reports call a dry run.
proc load_parasitics {odb} {
    set spef [check_argument SPEF [file rootname $odb].spef]
    if {[file isfile $spef]} {
        read_spef $spef
        return "SPEF $spef"
    }

    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    source $::platform_dir/setRC.tcl
    if {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
        return "extracted here by OpenRCX, no SPEF at $spef"
    }
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set ::dry_run 1
    return "estimated from placement (DRY RUN, database not routed)"
}

# ======================================================================
# Constraints
# ======================================================================

# With propagated clocks the constraints are read as after the clock tree.
# Ideal clocks serve only a dry run on a database without a tree.
proc load_constraints {sdc clocks} {
    if {![file isfile $sdc]} {
        check_error "no constraints file $sdc"
    }
    if {$clocks ni {propagated ideal}} {
        check_error "clocks must be propagated or ideal, not $clocks"
    }
    set ::clock_tree_built [expr {$clocks eq "propagated"}]
    read_sdc $sdc
    if {[llength [all_clocks]] == 0} {
        check_error "$sdc defines no clock"
    }
    sta::find_timing 1
    if {$clocks eq "ideal"} {
        set ::dry_run 1
        return "ideal (DRY RUN, the clock pins' arrivals and slews are those of the untreed nets)"
    }
    return "propagated"
}

# ======================================================================
# Clock trees
# ======================================================================

# The timer gives no net for a top-level port's pin, so that one is found
# through the database
proc pin_net {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
        return $net
    }
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        return [get_nets -quiet [[$bterm getNet] getName]]
    }
    return ""
}

# The pins that the clock reaches from a start pin, found net by net and
# through every cell output that the timer counts as clock network. Register
# and macro clock pins end the walk as sinks. A load that passes no clock
# on, and a cell other than a buffer, inverter, clock gate or AO22 clock
# mux, is returned as strange.
proc clock_tree {start} {
    set tree    [list $start]
    set sinks   {}
    set strange {}
    set todo    [list $start]
    set seen    [dict create [get_full_name $start] 1]
    while {[llength $todo] > 0} {
        set pin  [lindex $todo 0]
        set todo [lrange $todo 1 end]

        set net [pin_net $pin]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set name [get_full_name $load]
            if {[dict exists $seen $name] || ![sta::is_clock $load]} {
                continue
            }
            dict set seen $name 1
            lappend tree $load

            set cell [get_cells -of_objects $load]
            set inst [sta::sta_to_db_inst $cell]
            if {[[$inst getMaster] isBlock]} {
                lappend sinks [list macro $load]
                continue
            }
            if {[get_property $load is_register_clock]} {
                lappend sinks [list register $load]
                continue
            }
            set onward 0
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                if {![sta::is_clock $output]} {
                    continue
                }
                set onward 1
                if {![dict exists $seen [get_full_name $output]]} {
                    dict set seen [get_full_name $output] 1
                    lappend tree $output
                    lappend todo $output
                }
            }
            if {!$onward || ![regexp {^(BUF|INV|CKINV|HB|ICG|AO22)} [get_property $cell ref_name]]} {
                lappend strange $load
            }
        }
    }
    return [dict create pins $tree sinks $sinks strange $strange]
}

# The output of the first cell after a clock port that is not a buffer or
# an inverter, which is the tree's own clock mux
proc tree_root {port_name} {
    if {[get_ports -quiet $port_name] eq ""} {
        check_error "no port $port_name"
    }
    set pin [sta::find_pin $port_name]
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [pin_net $pin]
        if {$net eq ""} {
            check_error "no net on [get_full_name $pin]"
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1} {
            check_error "$port_name reaches [llength $loads] cell inputs before its clock mux, not one"
        }
        set cell [get_cells -of_objects [lindex $loads 0]]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {![regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
            return [lindex $outputs 0]
        }
        set pin [lindex $outputs 0]
    }
    check_error "$port_name passes more than 16 buffers before its clock mux"
}

# ======================================================================
# Report
# ======================================================================

proc format_ps {value} {
    return [format %.1f $value]
}

proc finish {failures} {
    set note [expr {$::dry_run ? " (DRY RUN)" : ""}]
    if {$failures > 0} {
        puts "$::check_name: FAIL, $failures items over their bound$note"
        exit 1
    }
    puts "$::check_name: PASS$note"
}
