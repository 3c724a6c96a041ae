# -----------------------------------------------------------------------------
# scan_domains.tcl
# Clock domain and synchronizer tracing for scan
# -----------------------------------------------------------------------------

array set root_domain {}
array set port_domain {}
foreach {domain root port} $CLOCK_ROOTS {
    set root_domain($root) $domain
    set port_domain($port) $domain
}

# Driver of a net: an output pin of an instance, or a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return {}
}

# Inputs through which a clock passes a cell: the clock pin of a clock gate,
# every input of a buffer, inverter or other gate, none of a register
proc clock_inputs {inst} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && $clock ne ""} {
        if {[$inst findITerm GCLK] ne "NULL" && [$inst findITerm GCLK] ne ""} {
            return [list $clock]
        }
        return {}
    }
    if {[[$inst getMaster] isBlock]} {
        return {}
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Root instance of a name, if it lies inside one
proc root_of {name} {
    global root_domain
    foreach root [array names root_domain] {
        if {[string match "$root.*" $name]} {
            return $root
        }
    }
    return {}
}

# Domain of a clock net: the clock root met first on the way back through
# gates, else the functional clock port reached. The scan clock reaches
# every domain and decides none.
array set net_domain {}
proc trace_domain {start} {
    global net_domain root_domain port_domain
    set start_name [$start getName]
    if {[info exists net_domain($start_name)]} {
        return $net_domain($start_name)
    }
    set domains {}
    set queue [list $start]
    array set seen [list $start_name 1]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver [net_driver $net]
        if {$driver eq ""} {
            continue
        }
        if {[string match "*dbBTerm*" $driver]} {
            if {[info exists port_domain([$driver getName])]} {
                lappend domains $port_domain([$driver getName])
            }
            continue
        }
        set inst [$driver getInst]
        set root [root_of [$inst getName]]
        if {$root ne ""} {
            lappend domains $root_domain($root)
            continue
        }
        foreach input [clock_inputs $inst] {
            set next [$input getNet]
            if {$next ne "NULL" && ![info exists seen([$next getName])]} {
                set seen([$next getName]) 1
                lappend queue $next
            }
        }
    }
    set domains [lsort -unique $domains]
    set domain [expr {[llength $domains] == 1 ? [lindex $domains 0] : ""}]
    set net_domain($start_name) $domain
    return $domain
}

proc flop_domain {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || $clock eq "" || [$clock getNet] eq "NULL"} {
        return {}
    }
    return [trace_domain [$clock getNet]]
}

# A flop whose data comes, through buffers and inverters only, from a flop
# of another domain is the first stage of a synchronizer.
proc is_sync_first_stage {inst domain} {
    set data [$inst findITerm D]
    if {$data eq "NULL" || $data eq ""} {
        return 0
    }
    set net [$data getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL" && $net ne ""} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
            return 0
        }
        set source [$driver getInst]
        if {[$source findITerm CLK] ne "NULL" && [$source findITerm CLK] ne ""} {
            set source_domain [flop_domain $source]
            return [expr {$source_domain ne "" && $source_domain ne $domain}]
        }
        set inputs [clock_inputs $source]
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

# No chain ends on the first stage of a synchronizer: the last flop that is
# none moves to the tail.
proc tail_off_synchronizer {order domain index} {
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
        if {![is_sync_first_stage [lindex $order $last] $domain]} {
            break
        }
    }
    if {$last < [llength $order] - 1} {
        set tail  [lindex $order $last]
        set order [concat [lreplace $order $last $last] [list $tail]]
    }
    if {[is_sync_first_stage [lindex $order end] $domain]} {
        error "chain $index ends on a synchronizer whatever its order"
    }
    return $order
}

# -----------------------------------------------------------------------------
# Chain record
# -----------------------------------------------------------------------------

# Instance names as the netlist spells them, without the escapes
proc quoted {text} {
    set text [string map {"\\\[" "\[" "\\\]" "\]"} $text]
    return "\"[string map {"\\" "\\\\" "\"" "\\\""} $text]\""
}

# chains: a list of {index domain flops}, the flops in shift order
proc write_chain_record {path chains} {
    global SCAN_ENABLE SCAN_IN SCAN_OUT
    set file [open $path w]
    puts $file "\{"
    puts $file "  \"design\": [quoted $::env(DESIGN_TOP)],"
    puts $file "  \"scan_enable\": [quoted $SCAN_ENABLE],"
    puts $file "  \"head\": \"scan_in AND scan_enable drives SI of the first flop\","
    puts $file "  \"stage\": \"SI of each flop takes QN of the flop before it, so every stage inverts\","
    puts $file "  \"tail\": \"QN of the last flop AND scan_enable drives scan_out\","
    puts $file "  \"shift\": \"scan_mode and scan_enable high, every chain on scan_clk\","
    puts $file "  \"chains\": \["
    foreach chain $chains {
        lassign $chain index domain order
        puts $file "    \{"
        puts $file "      \"index\": $index,"
        puts $file "      \"domain\": [quoted $domain],"
        puts $file "      \"scan_in\": [quoted "$SCAN_IN\[$index\]"],"
        puts $file "      \"scan_out\": [quoted "$SCAN_OUT\[$index\]"],"
        puts $file "      \"length\": [llength $order],"
        puts $file "      \"scan_out_inverted\": [expr {[llength $order] % 2 ? "true" : "false"}],"
        puts $file "      \"flops\": \["
        puts $file [join [lmap inst $order {string cat "        " [quoted [$inst getName]]}] ",\n"]
        puts $file "      \]"
        puts $file "    \}[expr {$index < [llength $chains] - 1 ? "," : ""}]"
    }
    puts $file "  \]"
    puts $file "\}"
    close $file
}
