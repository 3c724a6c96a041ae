# -----------------------------------------------------------------------------
# hold_cells.tcl
# Hold repair cells by endpoint class, one mode
# -----------------------------------------------------------------------------

# Environment: STAGE_IN (final layout, without extension), MODE, REPORT,
# LEF_FILES, FAST_LIB_FILES, and MODE_SDC in place of the mode's own
# constraints. The script exits with 1 on a miss and on anything that it
# cannot read or classify.

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/scan_domains.tcl
source [file join [file dirname [info script]] mode_inputs.tcl]
source [file join [file dirname [info script]] parasitic_annotation.tcl]

set mode $::env(MODE)

# Logic behind a hold cell is followed eight levels deep. Deeper cones run
# down the carry chains of adders, whose far ends the cell does not pad.
set HOLD_CELL_LIMIT    1109
set WEST_CELL_LIMIT    100
set CONE_DEPTH         8

# Inputs of the West edge, from the router core, whose registers hang on a
# branch of the core tree of their own
set WEST_PORTS         {ing_*}

# Paths searched to each endpoint, so that a cell is classed by a path that
# passes through it
set PATHS_PER_ENDPOINT 20

set CLASSES {
    scan_group   "scan hop inside one clock-net group"
    scan_across  "scan hop between clock-net groups"
    domain       "D input inside a domain"
    crossing     "D input on a crossing timed in shift"
    west         "West port input"
    port         "other port input"
    sram         "SRAM input"
    other        "other"
    unchecked    "no hold check in this mode"
}

proc fail {message} {
    puts stderr "hold_cells: $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Layout, fast corner and the mode's constraints
# -----------------------------------------------------------------------------

# The layout is read from the DEF that sign-off reads, not from the database,
# so that the count is taken on the file that is handed off.
set sdc [mode_inputs $mode {def spef}]

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(STAGE_IN).def
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
}
set block [ord::get_db_block]

read_spef $::env(STAGE_IN).spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

check_parasitic_annotation

# -----------------------------------------------------------------------------
# Hold cells
# -----------------------------------------------------------------------------

# Hold repair names each cell that it inserts hold<N>, and later sizing keeps
# the name, so a hold cell is recognised by that name alone. Most are HB1 to
# HB4 delay cells, some were sized up to BUFx2 or BUFx4. Input and port
# buffers that were sized down to delay cells keep their own names and are
# not counted.
proc is_hold_cell {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

# Registers and macros end a timing path at their inputs
proc is_register {inst} {
    if {[[$inst getMaster] isBlock]} {
        return 1
    }
    set clock [$inst findITerm CLK]
    return [expr {$clock ne "NULL" && $clock ne ""}]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Inputs on a net and output ports that it drives
proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend sinks $bterm
        }
    }
    return $sinks
}

proc is_port_term {term} {
    return [string match "*dbBTerm*" $term]
}

# Timing endpoints at or behind a pin: the pin itself when it is an input of
# a register, a macro or an output port, else those reached forward through
# combinational cells within CONE_DEPTH levels.
proc cone_endpoints {first} {
    global CONE_DEPTH
    set found {}
    set level [list $first]
    array set seen {}
    for {set depth 0} {$depth <= $CONE_DEPTH && [llength $level] > 0} {incr depth} {
        set next {}
        foreach term $level {
            if {[is_port_term $term] || [is_register [$term getInst]]} {
                lappend found $term
                continue
            }
            set inst [$term getInst]
            if {[info exists seen([$inst getName])]} {
                continue
            }
            set seen([$inst getName]) 1
            foreach net [output_nets $inst] {
                lappend next {*}[net_sinks $net]
            }
        }
        set level $next
    }
    return [lsort -unique $found]
}

# Endpoints that one hold cell serves. Repair strings hold cells, so the walk
# passes through further hold cells to the first other pins.
proc hold_endpoints {hold} {
    set first {}
    set queue [output_nets $hold]
    array set seen {}
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[info exists seen([$net getName])]} {
            continue
        }
        set seen([$net getName]) 1
        foreach term [net_sinks $net] {
            if {![is_port_term $term] && [is_hold_cell [$term getInst]]} {
                lappend queue {*}[output_nets [$term getInst]]
            } else {
                lappend first $term
            }
        }
    }
    set endpoints {}
    foreach term $first {
        lappend endpoints {*}[cone_endpoints $term]
    }
    return [lsort -unique $endpoints]
}

set hold_cells {}
foreach inst [$block getInsts] {
    if {[is_hold_cell $inst]} {
        lappend hold_cells $inst
    }
}

array set served {}
array set endpoint_term {}
set lost {}
foreach hold $hold_cells {
    set names {}
    foreach term [hold_endpoints $hold] {
        if {[is_port_term $term]} {
            set name [$term getName]
        } else {
            set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
        }
        set endpoint_term($name) $term
        lappend names $name
    }
    if {[llength $names] == 0} {
        lappend lost [$hold getName]
    }
    set served([$hold getName]) $names
}
if {[llength $lost] > 0} {
    fail "[llength $lost] hold cells reach no endpoint within $CONE_DEPTH levels, such as [lrange $lost 0 2]"
}

# -----------------------------------------------------------------------------
# Worst hold path to each endpoint
# -----------------------------------------------------------------------------

# Clock pin of the register or macro that launches a path, found through
# the arc that ends at the path's start
proc launch_clock_pin {start} {
    set term [sta::sta_to_db_pin $start]
    if {$term eq "" || $term eq "NULL" || ![is_register [$term getInst]]} {
        return {}
    }
    foreach edge [get_timing_edges -to $start] {
        set from [sta::sta_to_db_pin [get_property $edge from_pin]]
        if {$from ne "" && $from ne "NULL" && [$from getInst] eq [$term getInst] && [$from isInputSignal]} {
            return $from
        }
    }
    return {}
}

# Registers inside a controller are clocked ahead of the tree and take the
# domain of their root.
proc register_domain {inst} {
    set domain [flop_domain $inst]
    if {$domain eq ""} {
        set root [root_of [$inst getName]]
        if {$root ne ""} {
            set domain $::root_domain($root)
        }
    }
    return $domain
}

proc timer_pin {name term} {
    if {[is_port_term $term]} {
        set pin [get_ports -quiet [$term getName]]
    } else {
        set pin [sta::db_to_sta_pin $term]
    }
    if {[llength $pin] != 1} {
        fail "the timer does not know the endpoint $name"
    }
    return $pin
}

# Kind of the start of a path: a port, or the register that launches it
proc start_of {path} {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
        if {[string match $::WEST_PORTS [get_full_name $start]]} {
            return [list "a West port" {}]
        }
        return [list "a port" {}]
    }
    set launch [launch_clock_pin $start]
    if {$launch eq ""} {
        return [list "an unclocked pin" {}]
    } elseif {[[[$launch getInst] getMaster] isBlock]} {
        return [list "an SRAM" $launch]
    }
    return [list "a register" $launch]
}

# Class and kind of one hold path to an endpoint
proc path_class {term path} {
    set role [$path check_role]
    lassign [start_of $path] start_kind launch

    # Endpoint
    if {[is_port_term $term]} {
        set kind "output port"
    } else {
        set inst [$term getInst]
        set pin_name [[$term getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            set kind "SRAM input"
        } elseif {[$inst findITerm GCLK] ne "NULL"} {
            set kind "clock-gate enable"
        } elseif {$pin_name eq "CLK"} {
            set kind "clock pin"
        } elseif {$role eq "removal"} {
            set kind "asynchronous pin"
        } elseif {$role ne "hold"} {
            set kind "$role check"
        } elseif {$pin_name eq "SI" && [$inst findITerm SE] ne "NULL"} {
            set kind "scan input"
        } else {
            set kind "data input"
        }
    }

    # The first class that matches
    set class other
    if {$kind eq "scan input" && $start_kind eq "a register"} {
        set class scan_across
        set own_net [[$inst findITerm CLK] getNet]
        if {$own_net ne "NULL" && $own_net eq [$launch getNet]} {
            set class scan_group
        }
    } elseif {$kind eq "data input" && $start_kind eq "a register"} {
        set own_domain    [register_domain $inst]
        set launch_domain [trace_domain [$launch getNet]]
        if {$own_domain eq "" || $launch_domain eq ""} {
            set kind "data input of an unknown domain"
        } elseif {$own_domain eq $launch_domain} {
            set class domain
        } else {
            set class crossing
        }
    } elseif {$start_kind eq "a West port"} {
        set class west
    } elseif {$start_kind eq "a port"} {
        set class port
    } elseif {$kind eq "SRAM input"} {
        set class sram
    }
    return [list $class "$kind from $start_kind"]
}

# The worst hold paths to one endpoint, each as class, slack, kind and the
# hold cells that it passes. The first is the worst.
proc endpoint_paths {name term} {
    global PATHS_PER_ENDPOINT
    set pin [timer_pin $name $term]
    if {[catch {find_timing_paths -to $pin -path_delay min -group_path_count $PATHS_PER_ENDPOINT \
                    -endpoint_path_count $PATHS_PER_ENDPOINT -unique_paths_to_endpoint} ends]} {
        fail "the timer cannot search the hold paths to $name: $ends"
    }
    set paths {}
    foreach end $ends {
        set passed {}
        foreach point [get_property $end points] {
            if {[regexp {^(hold[0-9]+)/} [get_full_name [get_property $point pin]] -> hold]} {
                lappend passed $hold
            }
        }
        lassign [path_class $term $end] class kind
        lappend paths [list $class [get_property $end slack] $kind [lsort -unique $passed]]
    }
    return [lsort -real -index 1 $paths]
}

array set endpoint_class {}
array set endpoint_slack {}
array set through {}
array set other_kinds {}
foreach name [lsort [array names endpoint_term]] {
    set paths [endpoint_paths $name $endpoint_term($name)]
    if {[llength $paths] == 0} {
        set endpoint_class($name) unchecked
        set endpoint_slack($name) {}
        continue
    }
    lassign [lindex $paths 0] class slack kind
    set endpoint_class($name) $class
    set endpoint_slack($name) $slack
    if {$class eq "other"} {
        incr other_kinds($kind)
    }
    foreach path $paths {
        lassign $path class slack kind passed
        foreach hold $passed {
            if {![info exists through($hold)] || $slack < [lindex $through($hold) 1]} {
                set through($hold) [list $class $slack]
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Cells and endpoints by class
# -----------------------------------------------------------------------------

# A hold cell takes the class of the worst of these paths that passes
# through it. Where none does, the searched paths to its endpoints all run
# beside it, and it takes the class of its worst endpoint; those cells are
# counted apart. Slacks are in ps.
array set cells {}
array set endpoints {}
array set worst {}
foreach {class label} $CLASSES {
    set cells($class)     0
    set endpoints($class) 0
    set worst($class)     {}
}
foreach name [array names endpoint_class] {
    set class $endpoint_class($name)
    incr endpoints($class)
    set slack $endpoint_slack($name)
    if {$slack ne "" && ($worst($class) eq "" || $slack < $worst($class))} {
        set worst($class) $slack
    }
}
set off_path 0
foreach hold $hold_cells {
    set name [$hold getName]
    if {[info exists through($name)]} {
        incr cells([lindex $through($name) 0])
        continue
    }
    set class unchecked
    set least {}
    foreach endpoint $served($name) {
        set slack $endpoint_slack($endpoint)
        if {$slack ne "" && ($least eq "" || $slack < $least)} {
            set least $slack
            set class $endpoint_class($endpoint)
        }
    }
    if {$least ne ""} {
        incr off_path
    }
    incr cells($class)
}

set total_cells [llength $hold_cells]
set total_endpoints [array size endpoint_class]
set counted 0
foreach {class label} $CLASSES {
    incr counted $cells($class)
}
if {$counted != $total_cells} {
    fail "classified $counted of $total_cells hold cells"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc slack_text {slack} {
    if {$slack eq ""} {
        return -
    }
    return [format %.1f $slack]
}

set report [open $::env(REPORT) w]
puts $report "Hold cells on [file tail $::env(STAGE_IN).def], mode $mode, corner fast"
puts $report ""
puts $report [format "%-38s %10s %10s %17s" class "hold cells" endpoints "worst slack (ps)"]
set overall {}
foreach {class label} $CLASSES {
    puts $report [format "%-38s %10d %10d %17s" $label $cells($class) $endpoints($class) [slack_text $worst($class)]]
    if {$worst($class) ne "" && ($overall eq "" || $worst($class) < $overall)} {
        set overall $worst($class)
    }
}
puts $report [format "%-38s %10d %10d %17s" total $total_cells $total_endpoints [slack_text $overall]]
puts $report ""
foreach kind [lsort [array names other_kinds]] {
    puts $report [format "other endpoints: %-50s %6d" $kind $other_kinds($kind)]
}
puts $report [format "hold cells on none of the %d worst paths to each endpoint: %d" $PATHS_PER_ENDPOINT $off_path]
puts $report ""

set result ok
if {$total_cells > $HOLD_CELL_LIMIT} {
    set result MISS
}
set west_result ok
if {$cells(west) > $WEST_CELL_LIMIT} {
    set west_result MISS
}
puts $report [format "hold cells %d, limit %d: %s" $total_cells $HOLD_CELL_LIMIT $result]
puts $report [format "West port input hold cells %d, limit %d: %s" $cells(west) $WEST_CELL_LIMIT $west_result]
close $report

if {$result ne "ok"} {
    fail "$total_cells hold cells on the final layout, over the limit of $HOLD_CELL_LIMIT, see $::env(REPORT)"
}
if {$west_result ne "ok"} {
    fail "$cells(west) hold cells on the West inputs, over the limit of $WEST_CELL_LIMIT, see $::env(REPORT)"
}
