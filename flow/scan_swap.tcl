# -----------------------------------------------------------------------------
# scan_swap.tcl
# Swap of functional flops for their scan twins
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] scan_domains.tcl]

set db     [ord::get_db]
set report [open $::env(REPORT_DIR)/scan_swap.rpt w]
array set twin $SCAN_TWINS

set enable [[$block findBTerm $SCAN_ENABLE] getNet]
if {$enable eq "NULL"} {
    error "port $SCAN_ENABLE drives no net"
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

# Flops inside a clock root build the test clocks and stay out of the
# chains, as do flops that no root clocks.
array set swapped {}
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![info exists twin([$master getName])]} {
        continue
    }
    set name [$inst getName]
    if {[root_of $name] ne ""} {
        lappend kept "$name inside a clock root"
        continue
    }
    set plain 0
    foreach pattern $SCAN_PLAIN {
        if {[string match $pattern $name]} {
            set plain 1
        }
    }
    if {$plain} {
        lappend kept "$name loads its port in every mode"
        continue
    }
    set domain [flop_domain $inst]
    if {$domain eq ""} {
        lappend kept "$name clocked from no root"
        continue
    }

    # The twin has two more pins, so the instance is made anew under its
    # own name and takes over every connection.
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin([$master getName])] $name]
    foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    incr swapped($domain)
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set total 0
foreach domain [lsort [array names swapped]] {
    puts $report [format "%-8s %6d scan flops" $domain $swapped($domain)]
    incr total $swapped($domain)
}
puts $report [format "%-8s %6d scan flops" all $total]
puts $report [format "%-8s %6d flops left plain" plain [llength $kept]]
foreach line $kept {
    puts $report "  $line"
}
close $report

write_db $::env(STAGE_OUT).odb
