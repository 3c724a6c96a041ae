# -----------------------------------------------------------------------------
# cts.tcl
# Clock trees, macro clocks and timing repair
# -----------------------------------------------------------------------------

set ::clock_tree_built 0
source [file join [file dirname [info script]] open_corners.tcl]

set report [open $::env(REPORT_DIR)/cts.rpt w]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

# Switch output of a clock root: the widest net driven by a cell that takes
# an input from inside the root instance. Synthesis flattens the last gate
# of the switch out of the instance, so it is found by its connections.
proc root_net {root} {
    global block
    set best  ""
    set loads 0
    foreach inst [$block getInsts] {
        if {![string match "$root.*" [$inst getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach input [[$output getNet] getITerms] {
                set gate [$input getInst]
                if {![$input isInputSignal] || [string match "$root.*" [$gate getName]]} {
                    continue
                }
                foreach candidate [$gate getITerms] {
                    set net [$candidate getNet]
                    if {[$candidate isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > $loads} {
                        set best  $net
                        set loads [llength [$net getITerms]]
                    }
                }
            }
        }
    }
    if {$best eq ""} {
        error "no switch output found for $root"
    }
    return $best
}

# Buffers and inverters of the tree: one input, one output
proc is_repeater {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" && [$inst findITerm A] ne "NULL" &&
                  [$inst findITerm Y] ne "NULL" && [$master getMTermCount] == 4}]
}

# Clock pins of registers and macros below a net, through repeaters and
# clock gates
proc clock_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst  [$load getInst]
            set gated [$inst findITerm GCLK]
            set next  ""
            if {$gated ne "NULL" && [[$load getMTerm] getName] eq "CLK"} {
                set next [$gated getNet]
            } elseif {[is_repeater $inst]} {
                set next [[$inst findITerm Y] getNet]
            } elseif {[$load isClocked] || [[$inst getMaster] isBlock]} {
                lappend sinks $load
            }
            if {$next ne "" && $next ne "NULL"} {
                lappend queue $next
            }
        }
    }
    return $sinks
}

# -----------------------------------------------------------------------------
# Controllers at their roots
# -----------------------------------------------------------------------------

# Global placement pulls the three controllers to the test pins on the north
# edge, which adds a long wire and two levels to every tree. Each controller
# and its switch output gate are moved to the centre of their own sinks.
set root_nets {}
foreach {domain root port} $CLOCK_ROOTS {
    set domain_clock($domain) $port
    set net [root_net $root]
    dict set root_nets $domain $net

    set sinks [clock_sinks $net]
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        set box [[$sink getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set centre_x [expr {round($sum_x / [llength $sinks])}]
    set centre_y [expr {round($sum_y / [llength $sinks])}]

    set moved {}
    foreach inst [$block getInsts] {
        if {[string match "$root.*" [$inst getName]]} {
            lappend moved $inst
        }
    }
    set gate [driver_of $net]
    lappend moved $gate
    foreach input [$gate getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
        }
        set driver [driver_of [$input getNet]]
        if {$driver ne "" && $driver ni $moved} {
            lappend moved $driver
        }
    }
    foreach inst $moved {
        $inst setLocation $centre_x $centre_y
        $inst setPlacementStatus PLACED
    }
    puts $report [format "%-6s root %-10s %6d sinks  %3d cells moved to %7.2f %7.2f" \
        $domain [$net getName] [llength $sinks] [llength $moved] [microns $centre_x] [microns $centre_y]]
}
detailed_placement

# -----------------------------------------------------------------------------
# West-port registers off the tree
# -----------------------------------------------------------------------------

# The registers that the West inputs reach in one stage get a branch of the
# core tree of their own, clocked ahead of the other registers so that the
# inputs meet hold at FF without delay cells. They are taken off the tree
# while it is built.
set west_registers {}
foreach cell [get_fanout -from $west_inputs -endpoints_only -only_cells] {
    if {[get_full_name $cell] eq ""} {
        continue
    }
    set inst  [sta::sta_to_db_inst $cell]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
        continue
    }
    if {[$clock getNet] ne [dict get $root_nets core]} {
        error "West-port register [$inst getName] is not on the core root"
    }
    lappend west_registers $inst
    $clock disconnect
}
puts $report [format "%-24s %6d" "West-port registers" [llength $west_registers]]

# -----------------------------------------------------------------------------
# Macro clock pins off the tree
# -----------------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off and hung on the
# register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin $MACRO_CLOCK_PINS {
        set term [$inst findITerm $pin]
        if {$term eq "NULL" || $term eq "" || [$term getNet] eq "NULL"} {
            continue
        }
        set domain ""
        dict for {name net} $root_nets {
            if {[$term getNet] eq $net} {
                set domain $name
            }
        }
        if {$domain eq ""} {
            error "[$inst getName]/$pin is not on a clock root"
        }
        lappend macro_clocks [list $inst $pin $domain]
        $term disconnect
    }
}

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

# The builder's own rules are left off (ODB-0445 in later repair) and the
# trunks get the rule below.
clock_tree_synthesis -buf_list $CLOCK_BUFFERS -root_buf $CLOCK_ROOT_BUFFER \
                     -max_skew $CLOCK_MAX_SKEW -max_slew $CLOCK_MAX_SLEW -apply_ndr none
report_cts -out_file $::env(REPORT_DIR)/cts_builder.rpt

set ::clock_tree_built 1
estimate_parasitics -placement

# Rising arrival of a clock at a pin, at the slow corner unless another is
# named, midway between early and late. The property arrival_max_rise takes
# the worst of every clock and edge, which the scan_clk leg of the switch
# puts half a period late.
proc arrival {term clock {scene slow}} {
    set pin  [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Mean arrival of a list of registers
proc mean_arrival {registers clock scene} {
    set sum 0.0
    foreach inst $registers {
        set sum [expr {$sum + [arrival [$inst findITerm CLK] $clock $scene]}]
    }
    return [expr {$sum / [llength $registers]}]
}

# Ungated nets of a tree, the root first
proc tree_nets {net} {
    set nets  {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && [is_repeater [$term getInst]]} {
                set next [[[$term getInst] findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            }
        }
    }
    return $nets
}

# -----------------------------------------------------------------------------
# West-port branch
# -----------------------------------------------------------------------------

# The branch leaves the core tree at its root, beside the switch output
# gate, and the tree builder buffers it out to the West registers. Pads on
# its trunk then bring its lead on the registers' mean at FF down to the
# offset.
set core_root  [dict get $root_nets core]
set west_root  [odb::dbInst_create $block [[ord::get_db] findMaster $CLOCK_ROOT_BUFFER] $WEST_ROOT]
set west_net   [odb::dbNet_create $block ${WEST_ROOT}_net]
$west_net setSigType CLOCK
[$west_root findITerm A] connect $core_root
[$west_root findITerm Y] connect $west_net
foreach inst $west_registers {
    [$inst findITerm CLK] connect $west_net
}
set gate_box [[driver_of $core_root] getBBox]
$west_root setLocation [$gate_box xMin] [$gate_box yMin]
$west_root setPlacementStatus PLACED
detailed_placement

clock_tree_synthesis -clk_nets [$west_net getName] -buf_list $CLOCK_BUFFERS -root_buf $CLOCK_ROOT_BUFFER \
                     -max_skew $CLOCK_MAX_SKEW -max_slew $CLOCK_MAX_SLEW -apply_ndr none
estimate_parasitics -placement

set core_registers {}
foreach sink [clock_sinks $core_root] {
    if {![[[$sink getInst] getMaster] isBlock]} {
        lappend core_registers [$sink getInst]
    }
}
set west_pads 0
while {1} {
    set west_lead [expr {[mean_arrival $core_registers core_clk fast] - [mean_arrival $west_registers core_clk fast]}]
    puts $report [format "%-24s %6.1f ps at FF with %d pads" "West lead" $west_lead $west_pads]
    if {$west_lead <= $WEST_OFFSET + $WEST_PAD_DELAY / 2 || $west_pads >= $PAD_LIMIT} {
        break
    }
    insert_buffer -load_pins [list [$west_root getName]/A] -buffer_cell $PAD_BUFFER \
                  -location [list [microns [$gate_box xMin]] [microns [$gate_box yMin]]] \
                  -buffer_name west_pad_$west_pads -net_name west_pad_net_$west_pads
    incr west_pads
    detailed_placement
    estimate_parasitics -placement
}
if {abs($west_lead - $WEST_OFFSET) > $WEST_PAD_DELAY} {
    error [format "West lead %.1f ps at FF after %d pads, %.1f ps wanted" $west_lead $west_pads $WEST_OFFSET]
}

# Nets of the branch, which no macro clock may take as its source
set west_nets [tree_nets $west_net]
set net [[$west_root findITerm A] getNet]
while {$net ne $core_root} {
    lappend west_nets $net
    set net [[[driver_of $net] findITerm A] getNet]
}

# Trunks: every clock net that reaches no register directly
dict with TRUNK_NDR {
    create_ndr -name CLOCK_TRUNK -width $width -spacing $spacing
}
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [$term isClocked]} {
            set leaf 1
            break
        }
    }
    if {!$leaf && [llength [$net getITerms]] > 1} {
        assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
        incr trunks
    }
}
puts $report [format "%-24s %6d" "trunk nets on the rule" $trunks]

# -----------------------------------------------------------------------------
# Macro clock pins on the register tree
# -----------------------------------------------------------------------------

# Each macro clock pin gets its own buffer at the pin. That buffer is driven
# by a tap buffer of its own, which stands beside the driver of the tree net
# whose arrival puts the pin within the planned lead on the flops' mean. A
# macro pin loads as much as twenty flops, so it is not hung on a leaf net,
# and its wire is driven by the tap, so that no tree buffer carries a macro
# load and the registers on that buffer keep their arrival.

# Mean arrival of the registers of each domain, macros left out
proc flop_means {{domains {}}} {
    global root_nets domain_clock
    set means {}
    dict for {domain root} $root_nets {
        if {[llength $domains] > 0 && $domain ni $domains} {
            continue
        }
        set sum   0.0
        set flops 0
        foreach sink [clock_sinks $root] {
            if {![[[$sink getInst] getMaster] isBlock]} {
                set sum [expr {$sum + [arrival $sink $domain_clock($domain)]}]
                incr flops
            }
        }
        dict set means $domain [expr {$sum / $flops}]
    }
    return $means
}

set macro_buffer [[ord::get_db] findMaster [lindex $CLOCK_BUFFERS 1]]
set tap_buffer   [[ord::get_db] findMaster [lindex $CLOCK_BUFFERS 0]]
set buffer_delay 50.0
lassign $MACRO_CLOCK_LEAD lead_least lead_most

# Tree nets for a macro pin, best first: the nearest of those whose lead is
# estimated within the plan, then the others by how far their lead misses
# it. The estimate leaves out the wire from the net's driver to the pin,
# which the caller can give as extra delay.
proc macro_sources {inst pin domain mean extra} {
    global root_nets domain_clock buffer_delay lead_least lead_most
    set pin_box [[$inst findITerm $pin] getBBox]
    set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set ranked {}
    foreach net [tree_nets [dict get $root_nets $domain]] {
        set driver [driver_of $net]
        if {$driver eq "" || [string match clkbuf_macro_* [$driver getName]] || $net in $::west_nets} {
            continue
        }
        set lead [expr {$mean - [arrival [$driver findITerm Y] $domain_clock($domain)] - $buffer_delay - $extra}]
        set box  [$driver getBBox]
        set distance [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
        if {$lead >= $lead_least && $lead <= $lead_most} {
            set cost $distance
        } else {
            set cost [expr {1e6 + min(abs($lead - $lead_least), abs($lead - $lead_most))}]
        }
        lappend ranked [list $net $lead $cost]
    }
    return [lsort -real -index 2 $ranked]
}

proc macro_lead {inst pin domain means} {
    global domain_clock
    return [expr {[dict get $means $domain] - [arrival [$inst findITerm $pin] $domain_clock($domain)]}]
}

proc lead_miss {lead} {
    global lead_least lead_most
    return [expr {$lead < $lead_least ? $lead_least - $lead : ($lead > $lead_most ? $lead - $lead_most : 0.0)}]
}

proc move_tap {tap net} {
    set input [$tap findITerm A]
    $input disconnect
    $input connect $net
    set box [[driver_of $net] getBBox]
    $tap setLocation [$box xMin] [$box yMin]
}

set means [flop_means]
set index 0
set macro_buffers {}
foreach entry $macro_clocks {
    lassign $entry inst pin domain
    lassign [lindex [macro_sources $inst $pin $domain [dict get $means $domain] 0.0] 0] best estimate

    set name   "clkbuf_macro_$index"
    set buffer [odb::dbInst_create $block $macro_buffer $name]
    set net    [odb::dbNet_create $block "${name}_net"]
    set tap    [odb::dbInst_create $block $tap_buffer "clkbuf_macro_tap_$index"]
    set wire   [odb::dbNet_create $block "clkbuf_macro_tap_${index}_net"]
    $net setSigType CLOCK
    $wire setSigType CLOCK
    [$tap findITerm Y] connect $wire
    [$buffer findITerm A] connect $wire
    [$buffer findITerm Y] connect $net
    [$inst findITerm $pin] connect $net
    move_tap $tap $best
    set pin_box [[$inst findITerm $pin] getBBox]
    $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    $tap setPlacementStatus PLACED
    lappend macro_buffers [list $tap $estimate]
    incr index
}
detailed_placement
estimate_parasitics -placement

# The wire from the tap to a macro can take a lead out of the planned range.
# There the best few sources are tried in turn, by the estimate corrected by
# the delay measured on the first choice and then by the plain one, each
# measured, until one gives a lead within the plan; else the closest is
# kept.
set MACRO_TRIES 6
set buffer_masters [lmap name [lrange $CLOCK_BUFFERS 0 1] {[ord::get_db] findMaster $name}]
set means [flop_means]
set moved 0
foreach entry $macro_clocks buffer_entry $macro_buffers {
    lassign $entry inst pin domain
    lassign $buffer_entry tap estimate
    set first [[$tap findITerm A] getNet]
    set lead  [macro_lead $inst $pin $domain $means]
    if {[lead_miss $lead] == 0.0} {
        continue
    }
    set kept      [list $first $tap_buffer]
    set kept_miss [lead_miss $lead]
    set tries     {}
    foreach extra [list [expr {$estimate - $lead}] 0.0] {
        foreach candidate [lrange [macro_sources $inst $pin $domain [dict get $means $domain] $extra] 0 [expr {$MACRO_TRIES - 1}]] {
            if {[lindex $candidate 0] ni $tries} {
                lappend tries [lindex $candidate 0]
            }
        }
    }

    # Each source with the larger tap too, which takes some delay out
    foreach net $tries {
        foreach master $buffer_masters {
            move_tap $tap $net
            $tap swapMaster $master
            estimate_parasitics -placement
            set miss [lead_miss [macro_lead $inst $pin $domain $means]]
            if {$miss < $kept_miss} {
                set kept      [list $net $master]
                set kept_miss $miss
            }
            if {$miss == 0.0} {
                break
            }
        }
        if {$kept_miss == 0.0} {
            break
        }
    }
    lassign $kept net master
    move_tap $tap $net
    $tap swapMaster $master
    estimate_parasitics -placement
    if {$net ne $first || $master ne $tap_buffer} {
        incr moved
    }
}
detailed_placement
estimate_parasitics -placement
set means [flop_means]
puts $report [format "%-24s %6d" "macro clocks moved" $moved]
foreach entry $macro_clocks buffer_entry $macro_buffers {
    lassign $entry inst pin domain
    set tap [lindex $buffer_entry 0]
    puts $report [format "%-44s %-5s %-5s lead %6.1f ps  tap %-9s on %s" [$inst getName] $pin $domain \
        [macro_lead $inst $pin $domain $means] [lindex [split [[$tap getMaster] getName] _] 0] [[driver_of [[$tap findITerm A] getNet]] getName]]
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# The scan heads and tails were stitched after the ports were buffered, so
# their AND gates meet the pins directly. Every signal port gets a buffer
# where its net reaches other logic, and the port nets are then kept as they
# are, so that no later repair takes a port buffer out again.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in [concat [array get domain_clock] $SCAN_CLOCK]} {
        continue
    }
    set bare 0
    foreach term [$net getITerms] {
        if {![is_repeater [$term getInst]]} {
            set bare 1
        }
    }
    if {$bare} {
        set box [$bterm getBBox]
        insert_buffer -net [$net getName] -buffer_cell $PORT_BUFFER \
                      -location [list [microns [$box xMin]] [microns [$box yMin]]] \
                      -buffer_name port_buffer_$port_buffers -net_name port_buffer_net_$port_buffers
        incr port_buffers
    }
    [$bterm getNet] setDoNotTouch 1
}
puts $report [format "%-24s %6d" "port buffers added" $port_buffers]

# -----------------------------------------------------------------------------
# Core insertion delay
# -----------------------------------------------------------------------------

# The router balances its side of the ingress to the core tree's mean
# arrival, so the tree is padded up to that insertion delay. The pads go on
# the functional leg between the core_clk pin and the controller, spread
# along its wire, so that scan_clk and the other trees keep their delay.
set functional_gate ""
foreach inst [$block getInsts] {
    if {[string match "$CORE_ROOT.*$FUNCTIONAL_GATE*" [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
        set functional_gate $inst
    }
}
if {$functional_gate eq ""} {
    error "no functional clock gate in $CORE_ROOT"
}
set gate_box [$functional_gate getBBox]
set pads 0
while {1} {
    set insertion [dict get [flop_means core] core]
    puts $report [format "%-24s %6.1f ps with %d pads" "core insertion" $insertion $pads]
    if {$insertion >= $CORE_INSERTION - $PAD_DELAY / 2 || $pads >= $PAD_LIMIT} {
        break
    }
    set net    [[$functional_gate findITerm CLK] getNet]
    set driver [[driver_of $net] getBBox]
    set x [expr {([$driver xMin] + [$gate_box xMin]) / 2.0 / $dbu}]
    set y [expr {([$driver yMin] + [$gate_box yMin]) / 2.0 / $dbu}]
    insert_buffer -net [$net getName] -buffer_cell $PAD_BUFFER -location [list $x $y] \
                  -buffer_name core_clk_pad_$pads -net_name core_clk_pad_net_$pads
    incr pads
    detailed_placement
    estimate_parasitics -placement
}
if {$insertion < $CORE_INSERTION - $PAD_DELAY / 2} {
    error [format "core insertion %.1f ps after %d pads" $insertion $pads]
}

# -----------------------------------------------------------------------------
# Scan order
# -----------------------------------------------------------------------------

# The chains were stitched by place before the trees stood. A hop whose
# capturing flop is clocked later than its launching one needs hold cells,
# so the chains are ordered again from the trees' arrivals.
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Port budgets now count from the tree's mean arrival
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN

# Hold at both corners
set cells_before [llength [$block getInsts]]
repair_hold $HOLD_MARGIN
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
puts $report [format "%-24s %6d" "hold cells added" $hold_cells]

detailed_placement
check_placement -verbose -report_file_name $::env(REPORT_DIR)/cts_check.rpt
global_connect

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_corners $report cts
close $report

foreach corner {slow fast} {
    set file $::env(REPORT_DIR)/cts_timing_$corner.rpt
    report_clock_latency -corner $corner                             > $file
    report_checks -path_delay max -group_path_count 5 -corner $corner >> $file
    report_checks -path_delay min -group_path_count 5 -corner $corner >> $file
}
report_design_area                                  > $::env(REPORT_DIR)/cts_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                   >> $::env(REPORT_DIR)/cts_area.rpt

write_db $::env(STAGE_OUT).odb
