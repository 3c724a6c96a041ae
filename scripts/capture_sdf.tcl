# -----------------------------------------------------------------------------
# capture_sdf.tcl
# Capture-mode SDF and clock sinks of the routed block
# -----------------------------------------------------------------------------

# Environment: STAGE_IN (final layout, without extension), CORNER, SDF,
# SINKS, and LIB_FILES or FAST_LIB_FILES. The script exits with 1 on
# anything that it cannot read or write.

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/scan_domains.tcl

proc fail {message} {
    puts stderr "capture_sdf: $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Layout, one corner and the capture constraints
# -----------------------------------------------------------------------------

foreach suffix {odb spef} {
    if {![file readable $::env(STAGE_IN).$suffix]} {
        fail "cannot read $::env(STAGE_IN).$suffix"
    }
}
set sdc [file join [file dirname [info script]] .. constraints dpoa_capture.sdc]

read_db $::env(STAGE_IN).odb
switch $::env(CORNER) {
    slow    {set libraries $::env(LIB_FILES)}
    fast    {set libraries $::env(FAST_LIB_FILES)}
    default {fail "unknown corner $::env(CORNER)"}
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
# Delays
# -----------------------------------------------------------------------------

# The simulation runs shift as well as capture, so the arcs that the capture
# case analysis switches off get their delays too.
write_sdf -digits 2 -compute_unused_arcs $::env(SDF)
if {![file exists $::env(SDF)] || [file size $::env(SDF)] == 0} {
    fail "no SDF written to $::env(SDF)"
}

# -----------------------------------------------------------------------------
# Clock sinks by domain
# -----------------------------------------------------------------------------

# One line per clock pin of a register, latch, clock gate or macro, with the
# domain whose root drives it. The simulation takes each domain's shortest
# pulse from the width checks of these pins.
set sinks [open $::env(SINKS) w]
set count 0
foreach inst [$block getInsts] {
    set pins {}
    if {[[$inst getMaster] isBlock]} {
        foreach pin $MACRO_CLOCK_PINS {
            lappend pins [$inst findITerm $pin]
        }
    } else {
        lappend pins [$inst findITerm CLK]
    }
    foreach term $pins {
        if {$term eq "NULL" || $term eq "" || [$term getNet] eq "NULL"} {
            continue
        }
        set domain [trace_domain [$term getNet]]
        if {$domain eq ""} {
            continue
        }
        puts $sinks "$domain [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName]"
        incr count
    }
}
close $sinks
if {$count == 0} {
    fail "no clock sinks found"
}
puts "capture_sdf: $::env(CORNER) corner, $count clock sinks"
