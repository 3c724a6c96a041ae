# -----------------------------------------------------------------------------
# spares.tcl
# Spare cell groups for metal-only ECOs
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] scan_domains.tcl]

set report [open $::env(REPORT_DIR)/spares.rpt w]
set db     [ord::get_db]

proc to_dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# -----------------------------------------------------------------------------
# Free places
# -----------------------------------------------------------------------------

# Macros with their halo take no group
set halo    [to_dbu $MACRO_HALO]
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc blocked_box {x y} {
    global blocked
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $box
        }
    }
    return {}
}

# A grid point moves straight out of the macros it lies on, in whichever of
# the four directions is shortest, past any macro that abuts the first.
set core      [$block getCoreArea]
set clearance [to_dbu $SPARE_CLEARANCE]
proc off_macros {x y} {
    global core clearance
    set best     [list $x $y]
    set shortest ""
    foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
        set px $x
        set py $y
        while {[set box [blocked_box $px $py]] ne ""} {
            lassign $box x0 y0 x1 y1
            if {$dx != 0} {
                set px [expr {$dx < 0 ? $x0 - $clearance : $x1 + $clearance}]
            } else {
                set py [expr {$dy < 0 ? $y0 - $clearance : $y1 + $clearance}]
            }
        }
        if {$px < [$core xMin] + $clearance || $px > [$core xMax] - $clearance ||
            $py < [$core yMin] + $clearance || $py > [$core yMax] - $clearance} {
            continue
        }
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$shortest eq "" || $distance < $shortest} {
            set shortest $distance
            set best     [list $px $py]
        }
    }
    return $best
}

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------

# The spare flop is clocked from the core tree, so that an ECO finds its
# clock built. Before the tree, the core root drives most core flops itself.
set loads {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    if {[flop_domain $inst] eq "core"} {
        dict incr loads [[$clock getNet] getName]
    }
}
set core_clock ""
set most 0
dict for {name count} $loads {
    if {$count > $most} {
        set core_clock $name
        set most       $count
    }
}
set core_clock [$block findNet $core_clock]

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# Every input of a group, the flop's clock aside, is held by its tie cell.
# Gates and tie cells are kept from repair; the flop is left free, since the
# tree builder must hang its clock pin on a leaf.
lassign $SPARE_GRID columns rows
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
set tie_master [$db findMaster $SPARE_TIE]
set groups {}
set cells  0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set grid_x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
        set grid_y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
        lassign [off_macros $grid_x $grid_y] x y
        set index [llength $groups]
        set name  "${SPARE_PREFIX}${index}"

        set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
        set net [odb::dbNet_create $block "${name}_low"]
        [$tie findITerm L] connect $net
        set members [list $tie]
        set number 0
        foreach master_name $SPARE_CELLS {
            set inst [odb::dbInst_create $block [$db findMaster $master_name] "${name}_$number"]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $core_clock
                } else {
                    $iterm connect $net
                }
            }
            lappend members $inst
            incr number
        }
        foreach inst $members {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {[$inst findITerm CLK] eq "NULL"} {
                $inst setDoNotTouch 1
            }
        }
        $net setDoNotTouch 1
        lappend groups [list $name $grid_x $grid_y $members]
        incr cells [llength $members]
    }
}
global_connect

# The groups are legalized with the rest and then held where they landed
detailed_placement
foreach group $groups {
    foreach inst [lindex $group 3] {
        $inst setPlacementStatus FIRM
    }
}

# -----------------------------------------------------------------------------
# Reach
# -----------------------------------------------------------------------------

# Centre of each group as placed, and the farthest point of the core from
# every centre, on a grid of 1 um
set centres {}
puts $report [format "%-10s %9s %9s %9s %9s %6s" group "grid x" "grid y" "centre x" "centre y" cells]
foreach group $groups {
    lassign $group name grid_x grid_y members
    set x0 ""
    foreach inst $members {
        set box [$inst getBBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set centre [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    lappend centres $centre
    puts $report [format "%-10s %9.2f %9.2f %9.2f %9.2f %6d" $name [microns $grid_x] [microns $grid_y] \
        [microns [lindex $centre 0]] [microns [lindex $centre 1]] [llength $members]]
}

set farthest 0.0
set where    {}
for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $dbu} {
    for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $dbu} {
        set nearest ""
        foreach centre $centres {
            set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set where    [list $x $y]
        }
    }
}
puts $report ""
puts $report [format "%-28s %6d" "groups" [llength $groups]]
puts $report [format "%-28s %6d" "spare cells" $cells]
puts $report [format "%-28s %6.1f um at %.1f %.1f (limit %.1f)" "farthest core point" [microns $farthest] \
    [microns [lindex $where 0]] [microns [lindex $where 1]] $SPARE_REACH]
close $report
if {[microns $farthest] > $SPARE_REACH} {
    error [format "a core point lies %.1f um from every spare group, over %.1f" [microns $farthest] $SPARE_REACH]
}

write_db $::env(STAGE_OUT).odb
