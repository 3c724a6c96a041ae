# -----------------------------------------------------------------------------
# parasitic_annotation.tcl
# Drivers left without extracted parasitics
# -----------------------------------------------------------------------------

# Every driver with a load must carry extracted parasitics, or its slacks
# would rest on an estimate. Only unused adder outputs go without. The
# calling script has read the SPEF and defines fail.
proc check_parasitic_annotation {} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial != 0} {
        fail "the parasitics leave drivers partly unannotated: [string range $annotation 0 200]"
    }
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+/\S+)\s*$} $line -> name]} {
            continue
        }
        set pins [get_pins -quiet $name]
        if {[llength $pins] != 1} {
            fail "cannot find the unannotated driver $name"
        }
        set net [[sta::sta_to_db_pin $pins] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            fail "$name drives [$net getName] without parasitics"
        }
    }
}
