# Scan insertion by database edits: DFFHQN flops become SDFH flops after the
# floorplan, and chains are stitched by location after a first placement.
# SDFH has only a QN output, so every scan flop inverts the shifted bit.

proc is_flop_master {name} {
    return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $name]
}

proc scan_excluded {name} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan: no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [port_net $::scan_enable]
    array set twin $::scan_flop_map
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]
        if {![is_flop_master $cell] || [string match SDF* $cell]} {
            continue
        }
        set name [$inst getName]
        if {[scan_excluded $name]} {
            incr kept
            continue
        }
        if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} $cell -> base vt] || ![info exists twin($base)]} {
            error "scan: $name is a $cell, which has no scan twin"
        }
        set master [$db findMaster $twin($base)_ASAP7_75t_$vt]
        set scan_flop [odb::dbInst_create $block $master "${name}_scan_swap"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $enable_net
        odb::dbInst_destroy $inst
        $scan_flop rename $name
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops, $kept left out as synchronizer stages"
}

# The clock port behind a flop, through buffers, inverters and clock gates
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set input NULL
        foreach iterm [$driver getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin in {A CLK}} {
                set input $iterm
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "scan: no clock port found behind [$inst getName]"
}

# Order flops along a U: down the west half, back up the east half, in bands
proc serpentine {flops} {
    set band 5.4
    set sorted [lsort -real -index 1 $flops]
    set middle [expr {[llength $sorted] / 2}]
    set order {}
    foreach half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] \
            direction {down up} {
        set rows [dict create]
        foreach flop $half {
            dict lappend rows [expr {int(floor([lindex $flop 2] / $band))}] $flop
        }
        set keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} {
            set keys [lreverse $keys]
        }
        set eastward 1
        foreach key $keys {
            set row [lsort -real -index 1 [dict get $rows $key]]
            if {!$eastward} {
                set row [lreverse $row]
            }
            lappend order {*}$row
            set eastward [expr {!$eastward}]
        }
    }
    return $order
}

proc stitch_scan_chains {report_file} {
    set block [ord::get_db_block]

    # Scan flops by clock port, with their placed centres
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        dict lappend domains [clock_source $inst] [list $inst $x $y]
    }

    # Chains per domain, in proportion to its flops and at least one each
    set total 0
    dict for {clock flops} $domains {
        incr total [llength $flops]
    }
    set sizes {}
    dict for {clock flops} $domains {
        lappend sizes [list $clock [llength $flops]]
    }
    set names {}
    foreach entry [lsort -integer -decreasing -index 1 $sizes] {
        lappend names [lindex $entry 0]
    }
    set left $::scan_chains
    set shares [dict create]
    foreach clock [lrange $names 1 end] {
        set share [expr {max(1, int(round($::scan_chains * [llength [dict get $domains $clock]] / double($total))))}]
        dict set shares $clock $share
        incr left -$share
    }
    dict set shares [lindex $names 0] $left
    if {$left < 1} {
        error "scan: $::scan_chains chains cannot serve [llength $names] clock domains"
    }

    # Strips by x within each domain, one chain per strip
    set chain 0
    set handle [open $report_file w]
    foreach clock $names {
        set flops [lsort -real -index 1 [dict get $domains $clock]]
        set count [dict get $shares $clock]
        set size [llength $flops]
        for {set strip 0} {$strip < $count} {incr strip} {
            set first [expr {$strip * $size / $count}]
            set last [expr {($strip + 1) * $size / $count - 1}]
            set order [serpentine [lrange $flops $first $last]]
            set previous [port_net "$::scan_in_port\[[expr {$::scan_chain_base + $chain}]\]"]
            foreach flop $order {
                set inst [lindex $flop 0]
                [$inst findITerm SI] connect $previous
                set previous [output_net $inst QN]
            }
            set out_port [$block findBTerm "$::scan_out_port\[[expr {$::scan_chain_base + $chain}]\]"]
            set old_net [$out_port getNet]
            $out_port connect $previous
            remove_dead_net $old_net
            puts $handle "chain [expr {$::scan_chain_base + $chain}] clock $clock flops [llength $order]"
            foreach flop $order {
                puts $handle "  [[lindex $flop 0] getName]"
            }
            puts "scan: chain [expr {$::scan_chain_base + $chain}] on $clock with [llength $order] flops"
            incr chain
        }
    }
    close $handle
}

# A tie cell that drove only the scan output goes with its net
proc remove_dead_net {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        return
    }
    foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            set used 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $inst
            }
        }
    }
    odb::dbNet_destroy $net
}
