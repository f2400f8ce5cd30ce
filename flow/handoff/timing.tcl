# ----------------------------------------------------------------------
# timing.tcl    One corner of the final database, one step
# ----------------------------------------------------------------------

fconfigure stdout -buffering line
source $::env(HANDOFF_VARS)

set step   $::env(HANDOFF_STEP)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set work   $::env(HANDOFF_WORK)
set spef   $::env(HANDOFF_DIR)/tru_$corner.spef

# One corner a session, since with several loaded OpenSTA gives the fast
# model the slow clock-to-output delays
suppress_message STA 1212
foreach library $::env(${corner}_LIB_FILES) {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# ======================================================================
# Extraction
# ======================================================================

# The kit has one set of RC rules, so the SS and FF parasitics come from
# the same extraction, as in sign-off
if {$step eq "extract"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    exit
}

read_spef $spef

# ======================================================================
# Records
# ======================================================================

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Worst setup and hold slack, and at each port the arrival of an input
# or the required time of an output. Paths are not searched from the
# inputs, since report_checks -from never ends on an input that selects or
# gates a clock ahead of a reference pin (test_mode, scan_en).
proc slack_record {} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        set times {}
        foreach side {min max} {
            if {[get_property $port direction] eq "input"} {
                set path [sta::vertex_worst_arrival_path $vertex $side]
                set time [expr {$path eq "NULL" ? "" : [$path arrival]}]
            } else {
                set path [sta::vertex_worst_slack_path $vertex $side]
                set time [expr {$path eq "NULL" ? "" : [$path required]}]
            }
            lappend times [expr {$time eq "" ? "null" : [format %.3f [sta::time_sta_ui $time]]}]
        }
        lappend ports "[json_string [get_full_name $port]]: \[[join $times {, }]\]"
    }
    return [format {{"setup": %.3f, "hold": %.3f, "ports": {%s}}} $setup $hold [join $ports {, }]]
}

proc write_record {file body} {
    set out [open $file w]
    puts $out "{\"mode\": \"$::mode\", \"corner\": \"$::corner\", $body}"
    close $out
}

# ======================================================================
# Register arrivals under the project's constraints
# ======================================================================

# at_mean_arrival picks the register nearest each clock's mean arrival,
# and OpenSTA then counts -max delays from its late clock arrival and -min
# delays from its early one. Both are recorded for the hand-off
# constraints.
if {$step eq "arrival"} {
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)

    set clocks {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        lassign [at_mean_arrival $name] - - - register
        if {$register eq ""} {
            error "timing: $name has no register arrival"
        }
        set vertex [lindex [$register vertices] 0]
        set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
        set late  [sta::vertex_worst_arrival_path_rf $vertex rise max]
        lappend clocks [format {%s: {"register": %s, "early": %.3f, "late": %.3f, "mean": %.3f}} \
            [json_string $name] [json_string [get_full_name $register]] \
            [sta::time_sta_ui [$early arrival]] [sta::time_sta_ui [$late arrival]] \
            [mean_clock_arrival $name]]
    }
    write_record $work/arrival_${mode}_$corner.json \
        "\"clocks\": {[join $clocks {, }]}, \"slack\": [slack_record]"
    exit
}

# ======================================================================
# Slack under the hand-off constraints
# ======================================================================

set ::tru_corner $corner
read_sdc $::env(HANDOFF_SDC)

if {$step eq "slack"} {
    write_record $work/slack_${mode}_$corner.json "\"slack\": [slack_record]"
    exit
}

# ======================================================================
# Liberty model
# ======================================================================

# The constraints of this step have no set_driving_cell, which the model
# would otherwise count into every arc from the clock port. The model also
# carries no OCV, since the top applies its own. The writer leaves the
# derate out of the clock tree arcs, and puts it into the data arcs only
# when timing was updated before it, so the derates are set to 1 here.
if {$step eq "model"} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    write_timing_model -library_name tru_$corner -cell_name tru $work/tru_$corner.raw.lib
    exit
}

error "timing: unknown step $step"
