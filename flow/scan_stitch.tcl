# -----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location within each domain
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] scan_domains.tcl]

set report [open $::env(REPORT_DIR)/scan_stitch.rpt w]
set gate   [[ord::get_db] findMaster $SCAN_GATE]

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# AND gate just inside the core at the pin of its scan port
proc add_gate {name a_net b_net y_net port} {
    global block gate
    set inst [odb::dbInst_create $block $gate $name]
    [$inst findITerm A] connect $a_net
    [$inst findITerm B] connect $b_net
    [$inst findITerm Y] connect $y_net
    set pin  [[$block findBTerm $port] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Order of a strip: down its west half and back up its east half, in bins
# of a few rows that alternate in x, so both ends lie near the north pins.
proc strip_order {flops} {
    global dbu
    set bin [expr {round(5.0 * $dbu)}]
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {down up} {
        set keyed {}
        foreach flop $part {
            lassign $flop inst x y
            set row [expr {$y / $bin}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $inst $row $along]
        }
        set keyed [lsort -integer -index 2 $keyed]
        if {$direction eq "down"} {
            set keyed [lsort -integer -decreasing -index 1 $keyed]
        } else {
            set keyed [lsort -integer -index 1 $keyed]
        }
        foreach entry $keyed {
            lappend order [lindex $entry 0]
        }
    }
    return $order
}

# Flops that share a clock net stay together, in strip order, and the groups
# follow one another by their mean place in the strip. A hop between two
# gated branches sees their skew, which the tree does not bound tightly,
# and location order alone made most hops such a crossing and put about
# ten thousand hold buffers on the chains.
proc gate_order {order} {
    set position 0
    array set members {}
    array set sum {}
    foreach inst $order {
        set key [[[$inst findITerm CLK] getNet] getName]
        lappend members($key) $inst
        set sum($key) [expr {([info exists sum($key)] ? $sum($key) : 0) + $position}]
        incr position
    }
    set groups {}
    foreach key [array names members] {
        lappend groups [list $key [expr {double($sum($key)) / [llength $members($key)]}]]
    }
    set grouped {}
    foreach group [lsort -real -index 1 $groups] {
        lappend grouped {*}$members([lindex $group 0])
    }
    return $grouped
}

# -----------------------------------------------------------------------------
# Scan flops by domain
# -----------------------------------------------------------------------------

# Scan flops are found by their pins, since placement may have resized
# them and buffered their enable since the swap.
# The spare flops keep their tied inputs and stay off the chains.
set enable [port_net $SCAN_ENABLE]
array set members {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SE] eq "NULL" || [$inst findITerm SI] eq "NULL" || [string match "${SPARE_PREFIX}*" [$inst getName]]} {
        continue
    }
    set domain [flop_domain $inst]
    if {$domain eq ""} {
        error "scan flop [$inst getName] is clocked from no root"
    }
    lassign [centre $inst] x y
    lappend members($domain) [list $inst $x $y [string match SDFL* [[$inst getMaster] getName]]]
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

set chains {}
set index  0
foreach {domain count} $SCAN_CHAINS {
    if {![info exists members($domain)]} {
        error "domain $domain has no scan flops"
    }

    # Strips of equal length from west to east
    set flops  [lsort -integer -index 1 $members($domain)]
    set total  [llength $flops]
    set start  0
    for {set chain 0} {$chain < $count} {incr chain} {
        set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
        set strip  [lrange $flops $start [expr {$start + $length - 1}]]
        incr start $length

        # Falling-edge flops lead the chain, so that each stage is written
        # after it has been read.
        set falling {}
        set rising  {}
        foreach flop $strip {
            if {[lindex $flop 3]} {
                lappend falling $flop
            } else {
                lappend rising $flop
            }
        }
        set order [concat [lmap flop $falling {lindex $flop 0}] [gate_order [strip_order $rising]]]

        set order [tail_off_synchronizer $order $domain $index]

        lappend chains [list $index $domain $order]
        incr index
    }
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

# Heads and tails are gated by scan_en, so that in functional and capture
# modes the scan ports end at constants. Each stage takes the inverted
# output of the one before, since the scan flops have only QN.
foreach chain $chains {
    lassign $chain index domain order
    set scan_in  [port_net "$SCAN_IN\[$index\]"]
    set scan_out [port_net "$SCAN_OUT\[$index\]"]

    set driver [net_driver $scan_out]
    if {$driver ne "" && ![string match "*dbBTerm*" $driver]} {
        set tie [$driver getInst]
        if {![string match TIELO* [[$tie getMaster] getName]]} {
            error "$SCAN_OUT\[$index\] is driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
    }

    set head_net [odb::dbNet_create $block "scan_head_$index"]
    add_gate "scan_head_and_$index" $scan_in $enable $head_net "$SCAN_IN\[$index\]"
    [[lindex $order 0] findITerm SI] connect $head_net
    foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
        [$next findITerm SI] connect [output_net $previous QN]
    }
    add_gate "scan_tail_and_$index" [output_net [lindex $order end] QN] $enable $scan_out "$SCAN_OUT\[$index\]"
}
global_connect

# -----------------------------------------------------------------------------
# Chain description
# -----------------------------------------------------------------------------

write_chain_record $::env(BUILD_DIR)/scan_chains.json $chains
foreach chain $chains {
    lassign $chain index domain order
    set crossings 0
    foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
        if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} {
            incr crossings
        }
    }
    puts $report [format "chain %2d  %-5s %5d flops  %4d clock net changes  head %s  tail %s" $index $domain \
        [llength $order] $crossings [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog -remove_cells [list $TAP_CELL] $::env(STAGE_OUT).v
