# -----------------------------------------------------------------------------
# clock_targets.tcl
# Skew, insertion delay and clock slew of one mode and corner
# -----------------------------------------------------------------------------

# Environment: STAGE_IN (final layout, without extension), MODE, CORNER,
# REPORT, PENDING, LIB_FILES or FAST_LIB_FILES, and MODE_SDC in place of the
# mode's own constraints. The script exits with 1 on a miss and on anything
# that it cannot read. A skew miss whose row targets/DOMAIN_skew/MODE/CORNER
# stands in the pending list is reported as open, and such a row whose skew
# is met is a miss.

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/scan_domains.tcl
source [file join [file dirname [info script]] mode_inputs.tcl]
set_thread_count $THREADS

set mode   $::env(MODE)
set corner $::env(CORNER)

set SKEW_LIMIT       80.0
set CORE_INSERTION   350.0
set CORE_WINDOW      25.0
set OTHER_INSERTION  350.0

# The West-port registers hang on a branch of their own. They count in the
# core skew like every other sink, and the branch is also judged by its own
# spread and by its lead on the core mean at FF.
set WEST_LEAD        {42.0 65.0}

# The clock that drives each domain's tree in each mode
set MODE_CLOCKS {
    func    {core core_clk lnk lnk_clk  pclk pclk}
    shift   {core scan_clk lnk scan_clk pclk scan_clk}
    capture {core core_clk lnk lnk_clk  pclk scan_clk}
}

proc fail {message} {
    puts stderr "clock_targets: $message"
    exit 1
}

# Open skew misses of the pending list
set pending_rows {}
if {![info exists ::env(PENDING)] || ![file readable $::env(PENDING)]} {
    fail "no pending list to read (PENDING)"
}
set pending_file [open $::env(PENDING)]
foreach line [split [read $pending_file] "\n"] {
    set key [lindex [regexp -inline {^\S+} $line] 0]
    if {[string match targets/* $key]} {
        lappend pending_rows $key
    }
}
close $pending_file

if {![dict exists $MODE_CLOCKS $mode]} {
    fail "unknown mode $mode"
}
set expected [dict get $MODE_CLOCKS $mode]

# -----------------------------------------------------------------------------
# Layout, one corner and the mode's constraints
# -----------------------------------------------------------------------------

set sdc [mode_inputs $mode {odb spef}]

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

# Parasitics ahead of the constraints, so that the West budgets are taken
# against the register nearest the extracted mean arrival
read_spef $::env(STAGE_IN).spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Sinks of each domain
# -----------------------------------------------------------------------------

# Registers and macro clock pins below each root. Registers inside a
# controller are clocked from the port ahead of the tree and are left out.
proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# A register below the West branch root, through the branch's buffers
proc on_west_branch {net} {
    global WEST_ROOT
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
            return 0
        }
        set inst [$driver getInst]
        if {[$inst getName] eq $WEST_ROOT} {
            return 1
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$inst findITerm Y] eq "NULL" || [[$inst getMaster] getMTermCount] != 4} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

array set sinks {}
set west_sinks {}
set strays {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[root_of $name] ne ""} {
        continue
    }
    set terms {}
    if {[[$inst getMaster] isBlock]} {
        foreach pin $MACRO_CLOCK_PINS {
            set term [$inst findITerm $pin]
            if {$term ne "NULL" && $term ne "" && [$term getNet] ne "NULL"} {
                lappend terms $term
            }
        }
    } else {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
            continue
        }
        if {[$clock_pin getNet] eq "NULL"} {
            fail "$name has an unconnected clock pin"
        }
        lappend terms $clock_pin
    }
    foreach term $terms {
        set domain [trace_domain [$term getNet]]
        if {$domain eq ""} {
            lappend strays "$name/[[$term getMTerm] getName]"
        } elseif {$domain eq "core" && [on_west_branch [$term getNet]]} {
            lappend west_sinks [sta_pin $term]
        } else {
            lappend sinks($domain) [sta_pin $term]
        }
    }
}
if {[llength $strays] > 0} {
    fail "[llength $strays] clock pins belong to no domain, such as [lrange $strays 0 2]"
}
if {[llength $west_sinks] == 0} {
    fail "no register hangs on the West branch below $WEST_ROOT"
}

# -----------------------------------------------------------------------------
# Skew and insertion delay
# -----------------------------------------------------------------------------

# Arrival of the rising edge, midway between early and late, so that the
# 5 % derate does not count as skew. Every sink is a rising-edge register.
set report [open $::env(REPORT) w]
set misses 0
puts $report [format "%-7s %-6s %-6s %-9s %6s %9s %9s %9s %9s  %-10s %s" \
    mode corner domain clock sinks "min (ps)" "mean (ps)" "max (ps)" "skew (ps)" insertion result]

# Arrivals of one clock at a list of pins, or a failure if another clock
# reaches them or the clock misses some
proc clock_arrivals {pins wanted label} {
    global mode
    array set arrivals {}
    foreach pin $pins {
        foreach clock [get_property $pin clocks] {
            set early [get_property $pin arrival_min_rise]
            set late  [get_property $pin arrival_max_rise]
            lappend arrivals([get_name $clock]) [expr {($early + $late) / 2.0}]
        }
    }
    set found [lsort [array names arrivals]]
    if {$found ne [list $wanted]} {
        fail "$label is clocked by {$found} in mode $mode, not by $wanted"
    }
    if {[llength $arrivals($wanted)] != [llength $pins]} {
        fail "$wanted reaches [llength $arrivals($wanted)] of [llength $pins] sinks of $label in mode $mode"
    }
    return $arrivals($wanted)
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set west_values [clock_arrivals $west_sinks [dict get $expected core] "the West branch"]

foreach {domain root port} $CLOCK_ROOTS {
    if {![info exists sinks($domain)]} {
        fail "domain $domain has no sinks"
    }
    set wanted [dict get $expected $domain]
    set values [clock_arrivals $sinks($domain) $wanted "domain $domain"]

    # Skew and insertion delay count every sink of the domain, the West
    # branch included
    if {$domain eq "core"} {
        set values [concat $values $west_values]
    }
    set least [tcl::mathfunc::min {*}$values]
    set most  [tcl::mathfunc::max {*}$values]
    set skew  [expr {$most - $least}]
    set mean  [mean_of $values]

    # Every miss of the row is named, so that the skew and the insertion
    # delay can be judged apart
    set found {}
    set open {}
    set pending_key targets/${domain}_skew/$mode/$corner
    set listed [expr {$pending_key in $pending_rows}]
    if {$skew > $SKEW_LIMIT && $listed} {
        lappend open "skew over $SKEW_LIMIT, open as $pending_key"
    } elseif {$skew > $SKEW_LIMIT} {
        lappend found "skew over $SKEW_LIMIT"
    } elseif {$listed} {
        lappend found "skew met, but listed as $pending_key"
    }

    # Insertion from the clock pin, only where the functional clock drives
    # the tree. The fast corner of core_clk is reported, not judged.
    set insertion -
    if {$wanted eq $port} {
        if {$domain eq "core" && $corner eq "slow"} {
            set insertion "[expr {int($CORE_INSERTION)}]+/-[expr {int($CORE_WINDOW)}]"
            if {abs($mean - $CORE_INSERTION) > $CORE_WINDOW} {
                lappend found "insertion outside $CORE_INSERTION +/- $CORE_WINDOW"
            }
        } elseif {$domain eq "core"} {
            set insertion reported
        } else {
            set insertion "<=[expr {int($OTHER_INSERTION)}]"
            if {$mean > $OTHER_INSERTION} {
                lappend found "insertion over $OTHER_INSERTION"
            }
        }
    }
    set result ok
    if {[llength $found] > 0} {
        set result [join [concat $found $open] ", "]
        incr misses
    } elseif {[llength $open] > 0} {
        set result "OPEN [join $open {, }]"
    }
    puts $report [format "%-7s %-6s %-6s %-9s %6d %9.1f %9.1f %9.1f %9.1f  %-10s %s" \
        $mode $corner $domain $wanted [llength $values] $least $mean $most $skew $insertion $result]

    # The West branch: its own skew, and its lead on the core mean, judged
    # at the fast corner where the inputs' hold is set
    if {$domain eq "core"} {
        set west_least [tcl::mathfunc::min {*}$west_values]
        set west_most  [tcl::mathfunc::max {*}$west_values]
        set west_mean  [mean_of $west_values]
        set west_skew  [expr {$west_most - $west_least}]
        set lead       [expr {$mean - $west_mean}]
        lassign $WEST_LEAD lead_least lead_most
        set window "lead:[format %.1f $lead]"
        set found {}
        if {$west_skew > $SKEW_LIMIT} {
            lappend found "skew over $SKEW_LIMIT"
        }
        if {$corner eq "fast" && ($lead < $lead_least || $lead > $lead_most)} {
            lappend found "lead outside $lead_least to $lead_most"
        }
        set result ok
        if {[llength $found] > 0} {
            set result [join $found ", "]
            incr misses
        }
        puts $report [format "%-7s %-6s %-6s %-9s %6d %9.1f %9.1f %9.1f %9.1f  %-10s %s" \
            $mode $corner west $wanted [llength $west_values] $west_least $west_mean $west_most $west_skew $window $result]
    }
}

# -----------------------------------------------------------------------------
# Slew on every pin of the trees
# -----------------------------------------------------------------------------

# The trees are walked from each clock's port through buffers, gates, muxes
# and the clock pins of clock gates, down to the register and macro clock
# pins. Only pins that carry that clock in this mode are read.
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

# Pins over their limit, as the timer judges them against the SDC and the
# Liberty files. Every violator that the timer counts must be read here, so
# that a change of the report's layout cannot pass for no violation. A
# port is named without an instance.
with_output_to_variable violators {report_check_types -max_slew -violators}
array set over {}
foreach line [split $violators \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)} $line -> name limit slew slack]} {
        set over($name) $limit
    }
}
set counted [sta::max_slew_violation_count]
if {[array size over] != $counted} {
    fail "read [array size over] of the timer's $counted slew violators"
}

puts $report ""
puts $report [format "%-7s %-6s %-9s %6s %11s  %-6s %s" mode corner clock pins "worst (ps)" result "worst pin"]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set sources [get_property [get_clocks $clock] sources]
    if {[llength $sources] != 1 || ![get_property [lindex $sources 0] is_port]} {
        fail "clock $clock has no single port as its source"
    }
    set pins  0
    set worst 0.0
    set where ""
    set beyond {}

    # The clock's port is the first pin of its tree
    set port [get_full_name [lindex $sources 0]]
    if {[info exists over($port)]} {
        lappend beyond "$port (limit $over($port) ps)"
    }
    foreach term [tree_pins $port] {
        set pin [sta_pin $term]
        if {$clock ni [lmap carried [get_property $pin clocks] {get_name $carried}]} {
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
            lappend beyond "$name (limit $over($name) ps)"
        }
    }
    if {$pins == 0} {
        fail "no pin carries $clock in mode $mode"
    }
    set result ok
    if {[llength $beyond] > 0} {
        set result MISS
        set where "[llength $beyond] pins over their limit, such as [lindex $beyond 0]"
        incr misses
    }
    puts $report [format "%-7s %-6s %-9s %6d %11.1f  %-6s %s" $mode $corner $clock $pins $worst $result $where]
}
close $report

if {$misses > 0} {
    fail "$misses targets missed in $mode at $corner, see $::env(REPORT)"
}
