# -----------------------------------------------------------------------------
# exception_report.tcl
# Endpoints under each timing exception of one mode
# -----------------------------------------------------------------------------

# Environment: STAGE_IN (final layout, without extension), MODE, TABLE,
# LIB_FILES, and EXCEPTION_SDC in place of the mode's own constraints. The
# table keeps the order in which the constraints set each exception, so that
# exception_report.py can find the reason written above it.

proc fail {message} {
    puts stderr "exception_report: $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Layout, slow corner and the mode's constraints
# -----------------------------------------------------------------------------

set mode $::env(MODE)
set sdc  [file normalize [file join [file dirname [info script]] .. constraints dpoa_$mode.sdc]]
if {[info exists ::env(EXCEPTION_SDC)]} {
    set sdc [file normalize $::env(EXCEPTION_SDC)]
}
foreach file [list $::env(STAGE_IN).odb $::env(STAGE_IN).spef $sdc] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

read_db $::env(STAGE_IN).odb
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# Every exception and every file sourced is recorded as the constraints run,
# with its arguments as evaluated. Commands that change paths in ways this
# report does not count are recorded too, so that they fail below.
set PATH_KINDS  {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups set_disable_timing}
set OTHER_KINDS {set_data_check set_path_margin group_path set_clock_sense set_sense set_max_time_borrow set_clock_gating_check}
set events {}
proc record {command operation} {
    lappend ::events $command
}
foreach command [concat source set_case_analysis $PATH_KINDS $OTHER_KINDS] {
    if {[info commands $command] ne ""} {
        trace add execution $command enter record
    }
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "cannot read $sdc: $message"
}
foreach command [concat source set_case_analysis $PATH_KINDS $OTHER_KINDS] {
    if {[info commands $command] ne ""} {
        trace remove execution $command enter record
    }
}
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_IN).spef

set written_before [file join [file dirname $::env(TABLE)] exceptions_$mode.before.sdc]
write_sdc $written_before

# -----------------------------------------------------------------------------
# Endpoints
# -----------------------------------------------------------------------------

# Paths are searched one per endpoint, with no limit on their number.
set ALL 100000000

proc endpoints {ends} {
    set names {}
    foreach end $ends {
        lappend names [get_full_name [get_property $end endpoint]]
    }
    return [lsort -unique $names]
}

proc search {sides path_options} {
    set names {}
    foreach side $sides {
        set ends [find_timing_paths -path_delay $side {*}$path_options \
                      -endpoint_path_count 1 -group_path_count $::ALL]
        set names [concat $names [endpoints $ends]]
    }
    return [lsort -unique $names]
}

proc object_names {objects} {
    set names {}
    foreach object $objects {
        if {![sta::is_object $object]} {
            lappend names $object
        } elseif {[sta::object_type $object] eq "Clock"} {
            lappend names [get_name $object]
        } else {
            lappend names [get_full_name $object]
        }
    }
    return $names
}

set timed [search {max min} {}]

# -----------------------------------------------------------------------------
# Exceptions
# -----------------------------------------------------------------------------

# Each exception is split into its path options, which find_timing_paths
# takes as they stand, its flags and its value. An option that this report
# does not know fails.
set PATH_OPTIONS {-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to}
set FLAGS        {-setup -hold -rise -fall -start -end -ignore_clock_latency -logically_exclusive -physically_exclusive -asynchronous}

set rows {}
set cases {}
foreach event $events {
    set command [lindex $event 0]
    if {$command eq "source"} {
        lappend rows [list source [file normalize [lindex $event end]]]
        continue
    }
    if {$command in $OTHER_KINDS} {
        fail "$command is an exception that this report cannot count: $event"
    }
    if {$command eq "set_case_analysis"} {
        lappend rows [list case [lindex $event 1] [join [object_names [lindex $event 2]] ,]]
        lappend cases $event
        continue
    }

    set path_options {}
    set flags  {}
    set groups {}
    set name   ""
    set values {}
    set words  [lrange $event 1 end]
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word in $PATH_OPTIONS} {
            lappend path_options $word [lindex $words [incr i]]
        } elseif {$word in $FLAGS} {
            lappend flags $word
        } elseif {$word eq "-group"} {
            lappend groups [lindex $words [incr i]]
        } elseif {$word in {-name -comment}} {
            set name [lindex $words [incr i]]
        } elseif {[string index $word 0] eq "-" && ![string is double $word]} {
            fail "$command has an option $word that this report cannot count: $event"
        } else {
            lappend values $word
        }
    }
    set sides {max min}
    if {"-setup" in $flags && "-hold" ni $flags} {
        set sides max
    } elseif {"-hold" in $flags && "-setup" ni $flags} {
        set sides min
    }

    switch $command {
        set_max_delay - set_min_delay {
            # Paths with the same start, through and end lists, one per
            # endpoint, on the side of the bound. All are matched, and those
            # whose check is the bound are covered.
            set side [expr {$command eq "set_max_delay" ? "max" : "min"}]
            set ends [find_timing_paths -path_delay $side {*}$path_options \
                          -endpoint_path_count 1 -group_path_count $ALL]
            set matched [endpoints $ends]
            set bound {}
            foreach end $ends {
                if {[$end is_path_delay]} {
                    lappend bound $end
                }
            }
            set covered [endpoints $bound]
            set sides $side
        }
        set_multicycle_path {
            # Paths with the same lists stay timed, on the side named, so
            # each found is a path that the multiplier moves.
            set sides [expr {"-hold" in $flags ? "min" : "max"}]
            set covered [search $sides $path_options]
            set matched $covered
        }
        set_false_path {
            # A false path leaves nothing to search, so it is taken back
            # for the search and set again. It covers the endpoints on the
            # sides it names, and matches those on either side. A hold-only
            # false path from an unclocked port covers none, because such a
            # path has no hold check to remove.
            unset_path_exceptions {*}[lsearch -all -inline $flags -setup] \
                {*}[lsearch -all -inline $flags -hold] {*}$path_options
            set matched [search {max min} $path_options]
            set covered [search $sides $path_options]
            eval $event
        }
        set_clock_groups {
            # Groups are taken back with every other group of their kind,
            # the paths between each two groups are searched, and all of
            # that kind are set again in their order.
            set kind [lsearch -inline -regexp $flags {exclusive|asynchronous}]
            if {$kind eq ""} {
                fail "$command names no kind of groups: $event"
            }
            unset_clock_groups $kind -all
            if {[llength $groups] == 1} {
                set rest {}
                foreach clock [all_clocks] {
                    if {$clock ni [lindex $groups 0]} {
                        lappend rest $clock
                    }
                }
                lappend groups $rest
            }
            set covered {}
            foreach launch $groups {
                foreach capture $groups {
                    if {$launch ne $capture} {
                        set covered [concat $covered [search {max min} [list -from $launch -to $capture]]]
                    }
                }
            }
            set covered [lsort -unique $covered]
            set matched $covered
            foreach other $events {
                if {[lindex $other 0] eq "set_clock_groups" && $kind in $other} {
                    eval $other
                }
            }
            set sides {max min}
        }
        set_disable_timing {
            # The arcs are set back, and the paths through the named pins,
            # or through the pin of each instance where its cut arcs end,
            # are searched on both sides. -from and -to name cell pins here.
            set objects [lindex $values end]
            set cell_to [lsearch -exact $path_options -to]
            set through {}
            foreach object $objects {
                switch [sta::object_type $object] {
                    Pin - Port - Net {
                        lappend through $object
                    }
                    Instance {
                        if {$cell_to >= 0} {
                            lappend through [get_pins "[get_full_name $object]/[lindex $path_options $cell_to+1]"]
                        } else {
                            lappend through {*}[get_pins -of_objects $object]
                        }
                    }
                    default {
                        fail "$command on [sta::object_type $object] cannot be counted: $event"
                    }
                }
            }
            unset_disable_timing {*}[lrange $event 1 end]
            set covered [search {max min} [list -through $through]]
            set matched $covered
            eval $event
        }
    }

    set from {}
    set to   {}
    foreach {option objects} $path_options {
        if {[string match *from $option]} {
            set from [concat $from [object_names $objects]]
        } elseif {[string match *to $option]} {
            set to [concat $to [object_names $objects]]
        }
    }
    foreach group $groups {
        lappend from [join [object_names $group] +]
    }
    lappend rows [list exception $command [join $sides /] [join $from ,] [join $to ,] [join $matched " "] [join $covered " "]]
}

# -----------------------------------------------------------------------------
# Case analysis
# -----------------------------------------------------------------------------

# Pins that each setting holds at a constant when it is the only one, less
# those that tie cells hold anyway. Every setting is then set again.
set all_pins [get_pins -hierarchical *]
foreach port [get_ports *] {
    lappend all_pins [sta::get_port_pin $port]
}
foreach event $cases {
    unset_case_analysis [lindex $event 2]
}
foreach pin $all_pins {
    set tied($pin) [expr {[sta::pin_sim_logic_value $pin] ne "X"}]
}
set holds {}
foreach event $cases {
    eval $event
    set held {}
    foreach pin $all_pins {
        if {!$tied($pin) && [sta::pin_sim_logic_value $pin] ne "X"} {
            lappend held [get_full_name $pin]
        }
    }
    lappend holds $held
    unset_case_analysis [lindex $event 2]
}
foreach event $cases {
    eval $event
}

# The constraints must stand exactly as read once every exception is set
# again, or the counts above would not be theirs.
set written_after [file join [file dirname $::env(TABLE)] exceptions_$mode.after.sdc]
write_sdc $written_after
foreach file [list $written_before $written_after] {
    set channel [open $file]
    set lines($file) [lsort [lsearch -all -inline -not [split [read $channel] \n] {# generated-by*}]]
    close $channel
}
if {$lines($written_before) ne $lines($written_after)} {
    fail "the constraints changed while exceptions were taken back, compare $written_before and $written_after"
}
file delete $written_before $written_after

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

set table [open $::env(TABLE).tmp w]
puts $table [join [list mode $mode $sdc] \t]
puts $table [join [list timed [join $timed " "]] \t]
set case 0
foreach row $rows {
    if {[lindex $row 0] eq "case"} {
        lappend row [join [lindex $holds $case] " "]
        incr case
    }
    puts $table [join $row \t]
}
close $table
file rename -force $::env(TABLE).tmp $::env(TABLE)
