# -----------------------------------------------------------------------------
# scan_enable_timing.tcl
# Both edges of scan_en at the pins it reaches
# -----------------------------------------------------------------------------

# Environment: STAGE_IN (final layout, without extension), CORNER, REPORT,
# and LIB_FILES or FAST_LIB_FILES. The script exits with 1 on a negative
# slack, on a pin count that differs from the netlist, on a pin that no class
# takes or that no path reaches, and on anything that it cannot read.

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/scan_domains.tcl
source [file join [file dirname [info script]] parasitic_annotation.tcl]

proc fail {message} {
    puts stderr "scan_enable_timing: $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Budgets
# -----------------------------------------------------------------------------

# Tester sequence and controller cycles. scan_en moves only in a scan_clk
# cycle that has no pulse, between input_earliest and input_latest (ps) after
# its start. fall_gap is the cycles from the last load edge to the start of
# the fall's cycle, capture_cycles from there to the pclk capture pulse, and
# rise_gap from that pulse to the start of the rise's cycle. shift_cycles
# counts from the rise's cycle to the shift edge that R1 times, and
# unload_cycles to the first unload edge. In functional cycles from the
# synchronizer input: window_cycles to the first capture pulse,
# handover_cycles until the switch may open its scan leg, and release_cycles
# to the last capture pulse.
set SEQUENCE {
    input_earliest       0.0
    input_latest      4500.0
    fall_gap               1
    capture_cycles         3
    rise_gap               1
    shift_cycles           1
    unload_cycles          2
    window_cycles          3
    handover_cycles        4
    release_cycles         6
}

# Values read in the session, in ps:
#   scan_period, period               scan_clk and the domain's own period
#   capture_mean, shift_mean          mean scan_clk latency at the registers
#   sync_fall_early, sync_fall_late   fall of scan_en at the synchronizer input
#   sync_clock_early, sync_clock_late latency at the synchronizer's clock pin
#   handover_tail                     functional_last clock pin to scan leg gate
#   scan_leg_early                    scan_clk latency at the scan leg gate
#
# Each check puts one constraint per class on the paths from one edge of
# scan_en, with the budget below. The timer adds the latency at each pin, its
# setup or hold time and the clock uncertainty. F3 also covers the chain
# heads and the scan latches, whose inputs the fall can spoil at the last
# load edge just as it can an SE pin.
#
# At scan_out the timer subtracts the output delay and the uncertainty but
# not the latency of the output delay's reference register. That register
# stands for the mean arrival, as scan_en's own reference does, so the tail
# budget carries no mean.
set CHECKS {
    F1 fall max capture {se/core te/core se/lnk te/lnk}
       {$window_cycles * $period + $sync_fall_early - $sync_clock_late}
    F2 fall max capture {se/pclk te/pclk}
       {$capture_cycles * $scan_period - $input_latest - $capture_mean}
    F3 fall min shift   {se/core te/core se/lnk te/lnk se/pclk te/pclk head latch/core latch/lnk}
       {-$fall_gap * $scan_period - $input_earliest - $shift_mean}
    R1 rise max shift   {se/core te/core se/lnk te/lnk se/pclk te/pclk head}
       {$shift_cycles * $scan_period - $input_latest - $shift_mean}
    R1 rise max shift   {tail}
       {$shift_cycles * $scan_period - $input_latest}
    R2 rise max shift   {sync/core sync/lnk}
       {$unload_cycles * $scan_period - $input_latest - $handover_cycles * $period - $handover_tail
        + $scan_leg_early - $shift_mean}
    R3 rise min capture {se/core te/core se/lnk te/lnk}
       {$input_latest - $input_earliest + $sync_fall_late + $release_cycles * $period
        - $sync_clock_early - ($capture_cycles + $rise_gap) * $scan_period}
    R4 rise min capture {se/pclk te/pclk}
       {-$rise_gap * $scan_period - $input_earliest - $capture_mean}
}

# Clock at the pins of each domain, by mode
set MODE_CLOCKS {
    capture {core core_clk lnk lnk_clk pclk scan_clk}
    shift   {core scan_clk lnk scan_clk pclk scan_clk}
}

# Domains whose clock switch scan_en selects. The pclk switch follows
# scan_mode alone.
set SWITCHED_DOMAINS {core lnk}

# Pins listed for each class that misses
set MISSES_LISTED 10

# -----------------------------------------------------------------------------
# Layout, one corner and both test modes
# -----------------------------------------------------------------------------

set corner $::env(CORNER)
switch $corner {
    slow    {set libraries $::env(LIB_FILES)}
    fast    {set libraries $::env(FAST_LIB_FILES)}
    default {fail "unknown corner $corner"}
}
set constraints_dir [file normalize [file join [file dirname [info script]] .. constraints]]
foreach file [list $::env(STAGE_IN).odb $::env(STAGE_IN).spef \
                   $constraints_dir/dpoa_capture.sdc $constraints_dir/dpoa_shift.sdc {*}$libraries] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

read_db $::env(STAGE_IN).odb
foreach lib $libraries {
    read_liberty $lib
}
set block [ord::get_db_block]

# Each mode's port budgets are taken while that mode is the only one timed,
# against the register nearest its own mean arrival, as in sign-off. The
# capture constraints are read in the first scene with the parasitics that
# it was given, the first scene of its own then replaces that one, and the
# shift constraints are read in it before capture gets its scene back.
read_spef $::env(STAGE_IN).spef
read_spef -name extracted $::env(STAGE_IN).spef
set ::clock_tree_built 1
if {[catch {read_sdc -mode capture $constraints_dir/dpoa_capture.sdc} message]} {
    fail "cannot read the capture constraints: $message"
}
set_propagated_clock [all_clocks]

set_mode shift
define_scene shift_$corner -mode shift -liberty $libraries -spef extracted
if {[catch {read_sdc -mode shift $constraints_dir/dpoa_shift.sdc} message]} {
    fail "cannot read the shift constraints: $message"
}
set_propagated_clock [all_clocks]
define_scene capture_$corner -mode capture -liberty $libraries -spef extracted

# Parasitics of the shift scene
set_scene shift_$corner
check_parasitic_annotation

set port [get_ports -quiet $SCAN_ENABLE]
if {[llength $port] != 1} {
    fail "no port $SCAN_ENABLE"
}

# -----------------------------------------------------------------------------
# Pins reached from scan_en
# -----------------------------------------------------------------------------

proc is_port_term {term} {
    return [string match "*dbBTerm*" $term]
}

# Buffers, inverters and delay cells: one signal input and one output
proc is_buffer {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]}]
}

# The spare flops keep their inputs tied and are no scan cells
proc is_scan_cell {inst} {
    if {[string match "$::SPARE_PREFIX*" [$inst getName]]} {
        return 0
    }
    foreach pin {SE SI D} {
        if {[$inst findITerm $pin] eq "NULL"} {
            return 0
        }
    }
    return 1
}

proc is_clock_gate {inst} {
    return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

proc is_register {inst} {
    return [expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"}]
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

# Register inputs and output ports behind a gate, through logic
proc cone_endpoints {first} {
    set found {}
    set queue [output_nets $first]
    array set seen {}
    for {set depth 0} {$depth < 8 && [llength $queue] > 0} {incr depth} {
        set next {}
        foreach net $queue {
            if {[info exists seen([$net getName])]} {
                continue
            }
            set seen([$net getName]) 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[is_register [$iterm getInst]]} {
                    lappend found $iterm
                } else {
                    lappend next {*}[output_nets [$iterm getInst]]
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend found $bterm
                }
            }
        }
        set queue $next
    }
    return $found
}

# Inputs where the buffer tree of scan_en ends
set ends {}
set queue [list [[$block findBTerm $SCAN_ENABLE] getNet]]
array set seen {}
while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[info exists seen([$net getName])]} {
        continue
    }
    set seen([$net getName]) 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_buffer [$iterm getInst]]} {
            lappend queue {*}[output_nets [$iterm getInst]]
        } else {
            lappend ends $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ends $bterm
        }
    }
}

# Class of a pin behind a chain-end or switch gate
proc endpoint_class {term} {
    global SCAN_OUT root_domain
    if {[is_port_term $term]} {
        return [expr {[string match "$SCAN_OUT\\\[*\\\]" [$term getName]] ? "tail" : ""}]
    }
    set inst [$term getInst]
    set pin  [[$term getMTerm] getName]
    set root [root_of [$inst getName]]
    if {$pin eq "SI" && [is_scan_cell $inst]} {
        return head
    } elseif {$root ne "" && $pin eq "D" && [string match "*functional_first*" [$inst getName]]} {
        return sync/$root_domain($root)
    } elseif {$root ne "" && $pin eq "D" && [string match "*u_scan_latch*" [$inst getName]]} {
        return latch/$root_domain($root)
    }
    return ""
}

# Names as the timer spells them, so that path ends find their class
proc term_name {term} {
    if {[is_port_term $term]} {
        return [$term getName]
    }
    return [get_full_name [sta::db_to_sta_pin $term]]
}

array set class_of {}
array set class_term {}
set unmatched {}
foreach term $ends {
    if {[is_port_term $term]} {
        lappend unmatched [$term getName]
        continue
    }
    set inst [$term getInst]
    set pin  [[$term getMTerm] getName]
    if {$pin eq "SE" && [is_scan_cell $inst]} {
        set domain [flop_domain $inst]
        set targets [list [list $term [expr {$domain eq "" ? "" : "se/$domain"}]]]
    } elseif {$pin eq "SE" && [is_clock_gate $inst] && [root_of [$inst getName]] eq ""} {
        set domain [trace_domain [[$inst findITerm CLK] getNet]]
        set targets [list [list $term [expr {$domain eq "" ? "" : "te/$domain"}]]]
    } else {
        set targets {}
        foreach endpoint [cone_endpoints $inst] {
            lappend targets [list $endpoint [endpoint_class $endpoint]]
        }
        if {[llength $targets] == 0} {
            lappend unmatched [term_name $term]
        }
    }
    foreach target $targets {
        lassign $target endpoint class
        set name [term_name $endpoint]
        if {$class eq ""} {
            lappend unmatched $name
            continue
        }
        set class_of($name)   $class
        set class_term($name) $endpoint
    }
}
if {[llength $unmatched] > 0} {
    fail "scan_en reaches [llength $unmatched] pins of no class, such as [lrange $unmatched 0 2]"
}

array set members {}
foreach name [lsort [array names class_of]] {
    lappend members($class_of($name)) $name
}
proc class_size {class} {
    global members
    return [expr {[info exists members($class)] ? [llength $members($class)] : 0}]
}

# -----------------------------------------------------------------------------
# Counts against the netlist
# -----------------------------------------------------------------------------

# The budgets count from rising edges, so a falling-edge scan cell (the
# kit's SDFL) would need its own class.
set scan_cells 0
set falling_cells 0
set clock_gates 0
set switch_gates {}
foreach inst [$block getInsts] {
    if {[is_scan_cell $inst]} {
        incr scan_cells
        if {[string match "SDFL*" [[$inst getMaster] getName]]} {
            incr falling_cells
        }
    } elseif {[is_clock_gate $inst]} {
        incr clock_gates
        if {[root_of [$inst getName]] ne ""} {
            lappend switch_gates $inst
        }
    }
}

# Each switch's own gate must have its test enable tied low
set_mode capture
foreach inst $switch_gates {
    set te [sta::db_to_sta_pin [$inst findITerm SE]]
    if {[sta::pin_sim_logic_value $te] ne "0"} {
        fail "the test enable of the switch gate [$inst getName] is not tied low"
    }
}

set domains {}
foreach {domain root clock_port} $CLOCK_ROOTS {
    lappend domains $domain
}
set se_pins 0
set te_pins 0
foreach domain $domains {
    incr se_pins [class_size se/$domain]
    incr te_pins [class_size te/$domain]
}
set chains 0
foreach {domain count} $SCAN_CHAINS {
    incr chains $count
}

set count_errors {}
if {$falling_cells != 0} {
    lappend count_errors "$falling_cells falling-edge scan cells, which no class times"
}
if {$se_pins != $scan_cells} {
    lappend count_errors "scan_en reaches SE of $se_pins cells, the netlist has $scan_cells scan cells"
}
if {$te_pins != $clock_gates - [llength $switch_gates]} {
    lappend count_errors "scan_en reaches TE of $te_pins clock gates, the netlist has $clock_gates less [llength $switch_gates] switch gates"
}
foreach class {head tail} {
    if {[class_size $class] != $chains} {
        lappend count_errors "[class_size $class] chain ${class}s, $chains chains"
    }
}
foreach domain $SWITCHED_DOMAINS {
    foreach class [list sync/$domain latch/$domain] {
        if {[class_size $class] != 1} {
            lappend count_errors "[class_size $class] pins in class $class, not one"
        }
    }
}

# -----------------------------------------------------------------------------
# Values read in the session
# -----------------------------------------------------------------------------

proc one_pin {pattern} {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] != 1} {
        fail "$pattern matches [llength $pins] pins, not one"
    }
    return $pins
}

proc clock_names {pin} {
    return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

# Arrival of one edge of scan_en at a pin, before any budget is set
proc port_arrival {edge side pin scene} {
    global port
    set ends [find_timing_paths -unconstrained -${edge}_from $port -to $pin -path_delay $side -scenes $scene]
    if {[llength $ends] != 1} {
        fail "no $side path from the $edge of scan_en to [get_full_name $pin]"
    }
    return [get_property [lindex $ends 0] arrival]
}

set values {}
dict set values scan_period [get_property [get_clocks scan_clk] period]

# Capture
set_mode capture
set_scene capture_$corner
unset_case_analysis $port
dict set values capture_mean [mean_clock_arrival scan_clk capture_$corner]

array set domain_values {}
array set latch_output {}
array set scan_leg_gate {}
foreach {domain root clock_port} $CLOCK_ROOTS {
    if {$domain ni $SWITCHED_DOMAINS} {
        continue
    }
    set clock [get_clocks -quiet $clock_port]
    if {[llength $clock] != 1} {
        fail "no clock $clock_port in capture"
    }
    set sync       [one_pin "$root*u_switch*functional_first*/D"]
    set sync_clock [one_pin "$root*u_switch*functional_first*/CLK"]
    set last_clock [one_pin "$root*u_switch*functional_last*/CLK"]
    set latch_data [one_pin "$root*u_switch*u_scan_latch/D"]
    set latch_output($domain) [one_pin "$root*u_switch*u_scan_latch/Q"]
    if {[clock_names $sync_clock] ne [list $clock_port]} {
        fail "the synchronizer of $domain is clocked by {[clock_names $sync_clock]}, not $clock_port"
    }

    set figures [list period [get_property $clock period]]
    lappend figures sync_fall_early  [port_arrival fall min $sync capture_$corner]
    lappend figures sync_fall_late   [port_arrival fall max $sync capture_$corner]
    lappend figures sync_clock_early [get_property $sync_clock arrival_min_rise]
    lappend figures sync_clock_late  [get_property $sync_clock arrival_max_rise]

    # The hand-over counts from the edge at the flops, so the launch latency
    # is left out.
    set_max_delay [dict get $values scan_period] -ignore_clock_latency -from $last_clock -to $latch_data
    set ends [find_timing_paths -from $last_clock -rise_to $latch_data -path_delay max -scenes capture_$corner]
    if {[llength $ends] != 1} {
        fail "no path from [get_full_name $last_clock] to [get_full_name $latch_data]"
    }
    lappend figures launch_to_latch [get_property [lindex $ends 0] arrival]
    set domain_values($domain) $figures
}

# Shift. The switches' latches are held in shift only because scan_en is, so
# they are freed with it.
set_mode shift
set_scene shift_$corner
unset_case_analysis $port
dict set values shift_mean [mean_clock_arrival scan_clk shift_$corner]
foreach domain $SWITCHED_DOMAINS {
    set latch_q $latch_output($domain)
    set latch_d [one_pin "[get_full_name [get_cells -of_objects $latch_q]]/D"]
    unset_case_analysis [list $latch_d $latch_q]

    # The scan leg gate takes the latch output beside scan_clk
    set gates {}
    foreach iterm [[[sta::sta_to_db_pin $latch_q] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        foreach other [[$iterm getInst] getITerms] {
            if {$other ne $iterm && [$other isInputSignal] &&
                [clock_names [sta::db_to_sta_pin $other]] eq "scan_clk"} {
                lappend gates [list [sta::db_to_sta_pin $iterm] [sta::db_to_sta_pin $other]]
            }
        }
    }
    if {[llength $gates] != 1} {
        fail "the scan latch of $domain meets scan_clk at [llength $gates] gates, not one"
    }
    lassign [lindex $gates 0] gate_data gate_clock
    set scan_leg_gate($domain) [get_full_name $gate_data]

    # The timer does not time through the transparent latch, so its D to Q
    # arc and the wire to the gate are added from the delay calculation,
    # without the 5 % derate.
    set through 0.0
    foreach {from to} [list $latch_d $latch_q $latch_q $gate_data] {
        set edges [get_timing_edges -from $from -to $to]
        if {[llength $edges] != 1} {
            fail "no timing arc from [get_full_name $from] to [get_full_name $to]"
        }
        set through [expr {$through + [get_property [lindex $edges 0] delay_max_rise]}]
    }
    set launch [dict get $domain_values($domain) launch_to_latch]
    lappend domain_values($domain) latch_to_gate  $through
    lappend domain_values($domain) handover_tail  [expr {$launch + $through}]
    lappend domain_values($domain) scan_leg_early [get_property $gate_clock arrival_min_rise]
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

proc budget {formula values} {
    dict with values {}
    return [expr $formula]
}

# Timer object of a class member, by its name
proc timer_pin {name} {
    global class_term
    set term $class_term($name)
    if {[is_port_term $term]} {
        return [get_ports [$term getName]]
    }
    return [sta::db_to_sta_pin $term]
}

proc class_pins {class} {
    global members
    return [lmap name $members($class) {timer_pin $name}]
}

set rows {}
array set constrained {}
foreach {check edge side mode classes formula} $CHECKS {
    foreach class $classes {
        if {[class_size $class] == 0} {
            fail "check $check names the class $class, which holds no pin"
        }
        set key "$mode $edge $side $class"
        if {[info exists constrained($key)]} {
            fail "checks $constrained($key) and $check both time the $edge of scan_en to $class in $mode"
        }
        set constrained($key) $check

        set context [dict merge $SEQUENCE $values]
        set domain [lindex [split $class /] 1]
        if {[info exists domain_values($domain)]} {
            set context [dict merge $context $domain_values($domain)]
        }
        if {[catch {budget $formula $context} limit]} {
            fail "no budget for $check on $class: $limit"
        }

        set_mode $mode
        set command [expr {$side eq "max" ? "set_max_delay" : "set_min_delay"}]
        $command $limit -${edge}_from $port -to [class_pins $class]
        lappend rows [list $check $edge $side $mode $class $limit]
    }
}

# -----------------------------------------------------------------------------
# Slack by class
# -----------------------------------------------------------------------------

# Clock that each class must be timed against, none for an endpoint without one
proc expected_clock {class mode} {
    global MODE_CLOCKS
    lassign [split $class /] kind domain
    if {$kind eq "sync"} {
        return [expr {$mode eq "shift" ? "" : [dict get $MODE_CLOCKS $mode $domain]}]
    }
    if {$domain eq ""} {
        return scan_clk
    }
    return [dict get $MODE_CLOCKS $mode $domain]
}

set results {}
set misses {}
set path_errors {}
foreach row $rows {
    lassign $row check edge side mode class limit
    set scene ${mode}_$corner
    set pins [class_pins $class]
    set_mode $mode
    set ends [find_timing_paths -${edge}_from $port -to $pins -path_delay $side -scenes $scene \
                  -endpoint_path_count 1 -group_path_count [expr {[llength $pins] + 1}]]

    array unset slack_of
    set wrong_clock {}
    set wanted [expected_clock $class $mode]
    foreach end $ends {
        set name [get_full_name [get_property $end endpoint]]
        set clock [get_property $end endpoint_clock]
        set clock [expr {$clock eq "" ? "" : [get_name $clock]}]
        if {$clock ne $wanted} {
            lappend wrong_clock "$name ($clock)"
        }
        set slack [get_property $end slack]
        if {![info exists slack_of($name)] || $slack < $slack_of($name)} {
            set slack_of($name) $slack
        }
    }
    if {[array size slack_of] != [llength $pins]} {
        lappend path_errors "$check $class: [array size slack_of] of [llength $pins] pins are timed from the $edge of scan_en"
    }
    if {[llength $wrong_clock] > 0} {
        lappend path_errors "$check $class: [llength $wrong_clock] pins are not timed against [expr {$wanted eq "" ? "no clock" : $wanted}], such as [lindex $wrong_clock 0]"
    }

    set ranked [lsort -real -index 1 [lmap name [array names slack_of] {list $name $slack_of($name)}]]
    lassign [lindex $ranked 0] worst_pin worst
    if {$worst_pin eq ""} {
        set worst {}
    }
    lappend results [list $check $edge $side $mode $class $limit [array size slack_of] $worst $worst_pin]
    if {$worst ne "" && $worst < 0} {
        set failing {}
        foreach pair $ranked {
            if {[lindex $pair 1] >= 0} {
                break
            }
            lappend failing $pair
        }
        lappend misses [list $row $failing]
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc figure {value} {
    return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

set report [open $::env(REPORT) w]
puts $report "scan_en timing on [file tail $::env(STAGE_IN).odb], corner $corner"
puts $report ""
puts $report "Pins reached from scan_en"
puts $report [format "  %-12s %6s" class pins]
foreach class [lsort [array names members]] {
    puts $report [format "  %-12s %6d" $class [class_size $class]]
}
puts $report [format "  %-44s %6d" "scan cells in the netlist" $scan_cells]
puts $report [format "  %-44s %6d" "of them falling-edge scan cells" $falling_cells]
puts $report [format "  %-44s %6d" "clock gates in the netlist" $clock_gates]
puts $report [format "  %-44s %6d" "of them switch gates with TE tied low" [llength $switch_gates]]
puts $report [format "  %-44s %6d" "scan chains" $chains]
puts $report ""
puts $report "Values read in the session (ps)"
foreach name [lsort [dict keys $values]] {
    puts $report [format "  %-20s %10.1f" $name [dict get $values $name]]
}
foreach domain $SWITCHED_DOMAINS {
    foreach {name value} $domain_values($domain) {
        puts $report [format "  %-20s %10.1f  %s" $name $value $domain]
    }
    puts $report [format "  %-20s %10s  %s" scan_leg_gate $scan_leg_gate($domain) $domain]
}
puts $report ""
puts $report "Checks (ps)"
puts $report [format "  %-5s %-4s %-3s %-8s %-11s %6s %10s %10s  %s" check edge sid mode class pins budget "worst slack" "worst pin"]
foreach result $results {
    lassign $result check edge side mode class limit count worst worst_pin
    puts $report [format "  %-5s %-4s %-3s %-8s %-11s %6d %10.1f %10s  %s" \
        $check $edge $side $mode $class $count $limit [figure $worst] $worst_pin]
}
puts $report ""

foreach miss $misses {
    lassign $miss row failing
    lassign $row check edge side mode class limit
    puts $report "MISS  $check $class: [llength $failing] pins below zero slack"
    foreach pair [lrange $failing 0 [expr {$MISSES_LISTED - 1}]] {
        puts $report [format "  %10.1f  %s" [lindex $pair 1] [lindex $pair 0]]
    }
    set_mode $mode
    set pin [timer_pin [lindex $failing 0 0]]
    with_output_to_variable path {
        report_checks -${edge}_from $port -to $pin -path_delay $side -scenes ${mode}_$corner \
            -format full_clock_expanded -digits 1
    }
    puts $report $path
}

set errors [concat $count_errors $path_errors]
foreach error $errors {
    puts $report "FAIL  $error"
}
if {[llength $misses] > 0} {
    puts $report "FAIL  [llength $misses] classes miss their budget"
}
if {[llength $errors] == 0 && [llength $misses] == 0} {
    puts $report "PASS  every pin that scan_en reaches meets each budget, and the counts match the netlist"
}
close $report
if {[llength $errors] > 0 || [llength $misses] > 0} {
    fail "[llength $errors] count or path errors and [llength $misses] classes below budget, see $::env(REPORT)"
}
