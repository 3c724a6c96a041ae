# -----------------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, pins and taps from the data flow
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

set report [open $::env(REPORT_DIR)/floorplan.rpt w]
set tech   [ord::get_db_tech]

proc to_dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc snap {microns grid} {
    return [expr {round($microns / $grid) * $grid}]
}

proc snap_up {microns grid} {
    return [expr {ceil($microns / $grid - 1e-9) * $grid}]
}

proc snap_down {microns grid} {
    return [expr {floor($microns / $grid + 1e-9) * $grid}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Standard cell area of one unit, found by its instance name
proc unit_area {unit} {
    global block
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [string match "$unit.*" [$inst getName]]} {
            set area [expr {$area + [master_area $master]}]
        }
    }
    return $area
}

# Macros of one master, with the fields that the pattern captures
proc find_macros {master_name pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set fields [lrange [regexp -inline -- $pattern [$inst getName]] 1 end]
        if {[llength $fields] == 0} {
            error "macro [$inst getName] does not match $pattern"
        }
        lappend found [list $inst {*}$fields]
    }
    return $found
}

# Orientation that turns the macro's pin edge to the given side. It is
# mirrored about the y axis only, never rotated.
proc facing {master side} {
    set left 0
    set right 0
    set half [expr {[$master getWidth] / 2}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[[$mterm getBBox] xMax] <= $half} {
            incr left
        } else {
            incr right
        }
    }
    set pins_west [expr {$left >= $right}]
    if {($side eq "west") == $pins_west} {
        return R0
    }
    return MY
}

proc put_macro {inst x y side} {
    set orient [facing [$inst getMaster] $side]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return $orient
}

# -----------------------------------------------------------------------------
# Cell, macro and tap areas
# -----------------------------------------------------------------------------

array set twin $SCAN_TWINS
set cell_area   0.0
set macro_area  0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[info exists twin([$master getName])]} {
        set scan_master [[ord::get_db] findMaster $twin([$master getName])]
        set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
    }
}

set tap_master [[ord::get_db] findMaster $TAP_CELL]
set tap_area   [master_area $tap_master]
set row_height [microns [$tap_master getHeight]]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set ingress_area   [unit_area $INGRESS_UNIT]
set rate_area      [unit_area $RATE_UNIT]
set scheduler_area [unit_area $SCHEDULER_UNIT]
set link_area      [unit_area $LINK_UNIT]

set stream   [find_macros $STREAM_MACRO $STREAM_PATTERN]
set desc     [find_macros $DESC_MACRO $DESC_PATTERN]
set crossing [find_macros $CROSSING_MACRO $CROSSING_PATTERN]

set stream_master [[lindex $stream 0 0] getMaster]
set stream_width [microns [$stream_master getWidth]]
set stream_height [microns [$stream_master getHeight]]
set desc_master [[lindex $desc 0 0] getMaster]
set desc_width [microns [$desc_master getWidth]]
set desc_height [microns [$desc_master getHeight]]
set crossing_master [[lindex $crossing 0 0] getMaster]
set crossing_width [microns [$crossing_master getWidth]]
set crossing_height [microns [$crossing_master getHeight]]

# Macro rows step on the grid by a macro and at least a halo
set streams    [llength [lsort -unique [lmap entry $stream {lindex $entry 1}]]]
set row_step   [snap_up [expr {$stream_height + $MACRO_HALO}] $GRID_Y]
set bank_width     [expr {$streams * $stream_width + ($streams / 2) * $CHANNEL_WIDTH}]
set bank_height     [expr {$row_step + $stream_height}]
set pair_width     [expr {2 * $desc_width + $CHANNEL_WIDTH}]
set stack_step [snap_up [expr {$crossing_height + $MACRO_HALO}] $GRID_Y]
set stack_height    [expr {$stack_step + $crossing_height}]

set ingress_width [expr {max($INGRESS_MIN_WIDTH, $ingress_area / ($bank_height * $LOCAL_DENSITY))}]
set ingress_width [snap_up $ingress_width $GRID_X]
set rate_height    [expr {$rate_area / ($bank_width * $LOCAL_DENSITY)}]
set link_width    [expr {max($LINK_MIN_WIDTH, $link_area / ($stack_height * $LOCAL_DENSITY))}]

# The core follows from the utilization. Taps are counted from a first
# guess of the outline, one per tap distance and row and two per row end.
set fixed_area [expr {$cell_area + $scan_growth + $macro_area}]
set core_area  [expr {$fixed_area / ($CORE_UTILIZATION / 100.0)}]
set rows_guess [expr {sqrt($core_area) / $row_height}]
set taps_guess [expr {$rows_guess * (sqrt($core_area) / (2 * $TAP_DISTANCE) + 4)}]
set core_area  [expr {($fixed_area + $taps_guess * $tap_area) / ($CORE_UTILIZATION / 100.0)}]

# Height is spent on the north band until the scheduler fits beside the
# descriptor SRAMs, within the aspect limit of 1.3. The band keeps a few
# rows under the SRAMs, so that the rails of their channel reach the grid.
set band_width  [expr {$ingress_width + $bank_width - $pair_width - $MACRO_HALO}]
set north_height [expr {max($desc_height + 2 * $MACRO_HALO + 2 * $GRID_Y, $scheduler_area / ($band_width * $LOCAL_DENSITY))}]
set aspect  $CORE_ASPECT
while {1} {
    set core_height [snap [expr {sqrt($core_area * $aspect)}] $GRID_Y]
    set core_width [snap [expr {$core_area / $core_height}] $GRID_X]
    if {$core_height - $bank_height - $north_height >= $rate_height || $aspect >= 1.3} {
        break
    }
    set aspect [expr {$aspect + 0.01}]
}

if {[llength $DIE_AREA] == 4} {
    lassign $DIE_AREA die_x0 die_y0 die_x1 die_y1
    set core_width [expr {$die_x1 - $die_x0 - 2 * $CORE_MARGIN}]
    set core_height [expr {$die_y1 - $die_y0 - 2 * $CORE_MARGIN}]
} else {
    set die_x0 0.0
    set die_y0 0.0
    set die_x1 [expr {$core_width + 2 * $CORE_MARGIN}]
    set die_y1 [expr {$core_height + 2 * $CORE_MARGIN}]
}
set core_x0 [expr {$die_x0 + $CORE_MARGIN}]
set core_y0 [expr {$die_y0 + $CORE_MARGIN}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -die_area [list $die_x0 $die_y0 $die_x1 $die_y1] \
                     -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $SITE
source $PLATFORM_DIR/openRoad/make_tracks.tcl
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS

# -----------------------------------------------------------------------------
# Stream-buffer bank
# -----------------------------------------------------------------------------

# Four columns, one per stream, in two rows (low word south, high word north).
# Even columns face east and odd ones west, so that streams 0 and 1 share
# channel A and streams 2 and 3 channel B. Back-to-back columns abut.
set bank_x [expr {$core_x0 + $ingress_width}]
set bank_y [snap_down [expr {$core_y1 - $north_height - $bank_height}] $GRID_Y]

# The West pins are centred on the bank, and pins are frozen with the
# outline, so the bank keeps its frozen height where one is set. The north
# band then takes what is left above it.
if {$BANK_Y ne ""} {
    set bank_y $BANK_Y
}
if {$bank_y - $core_y0 < $rate_height} {
    puts $report [format "warning: the rate-loop band is %.1f um, %.1f um wanted" [expr {$bank_y - $core_y0}] $rate_height]
}

# A column across a channel starts on the grid, and one back to back with
# the column before it abuts it exactly.
set column_x {}
set x $bank_x
for {set column 0} {$column < $streams} {incr column} {
    if {$column % 2 == 1 || $column == 0} {
        set x [snap $x $GRID_X]
    }
    lappend column_x $x
    set x [expr {$x + $stream_width + ($column % 2 ? 0 : $CHANNEL_WIDTH)}]
}
foreach entry $stream {
    lassign $entry inst column half
    set y [expr {$half eq "lo" ? $bank_y : $bank_y + $row_step}]
    put_macro $inst [lindex $column_x $column] $y [expr {$column % 2 ? "west" : "east"}]
}

# -----------------------------------------------------------------------------
# Descriptor SRAMs
# -----------------------------------------------------------------------------

# North of the bank, against the core's top edge, pins facing each other
# across a channel that the scheduler's read and write logic uses.
set pair_x [expr {$bank_x + $bank_width - $pair_width}]
set pair_y [snap_down [expr {$core_y1 - $desc_height}] $GRID_Y]
foreach entry [lsort -index 1 $desc] side {east west} {
    set inst [lindex $entry 0]
    put_macro $inst [snap $pair_x $GRID_X] $pair_y $side
    set pair_x [expr {$pair_x + $desc_width + $CHANNEL_WIDTH}]
}

# -----------------------------------------------------------------------------
# Crossing-buffer SRAMs
# -----------------------------------------------------------------------------

# A stack near the east edge at the height of the bank, pins facing the link
# logic between it and the PHY pins.
set stack_x [snap_down [expr {$core_x1 - $link_width - $crossing_width}] $GRID_X]
set stack_y [snap [expr {$bank_y + ($bank_height - $stack_height) / 2}] $GRID_Y]
foreach entry $crossing {
    lassign $entry inst half
    set y [expr {$half eq "lo" ? $stack_y : $stack_y + $stack_step}]
    put_macro $inst $stack_x $y east
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Ports of a group in bit order: a scalar port, or every bit of a bus
proc group_ports {names} {
    global block
    set ports {}
    foreach name $names {
        set bits {}
        foreach bterm [$block getBTerms] {
            set port [$bterm getName]
            if {$port eq $name} {
                lappend bits [list 0 $port]
            } elseif {[regexp "^${name}\\\[(\[0-9\]+)\\\]\$" $port -> index]} {
                lappend bits [list $index $port]
            }
        }
        if {[llength $bits] == 0} {
            error "no port matches $name"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend ports [lindex $bit 1]
        }
    }
    return $ports
}

# Pins in a row along one edge, centred on the logic that they serve and on
# the tracks of their layer
proc place_group {names edge layer_name centre} {
    global block tech PIN_PITCH die_x0 die_y0 die_x1 die_y1 report
    set ports [group_ports $names]
    set layer [$tech findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {$edge eq "north"} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set step  [expr {round([to_dbu $PIN_PITCH] / double($track_pitch))}]
    set first [expr {round(([to_dbu $centre] - [llength $ports] * $step * $track_pitch / 2.0 - [lindex $tracks 0]) / $track_pitch)}]
    set first [expr {max(0, min($first, [llength $tracks] - 1 - [llength $ports] * $step))}]
    foreach port $ports {
        set along [microns [lindex $tracks $first]]
        switch $edge {
            west  {set location [list $die_x0 $along]}
            east  {set location [list $die_x1 $along]}
            north {set location [list $along $die_y1]}
        }
        place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
        incr first $step
    }
    puts $report [format "%-6s %-4s %4d pins from %8.3f to %8.3f" $edge $layer_name [llength $ports] \
        [microns [lindex $tracks [expr {$first - [llength $ports] * $step}]]] \
        [microns [lindex $tracks [expr {$first - $step}]]]]
    return [list [microns [lindex $tracks [expr {$first - [llength $ports] * $step}]]] \
                 [microns [lindex $tracks [expr {$first - $step}]]]]
}

set bank_mid_y  [expr {$bank_y + $bank_height / 2}]
set stack_mid_y [expr {$stack_y + $stack_height / 2}]
set bank_mid_x  [expr {$bank_x + $bank_width / 2}]
set east_mid_x  [expr {($bank_x + $bank_width + $core_x1) / 2}]

place_group $PINS_WEST  west  $PIN_LAYER_WEST  $bank_mid_y
place_group $PINS_EAST  east  $PIN_LAYER_EAST  $stack_mid_y
set apb_span  [place_group $PINS_NORTH_APB  north $PIN_LAYER_NORTH $east_mid_x]

# The test pins move west of the APB group where the two would meet.
set test_count [llength [group_ports $PINS_NORTH_TEST]]
set test_half  [expr {$test_count * $PIN_PITCH / 2}]
set test_mid   [expr {min($bank_mid_x, [lindex $apb_span 0] - $PIN_PITCH - $test_half)}]
place_group $PINS_NORTH_TEST north $PIN_LAYER_NORTH $test_mid

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

# Rows are cut around every macro with its halo, which also clears the pin
# edges for access. Taps close each row and repeat along it.
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL -endcap_master $TAP_CELL \
        -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

# The halos also become placement blockages, so that global placement keeps
# cells out of them before legalization does.
set halo [to_dbu $MACRO_HALO]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbBlockage_create $block \
            [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
            [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
    }
}

# Every row needs a tap within the reach, the short rows between macros too
array set row_taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        lappend row_taps([$box yMin]) [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set worst 0
set rows  0
foreach row [$block getRows] {
    incr rows
    set box  [$row getBBox]
    set taps {}
    if {[info exists row_taps([$box yMin])]} {
        foreach x $row_taps([$box yMin]) {
            if {$x >= [$box xMin] && $x <= [$box xMax]} {
                lappend taps $x
            }
        }
    }
    if {[llength $taps] == 0} {
        error "row [$row getName] has no tap"
    }
    set taps [lsort -integer $taps]
    set gap  [expr {max([lindex $taps 0] - [$box xMin], [$box xMax] - [lindex $taps end])}]
    foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
        set gap [expr {max($gap, ($right - $left) / 2)}]
    }
    set worst [expr {max($worst, $gap)}]
}
if {[microns $worst] > $TAP_REACH} {
    error [format "a cell can stand %.1f um from its tap, over %.1f" [microns $worst] $TAP_REACH]
}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        incr taps
    }
}
set utilization [expr {100.0 * ($fixed_area + $taps * $tap_area) / ($core_width * $core_height)}]

puts $report [format "%-28s %10.3f x %.3f um" "die"  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
puts $report [format "%-28s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-28s %10.3f" "aspect (height / width)" [expr {$core_height / $core_width}]]
puts $report [format "%-28s %10.1f um2" "standard cells" $cell_area]
puts $report [format "%-28s %10.1f um2" "scan growth" $scan_growth]
puts $report [format "%-28s %10.1f um2 (%d)" "taps" [expr {$taps * $tap_area}] $taps]
puts $report [format "%-28s %10.1f um2" "macros" $macro_area]
puts $report [format "%-28s %10.2f %%" "utilization" $utilization]
puts $report [format "%-28s %10.1f um" "ingress strip" $ingress_width]
puts $report [format "%-28s %10.1f x %.1f um at %.3f %.3f" "stream bank" $bank_width $bank_height $bank_x $bank_y]
puts $report [format "%-28s %10.1f um (%.1f wanted)" "rate-loop band" [expr {$bank_y - $core_y0}] $rate_height]
puts $report [format "%-28s %10.1f um (%.1f wanted)" "north band" [expr {$core_y1 - $bank_y - $bank_height}] $north_height]
puts $report [format "%-28s %10.1f um" "link strip" [expr {$core_x1 - $stack_x - $crossing_width}]]
puts $report [format "%-28s %10.1f um" "worst tap reach" [microns $worst]]
puts $report [format "%-28s %10d" "rows" $rows]
close $report

write_db $::env(STAGE_OUT).odb
