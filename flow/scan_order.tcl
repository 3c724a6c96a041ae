# -----------------------------------------------------------------------------
# scan_order.tcl
# Scan chains ordered again by clock arrival
# -----------------------------------------------------------------------------

# Sourced by cts.tcl once the trees stand, ahead of timing repair. Each chain
# keeps its flops, so domains and lengths stay as stitched.

source [file join [file dirname [info script]] scan_domains.tcl]

# Arrival at a flop at the fast corner. scan_clk shares every tree below
# the switches, and only arrivals inside one domain are compared, so the
# domain's functional clock serves.
proc fast_arrival {inst domain} {
    global domain_clock
    return [arrival [$inst findITerm CLK] $domain_clock($domain) fast]
}

# Scan flop whose SI a net reaches, through repeaters only
proc next_scan_input {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[[$term getMTerm] getName] eq "SI"} {
                lappend found $term
            } elseif {[string match scan_tail_and_* [$inst getName]]} {
                lappend found $term
            } elseif {[is_repeater $inst]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            }
        }
    }
    return $found
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    lassign [centre_of $first] x1 y1
    lassign [centre_of $second] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Hops between clock nets, and those of them whose capturing net is clocked
# later on average than the launching one
proc group_hops {order means} {
    set changes 0
    set late    0
    foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
        set from [[[$previous findITerm CLK] getNet] getName]
        set to   [[[$next findITerm CLK] getNet] getName]
        if {$from ne $to} {
            incr changes
            if {[dict get $means $to] > [dict get $means $from]} {
                incr late
            }
        }
    }
    return [list $changes $late]
}

proc hop_length {order} {
    global dbu
    set sum 0
    foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
        incr sum [distance $previous $next]
    }
    return [expr {double($sum) / $dbu}]
}

# -----------------------------------------------------------------------------
# Chains as stitched
# -----------------------------------------------------------------------------

set scan_report [open $::env(REPORT_DIR)/scan_order.rpt w]
set chain_count 0
foreach {domain count} $SCAN_CHAINS {
    incr chain_count $count
}

set chains {}
set index 0
foreach {domain count} $SCAN_CHAINS {
    for {set chain 0} {$chain < $count} {incr chain} {
        set head [$block findNet scan_head_$index]
        if {$head eq "NULL"} {
            error "chain $index has no head net"
        }
        set order {}
        set net $head
        while {1} {
            set found [next_scan_input $net]
            if {[llength $found] != 1} {
                error "chain $index: [llength $found] scan inputs after [llength $order] flops"
            }
            set inst [[lindex $found 0] getInst]
            if {[string match scan_tail_and_* [$inst getName]]} {
                break
            }
            if {[flop_domain $inst] ne $domain} {
                error "chain $index: [$inst getName] is not in domain $domain"
            }
            lappend order $inst
            set net [[$inst findITerm QN] getNet]
        }
        lappend chains [list $index $domain $order]
        incr index
    }
}

# -----------------------------------------------------------------------------
# Order by arrival
# -----------------------------------------------------------------------------

# Flops on one clock net form a group. The groups follow the tree depth
# first, so that consecutive groups share as much of the tree as they can,
# and siblings go from the latest mean arrival to the earliest, so that a
# hop between them is launched no earlier than it is captured. Inside a
# group the flops follow the nearest neighbour. Falling-edge flops still
# lead the chain.
proc parent_net {net} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        return ""
    }
    set inputs [clock_inputs $driver]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
        return ""
    }
    return [[[lindex $inputs 0] getNet] getName]
}

proc mean_of {node} {
    global node_sum node_count
    return [expr {$node_sum($node) / $node_count($node)}]
}

# Groups below a node, depth first. A node's own flops rank among its
# children by their mean arrival.
proc tree_order {node} {
    global children direct direct_sum
    set ranked {}
    if {[info exists direct($node)]} {
        lappend ranked [list own [expr {$direct_sum($node) / [llength $direct($node)]}]]
    }
    if {[info exists children($node)]} {
        foreach child $children($node) {
            lappend ranked [list $child [mean_of $child]]
        }
    }
    set groups {}
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
        if {[lindex $entry 0] eq "own"} {
            lappend groups $node
        } else {
            lappend groups {*}[tree_order [lindex $entry 0]]
        }
    }
    return $groups
}

set ordered {}
foreach chain $chains {
    lassign $chain index domain order

    set arrivals {}
    set falling  {}
    foreach name {children direct direct_sum node_sum node_count parent} {
        array unset $name
        array set $name {}
    }
    foreach inst $order {
        set arrival [fast_arrival $inst $domain]
        dict set arrivals $inst $arrival
        if {[string match SDFL* [[$inst getMaster] getName]]} {
            lappend falling $inst
            continue
        }
        set node [[[$inst findITerm CLK] getNet] getName]
        lappend direct($node) $inst
        set direct_sum($node) [expr {([info exists direct_sum($node)] ? $direct_sum($node) : 0.0) + $arrival}]
        set seen {}
        while {$node ne "" && $node ni $seen} {
            lappend seen $node
            set node_sum($node)   [expr {([info exists node_sum($node)] ? $node_sum($node) : 0.0) + $arrival}]
            set node_count($node) [expr {([info exists node_count($node)] ? $node_count($node) : 0) + 1}]
            if {![info exists parent($node)]} {
                set parent($node) [parent_net [$block findNet $node]]
                if {$parent($node) ne ""} {
                    lappend children($parent($node)) $node
                }
            }
            set node $parent($node)
        }
    }

    set means {}
    foreach node [array names direct] {
        dict set means $node [expr {$direct_sum($node) / [llength $direct($node)]}]
    }
    foreach inst $falling {
        set key [[[$inst findITerm CLK] getNet] getName]
        if {![dict exists $means $key]} {
            dict set means $key [dict get $arrivals $inst]
        }
    }

    set tops {}
    foreach node [array names node_count] {
        if {$parent($node) eq ""} {
            lappend tops [list $node [mean_of $node]]
        }
    }
    set group_order {}
    foreach top [lsort -real -decreasing -index 1 $tops] {
        lappend group_order {*}[tree_order [lindex $top 0]]
    }
    if {[llength $group_order] != [array size direct]} {
        error "chain $index: [llength $group_order] groups ordered of [array size direct]"
    }

    set new_order {}
    foreach inst $falling {
        lappend new_order $inst
    }
    foreach group $group_order {
        set left $direct($group)
        if {[llength $new_order] == 0} {
            set current [lindex $left 0]
        } else {
            set last [lindex $new_order end]
            set current [lindex $left 0]
            foreach inst $left {
                if {[distance $last $inst] < [distance $last $current]} {
                    set current $inst
                }
            }
        }
        while {1} {
            lappend new_order $current
            set left [lsearch -all -inline -not -exact $left $current]
            if {[llength $left] == 0} {
                break
            }
            set best [lindex $left 0]
            foreach inst $left {
                if {[distance $current $inst] < [distance $current $best]} {
                    set best $inst
                }
            }
            set current $best
        }
    }

    set new_order [tail_off_synchronizer $new_order $domain $index]
    if {[llength $new_order] != [llength $order] || [lsort $new_order] ne [lsort $order]} {
        error "chain $index lost or gained flops in ordering"
    }

    lassign [group_hops $order $means] changes_before late_before
    lassign [group_hops $new_order $means] changes_after late_after
    puts $scan_report [format "chain %2d  %-5s %5d flops  %4d clock nets  net changes %4d -> %4d  of them later %4d -> %4d  hops %8.1f -> %8.1f um" \
        $index $domain [llength $order] [array size direct] $changes_before $changes_after $late_before $late_after \
        [hop_length $order] [hop_length $new_order]]
    lappend ordered [list $index $domain $new_order]
}

# -----------------------------------------------------------------------------
# Stitching again
# -----------------------------------------------------------------------------

# Every SI and every tail gate input is taken off its net, then joined to
# the QN of the flop before it. Repeaters that then drive nothing are
# removed.
set touched {}
foreach chain $ordered {
    lassign $chain index domain order
    set tail_input [[$block findInst scan_tail_and_$index] findITerm A]
    foreach inst $order {
        set term [$inst findITerm SI]
        lappend touched [[$term getNet] getName]
        $term disconnect
    }
    lappend touched [[$tail_input getNet] getName]
    $tail_input disconnect

    [[lindex $order 0] findITerm SI] connect [$block findNet scan_head_$index]
    foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
        [$next findITerm SI] connect [[$previous findITerm QN] getNet]
    }
    $tail_input connect [[[lindex $order end] findITerm QN] getNet]
}

set removed 0
set queue $touched
while {[llength $queue] > 0} {
    set net   [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
        continue
    }
    set loads 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater $driver]} {
        continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
        lappend queue [$input getName]
    }
}
puts $scan_report [format "%-24s %6d" "repeaters removed" $removed]
close $scan_report

write_chain_record $::env(BUILD_DIR)/scan_chains_ordered.json $ordered
