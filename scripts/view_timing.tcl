# -----------------------------------------------------------------------------
# view_timing.tcl
# Port timing of the block or of its Liberty view
# -----------------------------------------------------------------------------

# ROLE block times the routed block at one corner and writes what the view
# session needs. ROLE view times the Liberty view of that corner in a wrapper
# of one instance. Both write one line for each West and East port and side.

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
set_thread_count $THREADS

set role   $::env(ROLE)
set corner $::env(CORNER)
set views  $::env(HANDOFF_DIR)
set folder $::env(CHECK_DIR)
set top    $::env(DESIGN_TOP)
set PORTS  {ing_* phy_*}

proc fail {message} {
    puts stderr "view_timing: $message"
    exit 1
}

proc need {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    return $path
}

# Worst setup and hold path of each port, in ps
proc write_port_timing {path} {
    global PORTS
    set channel [open $path w]
    foreach port [get_ports $PORTS] {
        set direction [get_property $port direction]
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach side {max min} {
            set ends [find_timing_paths $option $port -path_delay $side]
            if {[llength $ends] == 0} {
                puts $channel [format "%-16s %-3s none" [get_full_name $port] $side]
                continue
            }
            set end [lindex $ends 0]
            puts $channel [format "%-16s %-3s %10.2f %8.2f" [get_full_name $port] $side \
                [get_property $end slack] [expr {abs([$end check_crpr]) * 1e12}]]
        }
    }
    close $channel
}

# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

if {$role eq "block"} {
    read_db [need $::env(STAGE_IN).odb]
    switch $corner {
        slow    {set libraries $::env(LIB_FILES)}
        fast    {set libraries $::env(FAST_LIB_FILES)}
        default {fail "unknown corner $corner"}
    }
    foreach lib $libraries {
        read_liberty $lib
    }
    read_spef [need $::env(STAGE_IN).spef]

    # The constraints that the views were written from, so that both
    # sessions see ports without a driving cell
    set ::clock_tree_built 1
    read_sdc [need $views/sdc/dpoa_func.sdc]
    set_propagated_clock [all_clocks]

    write_port_timing $folder/block_$corner.txt

    # Wrapper with one instance of the view, ports in the same order
    set block [ord::get_db_block]
    array set width {}
    array set direction {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set bit -1
        regexp {^(\w+)\[(\d+)\]$} $name -> name bit
        set width($name) [expr {max($bit + 1, [info exists width($name)] ? $width($name) : 0)}]
        set direction($name) [string tolower [$bterm getIoType]]
    }
    set names [lsort [array names width]]
    set wrapper [open $folder/wrapper.v w]
    puts $wrapper "module ${top}_view ([join $names {, }]);"
    foreach name $names {
        set range [expr {$width($name) > 0 ? "\[[expr {$width($name) - 1}]:0\] " : ""}]
        puts $wrapper "  $direction($name) $range$name;"
    }
    puts $wrapper "  $top u_view ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper

    # Environment of the view session: the clocks, derates, loads and port
    # delays of the block, as the timer wrote them back. A delay against a
    # register's clock pin (the West budgets) is moved onto the clock port
    # by that pin's arrival, late for an input's setup and an output's hold.
    write_sdc $folder/block_$corner.sdc
    set input  [open $folder/block_$corner.sdc]
    set output [open $folder/view_$corner.sdc w]
    set delays 0
    foreach line [split [read $input] \n] {
        if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load) } $line]
            || [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
            puts $output $line
            continue
        }
        if {![regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*)$} $line -> command value rest]} {
            continue
        }
        if {[regexp {^(.*)-reference_pin \[get_pins \{(.+?)\}\] (.*)$} $rest -> options pin ports]} {
            if {[string match "*-clock_fall*" $options]} {
                fail "a delay against a falling clock edge: $line"
            }
            set side [expr {[string match "*-max*" $options] ? "max" : "min"}]
            if {![string match "*-$side*" $options]} {
                fail "a delay for both sides at once: $line"
            }
            if {$command eq "set_input_delay"} {
                set value [expr {$value + [get_property [get_pins $pin] arrival_${side}_rise]}]
            } else {
                set other [expr {$side eq "max" ? "min" : "max"}]
                set value [expr {$value - [get_property [get_pins $pin] arrival_${other}_rise]}]
            }
            set rest "$options$ports"
        }
        puts $output [format "%s %.4f %s" $command $value $rest]
        incr delays
    }
    close $input
    close $output
    if {$delays == 0} {
        fail "the block's constraints hold no port delays"
    }
    exit 0
}

# -----------------------------------------------------------------------------
# View
# -----------------------------------------------------------------------------

if {$role ne "view"} {
    fail "unknown role $role"
}

read_lef [need $TECH_LEF]
if {[catch {read_lef [need $views/$top.lef]} message]} {
    fail "the LEF view does not read: $message"
}
set library $views/${top}_$corner.lib
if {[catch {read_liberty [need $library]} message]} {
    fail "the timer does not read $library: $message"
}
if {[llength [get_lib_cells -quiet */$top]] != 1} {
    fail "$library holds no cell $top"
}
read_verilog [need $folder/wrapper.v]
link_design ${top}_view

set cell [get_cells u_view]
set pins [llength [get_pins -of_objects $cell]]
set ports [llength [get_ports *]]
if {$pins != $ports} {
    fail "the view has $pins of the block's $ports pins"
}

read_sdc [need $folder/view_$corner.sdc]
write_port_timing $folder/view_$corner.txt
