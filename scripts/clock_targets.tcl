# -----------------------------------------------------------------------------
# clock_targets.tcl
# Skew, insertion delay and clock slew of one mode and corner
# -----------------------------------------------------------------------------

# Environment: STAGE_IN (final layout, without extension), MODE, CORNER,
# REPORT, LIB_FILES or FAST_LIB_FILES, and MODE_SDC in place of the mode's
# own constraints. The script exits with 1 on a miss and on anything that it
# cannot read.

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/scan_domains.tcl
set_thread_count $THREADS

set mode   $::env(MODE)
set corner $::env(CORNER)

set SKEW_LIMIT       80.0
set CORE_INSERTION   350.0
set CORE_WINDOW      25.0
set OTHER_INSERTION  350.0
set CLOCK_PORTS      {core_clk lnk_clk pclk scan_clk}

proc fail {message} {
    puts stderr "clock_targets: $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Layout, one corner and the mode's constraints
# -----------------------------------------------------------------------------

foreach suffix {odb spef} {
    if {![file readable $::env(STAGE_IN).$suffix]} {
        fail "cannot read $::env(STAGE_IN).$suffix"
    }
}
set sdc [file join [file dirname [info script]] .. constraints dpoa_$mode.sdc]
if {[info exists ::env(MODE_SDC)]} {
    set sdc $::env(MODE_SDC)
}
if {![file readable $sdc]} {
    fail "no constraints for mode $mode"
}

read_db $::env(STAGE_IN).odb
switch $corner {
    slow    {set libraries $::env(LIB_FILES)}
    fast    {set libraries $::env(FAST_LIB_FILES)}
    default {fail "unknown corner $corner"}
}
foreach lib $libraries {
    read_liberty $lib
}
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_IN).spef

# -----------------------------------------------------------------------------
# Sinks of each domain
# -----------------------------------------------------------------------------

# Registers and macro clock pins below each root. Registers inside a
# controller are clocked from the port ahead of the tree and are left out.
proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

array set sinks {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[root_of $name] ne ""} {
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        foreach pin $MACRO_CLOCK_PINS {
            set term [$inst findITerm $pin]
            if {$term ne "NULL" && $term ne "" && [$term getNet] ne "NULL"} {
                lappend sinks([trace_domain [$term getNet]]) [sta_pin $term]
            }
        }
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
        continue
    }
    if {[$clock_pin getNet] eq "NULL"} {
        fail "$name has an unconnected clock pin"
    }
    lappend sinks([trace_domain [$clock_pin getNet]]) [sta_pin $clock_pin]
}

# -----------------------------------------------------------------------------
# Skew and insertion delay
# -----------------------------------------------------------------------------

# Arrival of the rising edge, midway between early and late, so that the
# 5 % derate does not count as skew. Every sink is a rising-edge register.
set report [open $::env(REPORT) w]
set misses 0
puts $report [format "%-6s %-6s %-6s %-9s %6s %9s %9s %9s %9s  %s" \
    mode corner domain clock sinks "min (ps)" "mean (ps)" "max (ps)" "skew (ps)" result]

foreach {domain root port} $CLOCK_ROOTS {
    if {![info exists sinks($domain)]} {
        fail "domain $domain has no sinks"
    }
    array unset arrivals
    foreach pin $sinks($domain) {
        foreach clock [get_property $pin clocks] {
            set early [get_property $pin arrival_min_rise]
            set late  [get_property $pin arrival_max_rise]
            lappend arrivals([get_name $clock]) [expr {($early + $late) / 2.0}]
        }
    }
    if {[array size arrivals] == 0} {
        fail "no clock reaches domain $domain in mode $mode"
    }
    foreach clock [lsort [array names arrivals]] {
        set values $arrivals($clock)
        if {[llength $values] != [llength $sinks($domain)]} {
            fail "$clock reaches [llength $values] of [llength $sinks($domain)] sinks of $domain in mode $mode"
        }
        set least [tcl::mathfunc::min {*}$values]
        set most  [tcl::mathfunc::max {*}$values]
        set mean  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set skew  [expr {$most - $least}]

        set result ok
        if {$skew > $SKEW_LIMIT} {
            set result "skew over $SKEW_LIMIT"
        }

        # Insertion from the clock pin, only where the functional clock
        # drives the tree. The fast corner is reported, not judged, for core.
        if {$clock eq $port} {
            if {$domain eq "core" && $corner eq "slow"} {
                if {abs($mean - $CORE_INSERTION) > $CORE_WINDOW} {
                    set result "insertion outside $CORE_INSERTION +/- $CORE_WINDOW"
                }
            } elseif {$domain ne "core" && $mean > $OTHER_INSERTION} {
                set result "insertion over $OTHER_INSERTION"
            }
        }
        if {$result ne "ok"} {
            incr misses
        }
        puts $report [format "%-6s %-6s %-6s %-9s %6d %9.1f %9.1f %9.1f %9.1f  %s" \
            $mode $corner $domain $clock [llength $values] $least $mean $most $skew $result]
    }
}

# -----------------------------------------------------------------------------
# Slew on every pin of the trees
# -----------------------------------------------------------------------------

# The trees are walked from each clock port through buffers, gates, muxes
# and the clock pins of clock gates, down to the register and macro clock
# pins. Only pins that carry a clock in this mode are read.
proc tree_pins {port} {
    global block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "no clock port $port"
    }
    set pins  {}
    set queue [list [$bterm getNet]]
    array set seen {}
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[info exists seen([$net getName])]} {
            continue
        }
        set seen([$net getName]) 1
        foreach term [$net getITerms] {
            lappend pins $term
            if {![$term isInputSignal]} {
                continue
            }
            set inst  [$term getInst]
            set gated [$inst findITerm GCLK]
            if {$gated ne "NULL"} {
                if {[[$term getMTerm] getName] eq "CLK" && [$gated getNet] ne "NULL"} {
                    lappend pins $gated
                    lappend queue [$gated getNet]
                }
                continue
            }
            if {[[$inst getMaster] isBlock] || [$term isClocked]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins $output
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [lsort -unique $pins]
}

# Pins over their limit, from the timer's own check of the SDC and Liberty
with_output_to_variable violators {report_check_types -max_slew -violators}
array set over {}
foreach line [split $violators \n] {
    if {[regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)} $line -> name slack]} {
        set over($name) $slack
    }
}

puts $report ""
puts $report [format "%-6s %-6s %-9s %6s %11s  %-44s %s" mode corner port pins "worst (ps)" "worst pin" result]
foreach port $CLOCK_PORTS {
    set pins  0
    set worst 0.0
    set where ""
    set result ok
    foreach term [tree_pins $port] {
        set pin [sta_pin $term]
        if {[llength [get_property $pin clocks]] == 0} {
            continue
        }
        incr pins
        set slew [get_property $pin slew_max]
        set name [get_full_name $pin]
        if {$slew > $worst} {
            set worst $slew
            set where $name
        }
        if {[info exists over($name)]} {
            set result "over its limit at $name"
        }
    }
    if {$result ne "ok"} {
        incr misses
    }
    puts $report [format "%-6s %-6s %-9s %6d %11.1f  %-44s %s" $mode $corner $port $pins $worst $where $result]
}
close $report

if {$misses > 0} {
    fail "$misses targets missed in $mode at $corner, see $::env(REPORT)"
}
