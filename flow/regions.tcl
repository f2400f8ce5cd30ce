# ----------------------------------------------------------------------
# regions.tcl    Lane capture islands under the lane pins
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Island size: the members' cell area at 35% density, which leaves room for
# repair and for cells of the core side, over the width of the lane's pins,
# rounded up to whole rows
set island_width   40.0
set island_density 0.35
set row_height     0.270

foreach lane {0 1 2 3} {
    set capture "g_lane\[$lane\].u_lane_capture/"
    set buffer  "g_lane\[$lane\].u_elastic_buffer/"

    # ==================================================================
    # Members: the capture stage and the buffer's lane-clock logic
    # ==================================================================

    set members {}
    set buffer_cells {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first $capture $name] == 0} {
            dict set members $inst 1
        } elseif {[string first $buffer $name] == 0} {
            dict set buffer_cells $inst 1
        }
    }
    foreach register [all_registers -clock [get_clocks lane_clk$lane] -cells] {
        set inst [sta::sta_to_db_inst $register]
        if {[dict exists $buffer_cells $inst]} {
            dict set members $inst 1
        }
    }

    # Buffer gates that feed only members, such as the write decode and the
    # pointer increment, join them
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst [dict keys $buffer_cells] {
            if {[dict exists $members $inst]} {
                continue
            }
            set loads 0
            set outside 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        incr loads
                        if {![dict exists $members [$load getInst]]} {
                            incr outside
                        }
                    }
                }
                if {[[$iterm getNet] getBTerms] ne ""} {
                    incr outside
                }
            }
            if {$loads > 0 && $outside == 0} {
                dict set members $inst 1
                set grown 1
            }
        }
    }

    # ==================================================================
    # Island under the lane's pins
    # ==================================================================

    set area 0.0
    foreach inst [dict keys $members] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set height [expr {$row_height * ceil($area / $island_density / $island_width / $row_height)}]

    set clock_pin [[[$block findBTerm lane_clk$lane] getBPins] getBBox]
    set centre [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $dbu}]
    set x1 [expr {round(($centre - $island_width / 2) * $dbu)}]
    set x2 [expr {round(($centre + $island_width / 2) * $dbu)}]
    set y1 [$core yMin]
    set y2 [expr {$y1 + round($height * $dbu)}]

    # The placers keep a group's cells inside its region, and other cells
    # may share it
    set region [odb::dbRegion_create $block lane${lane}_island]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region lane${lane}_island]
    foreach inst [dict keys $members] {
        $group addInst $inst
    }

    puts [format "regions: lane %d island %.1f x %.1f um, %d cells of %.1f um2" \
              $lane $island_width $height [dict size $members] $area]
}

# ======================================================================
# Reset register beside its pin
# ======================================================================

# The register that samples rst_core_n has half a core period from the
# pin, and its loads are the reset tree's second stage across the die, so
# the placer would pull it to the middle. It is held in a small region at
# the pin.
set reset_size 5.0
set reset_port [$block findBTerm rst_core_n]
set reset_registers {}
foreach load [[$reset_port getNet] getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        lappend reset_registers [$load getInst]
    }
}
if {[llength $reset_registers] != 1} {
    error "regions.tcl: rst_core_n drives [llength $reset_registers] registers, expected one"
}

set reset_pin [[lindex [$reset_port getBPins] 0] getBBox]
set centre [expr {([$reset_pin yMin] + [$reset_pin yMax]) / 2}]
set rows   [expr {round($reset_size / $row_height)}]
set pitch  [expr {round($row_height * $dbu)}]
set y1     [expr {[$core yMin] + $pitch * (($centre - [$core yMin]) / $pitch - $rows / 2)}]
set y2     [expr {$y1 + $rows * $pitch}]
set region [odb::dbRegion_create $block reset_register]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] $y1 [expr {[$core xMin] + round($reset_size * $dbu)}] $y2
set group [odb::dbGroup_create $region reset_register]
$group addInst [lindex $reset_registers 0]
puts "regions: [[lindex $reset_registers 0] getName] held beside rst_core_n"
