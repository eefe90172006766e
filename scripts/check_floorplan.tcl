# Floorplan and scan check of a placed DEF against the flow's settings and the
# level's limits. REFERENCE_DEF, the other revision's DEF, adds the pin comparison.

set level $::env(LEVEL)
set root [file normalize [file join [file dirname [info script]] ..]]
foreach name {FLOW_ROOT BUILD_DIR NETLIST SDC_FILE SLICE_LAYOUT} {
    if {![info exists ::env($name)]} {
        set ::env($name) [expr {$name eq "FLOW_ROOT" ? $root : ""}]
    }
}
source $root/flow/$level/setup.tcl
set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
foreach lef $block_lefs {
    read_lef $lef
}
read_def $::env(DEF_FILE)
source $root/flow/common/outline.tcl

set block [ord::get_db_block]
set failures 0

proc result {name passed detail} {
    if {$passed} {
        puts "ok    $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / 1000.0}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc near {a b} {
    return [expr {abs($a - $b) < 0.0015}]
}

# Edge of a pin: the die side that its shape touches
proc pin_edge {bterm} {
    lassign [box_um [$::block getDieArea]] left bottom right top
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            if {[near $y0 $bottom]} { return south }
            if {[near $y1 $top]} { return north }
            if {[near $x0 $left]} { return west }
            if {[near $x1 $right]} { return east }
        }
    }
    return none
}

proc pin_shape {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [[$box getTechLayer] getName] {*}[box_um $box]]
        }
    }
    return {}
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc layer_number {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

# Ports that a net reaches through port buffers and other repeaters
proc ports_behind {net} {
    set names {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        if {$current eq "NULL" || [dict exists $seen $current] || [dict size $seen] > 16} {
            continue
        }
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            lappend names [$bterm getName]
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach other [$inst getITerms] {
                    if {[$other getSigType] eq "SIGNAL"} {
                        lappend queue [$other getNet]
                    }
                }
            }
        }
    }
    return $names
}

# Outline
set want_die [expr {$level eq "prc_slice" ? $slice_die : $block_die}]
set die [box_um [$block getDieArea]]
set same 1
foreach a $die b $want_die {
    if {![near $a $b]} {
        set same 0
    }
}
result outline $same "die $die, revision $revision wants $want_die"

# Utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / $core_area}]
if {$level eq "prc_slice"} {
    set target $util_target($revision)
    result utilization [expr {$utilization >= $target - 0.01 && $utilization <= $target + 0.05}] \
        [format "%.1f %% of the core, target %.0f %% (-1 to +5 points)" [expr {100 * $utilization}] [expr {100 * $target}]]
} else {
    puts [format "info  utilization: %.1f %% of the core" [expr {100 * $utilization}]]
}

# Macros: orientation and order
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list $inst [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]]]
    }
}
if {$level eq "prc_slice"} {
    set ways [lsort -real -index 1 $macros]
    set orients [lmap way $ways {[lindex $way 0] getOrient}]
    set names [lmap way $ways {[lindex $way 0] getName}]
    result macro_count [expr {[llength $ways] == 4}] "[llength $ways] SRAMs"
    result macro_orientation [expr {$orients eq $macro_orients}] "west to east $orients, wanted $macro_orients"
    result macro_order [expr {$names eq [lsort -dictionary $names]}] "west to east $names"
    set rows [lsort -unique [lmap way $ways {lindex $way 2}]]
    result macro_row [expr {[llength $rows] == 1}] "bottom edges at $rows"
} else {
    foreach entry $macros {
        set inst [lindex $entry 0]
        foreach name [ports_behind [[$inst findITerm lkp_req_valid] getNet]] {
            if {[regexp {^lkp([0-7])_req_valid$} $name -> index]} {
                set slice($index) $inst
            }
        }
    }
    result slice_count [expr {[array size slice] == 8}] "[array size slice] slices on lookup ports"
    if {[array size slice] != 8} {
        puts "check_floorplan: the slices cannot be told apart, so the top's checks stop here"
        exit 1
    }
    set wrong {}
    for {set index 0} {$index < 8} {incr index} {
        set want [expr {$index < 4 ? $north_orient : $south_orient}]
        if {[$slice($index) getOrient] ne $want} {
            lappend wrong "$index:[$slice($index) getOrient]"
        }
    }
    result slice_orientation [expr {[llength $wrong] == 0}] \
        "north row $north_orient, south row $south_orient; wrong: $wrong"
    set widest 0.0
    set bad_order 0
    foreach row {{0 1 2 3} {4 5 6 7}} {
        foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
            set gap [expr {[um [[$slice($east) getBBox] xMin]] - [um [[$slice($west) getBBox] xMax]]}]
            set widest [expr {max($widest, $gap)}]
            if {$gap < 0} {
                set bad_order 1
            }
        }
    }
    result slice_channels [expr {$widest <= 10.0 && !$bad_order}] [format "widest channel %.3f um, limit 10 um" $widest]
}

# Keep-outs: no cell within a macro's halo
set halo [expr {$level eq "prc_slice" ? [list $macro_halo $macro_halo] : $slice_halo}]
set intruders 0
foreach entry $macros {
    lassign [box_um [[lindex $entry 0] getBBox]] x0 y0 x1 y1
    set x0 [expr {$x0 - [lindex $halo 0]}]
    set x1 [expr {$x1 + [lindex $halo 0]}]
    set y0 [expr {$y0 - [lindex $halo 1]}]
    set y1 [expr {$y1 + [lindex $halo 1]}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lassign [box_um [$inst getBBox]] a0 b0 a1 b1
        if {$a1 > $x0 + 0.001 && $a0 < $x1 - 0.001 && $b1 > $y0 + 0.001 && $b0 < $y1 - 0.001} {
            incr intruders
        }
    }
}
result keepouts [expr {$intruders == 0}] "$intruders cells inside a macro halo of $halo um"

# Pin sides and layers
set misplaced {}
set top_layer_limit ""
set supply_layer_limit ""
set limits [open $root/signoff/$level.limits.toml]
foreach line [split [read $limits] \n] {
    regexp {^top_layer\s*=\s*"(\S+)"} $line -> top_layer_limit
    regexp {^top_supply_layer\s*=\s*"(\S+)"} $line -> supply_layer_limit
}
close $limits
set high_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set edge [pin_edge $bterm]
    set layer [lindex [pin_shape $bterm] 0]
    if {$layer eq "" || [layer_number $layer] > [layer_number $top_layer_limit]} {
        lappend high_pins "$name:$layer"
    }
    if {$level eq "prc_slice"} {
        set want [expr {[matches_any $name $south_ports] ? "south" : ([matches_any $name $north_ports] ? "north" : "unlisted")}]
    } elseif {[regexp {^lkp([0-7])_} $name -> index]} {
        set want [expr {$index < 4 ? "north" : "south"}]
        lassign [lrange [pin_shape $bterm] 1 end] x0 y0 x1 y1
        lassign [box_um [$slice($index) getBBox]] s0 t0 s1 t1
        if {$x0 < $s0 || $x1 > $s1} {
            set edge "outside slice $index"
        }
    } else {
        set want west
        lassign [lrange [pin_shape $bterm] 1 end] x0 y0 x1 y1
        if {$y0 < $spine_bottom || $y1 > $spine_top} {
            set edge "west outside the spine band"
        }
    }
    if {$edge ne $want} {
        lappend misplaced "$name:$edge"
    }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] pins off their side[expr {[llength $misplaced] ? ", such as [lrange $misplaced 0 4]" : ""}]"
# Port buffers of the lookup ports sit in the strip between their slice and the die edge
if {$level eq "prc_top"} {
    set outside {}
    set buffers 0
    lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
    foreach bterm [$block getBTerms] {
        if {![regexp {^lkp([0-7])_} [$bterm getName] -> index]} {
            continue
        }
        lassign [box_um [$slice($index) getBBox]] s0 t0 s1 t1
        set low [expr {$index < 4 ? $t1 : $die_bottom}]
        set high [expr {$index < 4 ? $die_top : $t0}]
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            incr buffers
            lassign [box_um [$inst getBBox]] a0 b0 a1 b1
            if {$b0 < $low - 0.001 || $b1 > $high + 0.001} {
                lappend outside [$inst getName]
            }
        }
    }
    result port_strips [expr {$buffers > 0 && [llength $outside] == 0}] \
        "$buffers cells on lookup ports, [llength $outside] outside their strip [lrange $outside 0 3]"
}
result pin_layers [expr {[llength $high_pins] == 0}] "signal pins at or below $top_layer_limit; above: [lrange $high_pins 0 4]"

# Routing and supply layers of the flow's settings and of the grid
result signal_layers [expr {[lindex $signal_layers end] eq $top_layer_limit && [lindex $clock_layers end] eq $top_layer_limit}] \
    "flow routes signals on $signal_layers and clocks on $clock_layers, limit $top_layer_limit"
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_pins [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_pins [lsort -unique $supply_pins]
result supply_pins [expr {$supply_pins eq [list $supply_pin_layer] && $supply_pin_layer eq $supply_layer_limit}] \
    "supply pins on $supply_pins, limit $supply_layer_limit"
set grid_layers {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    dict set grid_layers [[$box getTechLayer] getName] 1
                }
            }
        }
    }
}
set grid_layers [lsort -dictionary [dict keys $grid_layers]]
set highest [lindex $grid_layers end]
result grid_layers [expr {$highest ne "" && [layer_number $highest] <= [layer_number $supply_layer_limit]}] \
    "grid on $grid_layers"

# Scan chains, traced from each scan input through buffers and inverters
proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Scan inputs (SI pins, block scan inputs) and output ports a net reaches
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        if {$current eq "NULL" || [dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out_port\\\[*" [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match "scan_in\\\[*" $pin]} {
                lappend found [list block $iterm]
            } elseif {[is_repeater $inst] || [is_chain_gate $inst]} {
                lappend queue [repeater_output $inst]
            }
        }
    }
    return $found
}

# The top holds the slice chains' ends at 0 outside shift with an AND gate,
# whose other input must come from the scan enable tree
proc is_chain_gate {inst} {
    if {![string match AND2x*_ASAP7_75t_* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [dict exists $::enable_nets [$iterm getNet]]} {
            dict set ::chain_gates [$inst getName] 1
            return 1
        }
    }
    return 0
}

# Nets of the scan enable tree: the port's net and every repeater's output
# below it
proc enable_tree_nets {port} {
    set nets {}
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $nets $net]} {
            continue
        }
        dict set nets $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
                lappend queue [repeater_output [$iterm getInst]]
            }
        }
    }
    return $nets
}

proc flop_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                        set next [$input getNet]
                    }
                }
            }
        }
        set net $next
    }
    return unknown
}

set ::chain_gates {}
set ::enable_nets [enable_tree_nets $scan_enable]
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        dict set scan_flops $inst 0
    } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
        lappend plain_flops [$inst getName]
    }
}
set unexcluded [lmap name $plain_flops {expr {[matches_any $name $scan_exclude] ? [continue] : $name}}]
result scan_flops [expr {[llength $unexcluded] == 0}] \
    "[dict size $scan_flops] scan flops, [llength $plain_flops] synchronizer stages left out, [llength $unexcluded] other plain flops"

set lengths {}
set chain_faults {}
for {set chain $scan_chain_base} {$chain < $scan_chain_base + $scan_chains} {incr chain} {
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set count 0
    set clocks {}
    set last ""
    set path {}
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_faults "chain $chain: [llength $loads] scan loads after [llength $path] steps"
            break
        }
        lassign [lindex $loads 0] kind item
        if {$kind eq "port"} {
            if {$item ne "$scan_out_port\[$chain\]"} {
                lappend chain_faults "chain $chain ends at $item"
            }
            break
        }
        if {$kind eq "block"} {
            set inst [$item getInst]
            regexp {\[(\d+)\]} [[$item getMTerm] getName] -> bit
            lappend path "[$inst getName]/$bit"
            set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
            continue
        }
        if {![dict exists $scan_flops $item] || [dict get $scan_flops $item]} {
            lappend chain_faults "chain $chain meets [$item getName] twice or off the scan flops"
            break
        }
        dict set scan_flops $item 1
        dict set clocks [flop_clock $item] 1
        incr count
        set last [$item getName]
        lappend path flop
        set net [[$item findITerm QN] getNet]
    }
    if {[dict size $clocks] > 1} {
        lappend chain_faults "chain $chain mixes clocks [dict keys $clocks]"
    }
    if {$last ne "" && [matches_any $last $scan_exclude]} {
        lappend chain_faults "chain $chain ends on synchronizer stage $last"
    }
    set blocks [lmap step $path {expr {$step eq "flop" ? [continue] : $step}}]
    lappend lengths "$chain:$count[expr {[llength $blocks] ? "+[llength $blocks] slices" : ""}]"
}
set stray [llength [lmap {inst used} $scan_flops {expr {$used ? [continue] : $inst}}]]
set expected "$scan_chains chains from $scan_chain_base"

# At the top, chain 4c+k runs through slice c, then slice c+4, and nothing else
if {$level eq "prc_top"} {
    set expected "$expected, and 16 through the slices"
    for {set chain 0} {$chain < 16} {incr chain} {
        set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
        set steps {}
        for {set hop 0} {$hop < 3} {incr hop} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                lappend chain_faults "chain $chain: [llength $loads] scan loads after $hop slices"
                break
            }
            lassign [lindex $loads 0] kind item
            if {$kind eq "port"} {
                if {$item ne "$scan_out_port\[$chain\]"} {
                    lappend chain_faults "chain $chain ends at $item"
                }
                break
            }
            if {$kind ne "block"} {
                lappend chain_faults "chain $chain meets a top flop"
                break
            }
            set inst [$item getInst]
            regexp {\[(\d+)\]} [[$item getMTerm] getName] -> bit
            lappend steps "[$inst getName]/$bit"
            set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
        }
        set column [expr {$chain / 4}]
        set want [list "[$slice($column) getName]/[expr {$chain % 4}]" "[$slice([expr {$column + 4}]) getName]/[expr {$chain % 4}]"]
        if {$steps ne $want} {
            lappend chain_faults "chain $chain runs through $steps, not $want"
        }
    }
}
result scan_chains [expr {[llength $chain_faults] == 0 && $stray == 0}] \
    "$expected; lengths $lengths; $stray scan flops off every chain; [lrange $chain_faults 0 3]"

# Scan enable: one port buffer, then a tree of repeaters to every SE pin (and
# every slice's scan enable at the top), with no other load
set port_net [[$block findBTerm $scan_enable] getNet]
set port_loads [llength [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
set enable_pins 0
set gate_pins 0
set widest 0
set depth 0
set queue [list [list $port_net 0]]
set tree_faults {}
while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net level_index
    set depth [expr {max($depth, $level_index)}]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SE"} {
            incr enable_pins
        } elseif {[[$inst getMaster] isBlock] && $pin eq $scan_enable} {
            incr enable_pins
        } elseif {[is_repeater $inst]} {
            lappend queue [list [repeater_output $inst] [expr {$level_index + 1}]]
        } elseif {[dict exists $::chain_gates [$inst getName]]} {
            incr gate_pins
        } else {
            lappend tree_faults "[$inst getName]/$pin"
        }
    }
    set widest [expr {max($widest, $loads)}]
}
set wanted_enables 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SE] ne "NULL" || ([[$inst getMaster] isBlock] && [$inst findITerm $scan_enable] ne "NULL")} {
        incr wanted_enables
    }
}
result scan_enable_tree [expr {$enable_pins == $wanted_enables && $gate_pins == [dict size $::chain_gates] && $port_loads == 1 && $depth >= 2 && [llength $tree_faults] == 0}] \
    "$enable_pins of $wanted_enables enable pins reached, $gate_pins of [dict size $::chain_gates] chain gates, port drives $port_loads cell, $depth repeater levels, widest fanout $widest, other loads: [lrange $tree_faults 0 3]"

# Pin comparison with the other revision. At the top, north, east and west pins
# stay put and south pins keep their x positions (so their order too). A slice
# of the other revision has another height, so its pins keep their x alone.
if {[info exists ::env(REFERENCE_DEF)] && $::env(REFERENCE_DEF) ne ""} {
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            dict set pins [$bterm getName] [list [pin_edge $bterm] {*}[pin_shape $bterm]]
        }
    }
    set handle [open $::env(REFERENCE_DEF)]
    set text [read $handle]
    close $handle
    set start [string first "\nPINS " $text]
    set section [string range $text $start [string first "\nEND PINS" $text $start]]
    set moved {}
    set compared 0
    foreach entry [lrange [split $section ";"] 0 end-1] {
        if {![regexp {^\s*(?:PINS \d+\s*)?-\s+(\S+)} $entry -> name]} {
            continue
        }
        if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer a0 b0 a1 b1] ||
            ![regexp {(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orient]} {
            continue
        }
        set name [string map {\\ ""} $name]
        if {[string match {*VDD*} $entry] && [string match {*USE POWER*} $entry] ||
            [string match {*USE GROUND*} $entry]} {
            continue
        }
        if {$orient ne "N"} {
            lappend moved "$name:orientation $orient"
            continue
        }
        if {![dict exists $pins $name]} {
            lappend moved "$name:missing"
            continue
        }
        set want_x [expr {$x + ($a0 + $a1) / 2.0}]
        set want_y [expr {$y + ($b0 + $b1) / 2.0}]
        lassign [dict get $pins $name] edge here_layer x0 y0 x1 y1
        set centre_x [expr {($x0 + $x1) * 500.0}]
        set centre_y [expr {($y0 + $y1) * 500.0}]
        incr compared
        if {$edge eq "south" || $level eq "prc_slice"} {
            if {abs($centre_x - $want_x) > 0.5 || $here_layer ne $layer} {
                lappend moved "$name:x"
            }
        } elseif {abs($centre_x - $want_x) > 0.5 || abs($centre_y - $want_y) > 0.5 || $here_layer ne $layer} {
            lappend moved "$name:$edge"
        }
    }
    result pins_against_reference [expr {[llength $moved] == 0 && $compared == [dict size $pins]}] \
        "$compared of [dict size $pins] pins compared with [file tail $::env(REFERENCE_DEF)]; moved: [lrange $moved 0 4]"
}

if {$failures > 0} {
    puts "check_floorplan: $failures failures in $::env(DEF_FILE)"
    exit 1
}
puts "check_floorplan: all checks pass for $::env(DEF_FILE)"
