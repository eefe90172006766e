# Search-limit ECO, first stages: the patch logic copied into the routed
# release 1.0 top, its flip-flops on the scan chains and the clock, its cells
# placed with every other cell fixed, and the changed nets routed. The edits
# and the routing share one session, so that the router's incremental mode
# sees every changed net.

source $::env(FLOW_ROOT)/flow/prc_top_eco/setup.tcl
source $flow_root/flow/common/stage.tcl
source $flow_root/flow/common/platform.tcl
set ::clock_tree_built 1
read_db $start_layout/6_final.odb
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set db [ord::get_db]
run_hook ${design}_eco_patch
global_route -start_incremental

# Lookups of the start's objects, which must all exist
proc start_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the start database"
    }
    return $inst
}

proc pin_net {name pin} {
    set iterm [[start_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $name/$pin has no net"
    }
    return [$iterm getNet]
}

# An input port's net as the logic sees it: behind its port buffer, if it has
# one. An unread input gets a net of its own.
proc port_load_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
        return $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# Cells of a synthesized patch netlist: master, name and pin-to-net pairs
proc read_patch_netlist {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text {} text
    set cells {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {![regexp {^(\S+_ASAP7_75t_\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
            continue
        }
        set pins {}
        foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
            lappend pins $pin $net
        }
        lappend cells [list $master [string trimleft $name "\\"] $pins]
    }
    if {[llength $cells] == 0} {
        error "eco: no cells read from $path"
    }
    return $cells
}

# The database escapes the brackets of bus bits in instance names
proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Register instance names of the patched RTL's own synthesis, which the new
# flip-flops take, so that they pair with it by name
set reference_registers [dict create]
set handle [open [file dirname $netlist]/registers.tsv]
foreach line [split [read $handle] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] >= 3 && ![string match "#*" $line]} {
        dict set reference_registers [lindex $fields 0] [lindex $fields 2]
    }
}
close $handle

# Copy a patch netlist into the top. Its cells take the unit's prefix,
# flip-flops their own register names and gates a name of the change.
# Ports listed in connections join those nets; every other port gets a new net,
# which the result maps by port name.
set new_cells {}
set new_flops {}
proc add_patch {module prefix connections} {
    set cells [read_patch_netlist $::patch_dir/$module/$module.v]
    set nets [dict create]
    dict for {port net} $connections {
        dict set nets $port $net
    }
    set flops {}
    foreach cell $cells {
        lassign $cell master_name name pins
        set master [$::db findMaster $master_name]
        if {$master eq "NULL"} {
            error "eco: no cell $master_name"
        }
        if {[string match DFF* $master_name]} {
            regsub {\$.*$} $name {} register
            if {![dict exists $::reference_registers $prefix.$register]} {
                error "eco: register $prefix.$register is not in the patched RTL's synthesis"
            }
            set inst_name [database_name [dict get $::reference_registers $prefix.$register]]
        } else {
            set inst_name "$prefix.search_limit[string trimright $name _]"
        }
        if {[$::block findInst $inst_name] ne "NULL"} {
            error "eco: $inst_name exists already"
        }
        set inst [odb::dbInst_create $::block $master $inst_name]
        foreach {pin net_name} $pins {
            if {![dict exists $nets $net_name]} {
                set base [string map {[ _ ] _} [string trim $net_name _]]
                dict set nets $net_name [odb::dbNet_create $::block "$prefix.search_limit_$base"]
            }
            [$inst findITerm $pin] connect [dict get $nets $net_name]
        }
        lappend ::new_cells $inst
        if {[string match DFF* $master_name]} {
            lappend flops $inst
        }
    }
    lappend ::new_flops {*}$flops
    puts "eco: $module added [llength $cells] cells, [llength $flops] of them flip-flops, under $prefix"
    return $nets
}

# Loads of a net that lead to scan inputs alone: a scan input pin, or a buffer
# (a hold buffer of the chain) whose loads do so in turn
proc scan_only {iterm} {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        return 1
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return 0
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} {
        return 0
    }
    set loads 0
    foreach other [$out getITerms] {
        if {[$other isOutputSignal]} {
            continue
        }
        if {![scan_only $other]} {
            return 0
        }
        incr loads
    }
    foreach bterm [$out getBTerms] {
        if {![string match "${::scan_out_port}*" [$bterm getName]]} {
            return 0
        }
        incr loads
    }
    return [expr {$loads > 0}]
}

# A register input moves from its old logic to the patch output
set changed_nets [dict create]
proc replace_input {name pin net} {
    set iterm [[start_inst $name] findITerm $pin]
    dict set ::changed_nets [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
}

# Core reset, active high at the reset register's inverted output
set core_reset [pin_net {u_reset.top_rst_n$_DFF_P_} QN]

# AHB slave: decode of 0x020, write data bits 5:1 and the request fields' load
set slave_inputs [dict create \
    hclk [pin_net {u_ahb_slave.request_data$_DFFE_PP_} CLK] \
    hresetn [port_load_net hresetn] \
    hsel [port_load_net hsel] \
    htrans_nonidle [port_load_net {htrans[1]}] \
    hready [port_load_net hready] \
    state0_n [pin_net {u_ahb_slave.state\[0\]$_SDFFE_PP0P_} QN] \
    state1_n [pin_net {u_ahb_slave.state\[1\]$_SDFFE_PP0P_} QN] \
    request_n [pin_net {u_ahb_slave.request$_SDFFE_PP0P_} QN] \
    acknowledge_sync_n [pin_net {u_ahb_slave.u_acknowledge_sync.stage2$_DFF_P_} QN] \
    core_up_n [pin_net {u_ahb_slave.u_core_sync.stage2$_DFF_P_} QN] \
    state0_next [pin_net {u_ahb_slave.state\[0\]$_SDFFE_PP0P_} D] \
    state1_next [pin_net {u_ahb_slave.state\[1\]$_SDFFE_PP0P_} D] \
    error_next [pin_net {u_ahb_slave.error_out$_SDFFE_PP0P_} D]]
for {set bit 0} {$bit < 12} {incr bit} {
    dict set slave_inputs "haddr\[$bit\]" [port_load_net "haddr\[$bit\]"]
}
for {set bit 0} {$bit < 3} {incr bit} {
    dict set slave_inputs "hsize\[$bit\]" [port_load_net "hsize\[$bit\]"]
}
for {set bit 0} {$bit < 6} {incr bit} {
    dict set slave_inputs "hwdata\[$bit\]" [port_load_net "hwdata\[$bit\]"]
}
for {set bit 0} {$bit < 2} {incr bit} {
    dict set slave_inputs "low_count_n\[$bit\]" [pin_net "u_ahb_slave.low_count\\\[$bit\\\]\$_SDFFE_PP0P_" QN]
}
for {set bit 0} {$bit < 5} {incr bit} {
    dict set slave_inputs "data_index_n\[$bit\]" [pin_net "u_ahb_slave.data_index\\\[$bit\\\]\$_DFFE_PP_" QN]
    dict set slave_inputs "request_index_n\[$bit\]" [pin_net "u_ahb_slave.request_index\\\[$bit\\\]\$_DFFE_PP_" QN]
}
dict set slave_inputs data_write_n [pin_net {u_ahb_slave.data_write$_DFFE_PP_} QN]
dict set slave_inputs request_write_n [pin_net {u_ahb_slave.request_write$_DFFE_PP_} QN]
dict set slave_inputs request_data0_n [pin_net {u_ahb_slave.request_data$_DFFE_PP_} QN]
set slave [add_patch prc_eco_ahb_slave u_ahb_slave $slave_inputs]
replace_input {u_ahb_slave.state\[0\]$_SDFFE_PP0P_} D [dict get $slave state0_next_mapped]
replace_input {u_ahb_slave.state\[1\]$_SDFFE_PP0P_} D [dict get $slave state1_next_mapped]
replace_input {u_ahb_slave.error_out$_SDFFE_PP0P_} D [dict get $slave error_next_mapped]
for {set bit 0} {$bit < 5} {incr bit} {
    replace_input "u_ahb_slave.request_index\\\[$bit\\\]\$_DFFE_PP_" D [dict get $slave "request_index_next\[$bit\]"]
}
replace_input {u_ahb_slave.request_write$_DFFE_PP_} D [dict get $slave request_write_next]
replace_input {u_ahb_slave.request_data$_DFFE_PP_} D [dict get $slave request_data0_next]

# Core registers: write data bits 5:1, SEARCH_LIMIT and its read path
set register_inputs [dict create \
    clk [pin_net {u_registers.busy$_SDFF_PP0_} CLK] \
    reset $core_reset \
    request_sync_n [pin_net {u_registers.u_request_sync.stage2$_DFF_P_} QN] \
    armed_n [pin_net {u_registers.armed$_SDFF_PP0_} QN] \
    busy_n [pin_net {u_registers.busy$_SDFF_PP0_} QN] \
    acknowledge_n [pin_net {u_registers.acknowledge$_SDFFE_PP0P_} QN] \
    write_n [pin_net {u_registers.write$_DFFE_PP_} QN] \
    data_low_n [pin_net {u_registers.data$_DFFE_PP_} QN]]
for {set bit 0} {$bit < 5} {incr bit} {
    dict set register_inputs "index_n\[$bit\]" [pin_net "u_registers.index\\\[$bit\\\]\$_DFFE_PP_" QN]
}
for {set bit 1} {$bit < 6} {incr bit} {
    dict set register_inputs "request_data\[$bit\]" [dict get $slave "request_data\[$bit\]"]
}
for {set bit 0} {$bit < 6} {incr bit} {
    dict set register_inputs "read_data_next\[$bit\]" [pin_net "u_registers.read_data\\\[$bit\\\]\$_DFFE_PP_" D]
}
set registers [add_patch prc_eco_registers u_registers $register_inputs]
for {set bit 0} {$bit < 6} {incr bit} {
    replace_input "u_registers.read_data\\\[$bit\\\]\$_DFFE_PP_" D [dict get $registers "read_data_next_with_limit\[$bit\]"]
}

# Merge table: open count, limit flag, and the act stage's queue-ready term
set full_flop {u_merge_table.u_tcam_queue.full$_SDFF_PP0_}
set full_net [pin_net $full_flop QN]
set merge_inputs [dict create \
    clk [pin_net $full_flop CLK] \
    reset $core_reset \
    entry0_push [pin_net {u_merge_table.u_tcam_queue.g_entry\[0\].u_gate.u_icg} ENA] \
    entry1_push [pin_net {u_merge_table.u_tcam_queue.g_entry\[1\].u_gate.u_icg} ENA] \
    channel_load [pin_net {u_fill_return.u_channel_gate.u_icg} ENA] \
    update_valid_n [pin_net {u_update_ports.request_valid$_DFF_P_} QN] \
    full_n $full_net \
    full_next [pin_net $full_flop D]]
for {set bit 0} {$bit < 6} {incr bit} {
    dict set merge_inputs "search_limit\[$bit\]" [dict get $registers "search_limit\[$bit\]"]
}

# The full flag's functional loads, taken before the patch adds its own
set full_loads {}
foreach iterm [$full_net getITerms] {
    if {[$iterm isOutputSignal] || [scan_only $iterm]} {
        continue
    }
    lappend full_loads $iterm
}
set merge [add_patch prc_eco_merge_table u_merge_table $merge_inputs]
foreach iterm $full_loads {
    dict set changed_nets [$full_net getName] $full_net
    $iterm disconnect
    $iterm connect [dict get $merge queue_ready]
}
replace_input $full_flop D [dict get $merge full_next_limited]
puts "eco: [llength $full_loads] loads of the queue's full flag now read the limited queue ready"

# Inputs that the patch reads for the first time get port buffers, as every
# read input has
set before_buffers [dict create]
foreach inst [$block getInsts] {
    dict set before_buffers $inst 1
}
buffer_bare_inputs BUFx3_ASAP7_75t_SL
foreach inst [$block getInsts] {
    if {![dict exists $before_buffers $inst]} {
        lappend new_cells $inst
    }
}

# Scan flip-flops for the new registers, on the anchor's chain right after it,
# with the anchor's clock leaf and scan enable
array set scan_twin $scan_flop_map
proc chain_after {anchor_name flops} {
    set anchor [start_inst $anchor_name]
    set anchor_out [[$anchor findITerm QN] getNet]
    set clock [[$anchor findITerm CLK] getNet]
    set enable [[$anchor findITerm SE] getNet]

    # What the anchor's output shifts into: the next flop's SI, a hold buffer
    # in front of it, or a scan output
    set next_si {}
    foreach iterm [$anchor_out getITerms] {
        if {![$iterm isOutputSignal] && [scan_only $iterm]} {
            lappend next_si $iterm
        }
    }
    set next_ports [$anchor_out getBTerms]
    if {[llength $next_si] + [llength $next_ports] != 1} {
        error "eco: $anchor_name does not shift into exactly one flop, hold buffer or port"
    }

    set previous $anchor_out
    set names {}
    foreach flop $flops {
        set name [$flop getName]
        set cell [[$flop getMaster] getName]
        if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} $cell -> base vt] || ![info exists ::scan_twin($base)]} {
            error "eco: $name is a $cell, which has no scan twin"
        }
        set scan_flop [odb::dbInst_create $::block [$::db findMaster $::scan_twin($base)_ASAP7_75t_$vt] "${name}_scan_swap"]
        foreach iterm [$flop getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        [$scan_flop findITerm CLK] disconnect
        [$scan_flop findITerm CLK] connect $clock
        [$scan_flop findITerm SE] connect $enable
        [$scan_flop findITerm SI] connect $previous
        set index [lsearch -exact $::new_cells $flop]
        set ::new_cells [lreplace $::new_cells $index $index $scan_flop]
        set index [lsearch -exact $::new_flops $flop]
        set ::new_flops [lreplace $::new_flops $index $index $scan_flop]
        odb::dbInst_destroy $flop
        $scan_flop rename $name
        set previous [[$scan_flop findITerm QN] getNet]
        lappend names $name
    }
    dict set ::changed_nets [$anchor_out getName] $anchor_out
    foreach iterm $next_si {
        $iterm disconnect
        $iterm connect $previous
    }
    foreach bterm $next_ports {
        $bterm disconnect
        $bterm connect $previous
    }
    puts "eco: [llength $flops] scan flip-flops follow $anchor_name on its chain"
    return $names
}

# The new flops of each unit, by unit
proc unit_flops {prefix} {
    set flops {}
    foreach inst $::new_flops {
        if {[string match "$prefix.*" [$inst getName]]} {
            lappend flops $inst
        }
    }
    return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
}

set chain_anchors [dict create \
    u_ahb_slave {u_ahb_slave.request_data$_DFFE_PP_} \
    u_registers {u_registers.data$_DFFE_PP_} \
    u_merge_table $full_flop]
set inserted [dict create]
dict for {prefix anchor} $chain_anchors {
    dict set inserted $anchor [chain_after $anchor [unit_flops $prefix]]
}

# The chain report of the start, with the new flops after their anchors
set handle [open $start_layout/scan_chains.txt]
set chain_text [read $handle]
close $handle
set chain_lines {}
set chain_header ""
set chain_flops {}
proc flush_chain {} {
    if {$::chain_header eq ""} {
        return
    }
    regexp {^chain (\d+) clock (\S+) flops} $::chain_header -> number clock
    lappend ::chain_lines "chain $number clock $clock flops [llength $::chain_flops]"
    foreach flop $::chain_flops {
        lappend ::chain_lines "  $flop"
    }
}
foreach line [split [string trimright $chain_text] "\n"] {
    if {[string match "chain *" $line]} {
        flush_chain
        set chain_header $line
        set chain_flops {}
        continue
    }
    set flop [string trim $line]
    lappend chain_flops $flop
    if {[dict exists $inserted $flop]} {
        lappend chain_flops {*}[dict get $inserted $flop]
        dict unset inserted $flop
    }
}
flush_chain
if {[dict size $inserted] > 0} {
    error "eco: anchors [dict keys $inserted] are on no chain of the start's report"
}
set handle [open $build_dir/scan_chains.txt w]
puts $handle [join $chain_lines "\n"]
close $handle

# Placement: each new cell starts at the mean of the start cells that it
# reaches, then is legalized with every start cell fixed. Fill comes out first,
# so that the new cells find room.
remove_fillers
# A top-level cell, such as a port buffer, belongs to no unit and may sit
# next to any cell
proc unit_of {inst} {
    set parts [split [$inst getName] .]
    if {[llength $parts] < 2} {
        return ""
    }
    return [lindex $parts 0]
}

proc same_unit {inst other} {
    set unit [unit_of $inst]
    return [expr {$unit eq "" || [unit_of $other] eq $unit}]
}

proc start_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [lsearch -exact $::new_cells $other_inst] >= 0} {
                continue
            }
            if {[[$other_inst getMaster] isBlock] || ![same_unit $inst $other_inst]} {
                continue
            }
            lappend points [$other_inst getLocation]
        }
    }
    return $points
}
set unplaced $new_cells
set placed_points [dict create]
for {set round 0} {$round < 8 && [llength $unplaced] > 0} {incr round} {
    set left {}
    foreach inst $unplaced {
        set points [start_neighbours $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst && [dict exists $placed_points $other_inst]
                    && [same_unit $inst $other_inst]} {
                    lappend points [dict get $placed_points $other_inst]
                }
            }
        }
        if {[llength $points] == 0} {
            lappend left $inst
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        set point [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        dict set placed_points $inst $point
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
    }
    set unplaced $left
}
if {[llength $unplaced] > 0} {
    error "eco: [llength $unplaced] new cells reach no placed cell"
}

set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set handle [open $build_dir/eco_cells.txt w]
foreach inst $new_cells {
    puts $handle "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $handle
puts "eco: [llength $new_cells] cells added, [llength $new_flops] of them flip-flops"
connect_supplies
save_stage 7_1_patch

# Routing of every net that reaches a new cell or lost a pin. The router
# keeps the old wires of a net otherwise, so they go first.
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set handle [open $build_dir/eco_nets.txt w]
puts $handle [join [lsort -dictionary [dict keys $changed_nets]] "\n"]
close $handle
puts "eco: [dict size $changed_nets] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/7_2_congestion.rpt
detailed_route -output_drc $report_dir/7_2_route_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -verbose 1
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
save_stage 7_2_route
