# Yecla-LRR metal-only fix

source [file dirname [info script]]/setup.tcl
source $::env(FIX_HOOKS)
source $::env(FIX_CELLS)
load_design 8_route
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports
set cells_before [llength [$block getInsts]]

# Return the inverters and buffers of the kit, by master name.
proc is_buffer {inst} {
    return [regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]
}

proc is_register {inst} {
    return [regexp {__s?df} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc input_iterms {inst} {
    return [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set iterm
    }]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc loads_of {net} {
    return [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
}

proc location {inst} {
    return [$inst getLocation]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc spare {cluster role} {
    global block
    set inst [$block findInst spare_${cluster}_$role]
    if {$inst eq "NULL"} { error "fix: no spare $role in cluster $cluster" }
    return $inst
}

proc cluster_place {cluster} {
    return [location [spare $cluster rflop]]
}

# Find the net behind a port's input buffer, and the net into an output port's buffer.
proc port_input_net {name} {
    global block
    set loads [loads_of [[$block findBTerm $name] getNet]]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} { error "fix: port $name has no single input buffer" }
    return [[output_iterm [[lindex $loads 0] getInst]] getNet]
}

proc port_output_net {name} {
    global block
    set driver [driver_of [[$block findBTerm $name] getNet]]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { error "fix: port $name has no output buffer" }
    return [[[$driver getInst] findITerm A] getNet]
}

# Walk back through buffers to the first net that another cell drives.
proc buffer_chain_start {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { error "fix: the path to [$net getName] has no driver" }
        if {![is_buffer [$driver getInst]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc register_named {pattern} {
    global block
    set found [lmap inst [$block getInsts] { if {![string match $pattern [$inst getName]]} continue; set inst }]
    if {[llength $found] != 1} { error "fix: [llength $found] registers match $pattern" }
    return [lindex $found 0]
}

# Tell whether a net carries a register output, through buffers and inverters alone.
proc from_register {net} {
    for {set step 0} {$step < 8} {incr step} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {[is_register $inst]} { return 1 }
        if {![regexp {__(clk)?(buf|inv)_\d+$} [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# Return the registers that a net reaches through logic within a number of levels.
proc registers_reached {net levels} {
    set reached {}
    set front [list $net]
    set seen [dict create]
    for {set level 0} {$level < $levels && [llength $front]} {incr level} {
        set next {}
        foreach n $front {
            foreach iterm [loads_of $n] {
                set inst [$iterm getInst]
                if {[is_register $inst]} { lappend reached [$inst getName]; continue }
                if {[dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                set out [output_iterm $inst]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
            }
        }
        set front $next
    }
    return [lsort -unique $reached]
}

# Find the input of the head register's next-state gate that decides a drop: it feeds every bit of the
# dropped count and is no copy of a register.
proc older_net {} {
    set head [register_named u_cand_in.head_valid*]
    set gate [[driver_of [[$head findITerm D] getNet]] getInst]
    set found {}
    foreach iterm [input_iterms $gate] {
        set net [$iterm getNet]
        if {[from_register $net]} continue
        set reached [registers_reached $net 20]
        set count_bits [llength [lsearch -all -glob $reached u_cand_in.dropped_count*]]
        if {$count_bits == 8} { lappend found $net }
    }
    if {[llength $found] != 1} { error "fix: [llength $found] inputs of the head register's gate feed the dropped count" }
    return [lindex $found 0]
}

# Collect the nets of a reset tree: the root and every net behind a buffer on it.
proc tree_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [loads_of [lindex $nets $index]] {
            set inst [$iterm getInst]
            if {![is_buffer $inst]} continue
            lappend nets [[output_iterm $inst] getNet]
        }
    }
    return $nets
}

# Pick the net of a tree whose nearest register pin lies nearest a place.
proc nearest_branch {nets place} {
    set best ""
    set best_distance 1e18
    foreach net $nets {
        foreach iterm [loads_of $net] {
            if {![is_register [$iterm getInst]]} continue
            set d [distance [location [$iterm getInst]] $place]
            if {$d < $best_distance} { set best $net; set best_distance $d }
        }
    }
    if {$best eq ""} { error "fix: no register pin on the tree" }
    return $best
}

# the core reset tree, from the test bypass of its synchronizer to the hit receiver's registers
set core_reset_root [buffer_chain_start [[[register_named u_hit_rx.running*] findITerm RESET_B] getNet]]
set core_reset_nets [tree_nets $core_reset_root]
set ahb_reset_nets [tree_nets [[$block findBTerm hresetn] getNet]]

# Free leaves of core_clk: no clock gate between the port and the leaf.
set free_leaves {}
foreach net [$block getNets] {
    if {![string match core_clk_leaf_* [$net getName]]} continue
    set gated 0
    set n $net
    while {1} {
        set driver [driver_of $n]
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match *dlclkp* $master]} { set gated 1; break }
        set n [[[$driver getInst] findITerm A] getNet]
    }
    if {!$gated && [$n getName] eq "core_clk"} { lappend free_leaves $net }
}
puts "fix: [llength $free_leaves] free core_clk leaves"

proc nearest_leaf {place} {
    global free_leaves
    set best ""
    set best_distance 1e18
    foreach net $free_leaves {
        foreach iterm [loads_of $net] {
            set d [distance [location [$iterm getInst]] $place]
            if {$d < $best_distance} { set best $net; set best_distance $d }
        }
    }
    return $best
}

# fixed nets, found once
set named [dict create]
foreach port {hit_valid hit_last cand_valid cand_last} { dict set named @$port [port_input_net $port] }
dict set named @hit_ready_internal [port_output_net hit_ready]
dict set named @cand_ready_port [port_output_net cand_ready]
dict set named @cand_open [buffer_chain_start [[$block findBTerm cand_ready] getNet]]
set hit_gates [loads_of [dict get $named @hit_valid]]
if {[llength $hit_gates] != 1} { error "fix: hit_valid reaches [llength $hit_gates] gates" }
dict set named @hit_accept [[output_iterm [[lindex $hit_gates 0] getInst]] getNet]
dict set named @older_n [older_net]
dict set named @head_valid [[[register_named u_cand_in.head_valid*] findITerm Q] getNet]
dict for {name net} $named { puts "fix: $name is [$net getName]" }

# Resolve a net of a row: new, fixed, or found near the cluster.
proc row_net {name cluster} {
    global block named core_reset_nets ahb_reset_nets
    if {[string match eco_* $name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
        return $net
    }
    switch $name {
        @high { return [$block findNet spare_${cluster}_tie3_high] }
        @core_reset { return [nearest_branch $core_reset_nets [cluster_place $cluster]] }
        @ahb_reset { return [nearest_branch $ahb_reset_nets [cluster_place $cluster]] }
        @clock { return [nearest_leaf [cluster_place $cluster]] }
    }
    if {![dict exists $named $name]} { error "fix: unknown net $name" }
    return [dict get $named $name]
}

# Move a pin to a net. dont_touch on a cell or net of the routed design stops any edit, so it is lifted for the
# move and given back after it.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set flags [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    if {$old ne "NULL"} { lappend flags $old [$old isDoNotTouch] }
    foreach {object flag} $flags { $object setDoNotTouch 0 }
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    foreach {object flag} $flags { $object setDoNotTouch $flag }
}

set touched [dict create]
proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

# cuts
foreach cut $fix_cuts {
    lassign $cut side name new_name
    set net [dict get $named $name]
    set new [row_net $new_name ""]
    touch $net
    touch $new
    if {$side eq "driver"} {
        set moving [list [driver_of $net]]
    } else {
        set moving [loads_of $net]
        if {[llength $moving] != 1} { error "fix: $name has [llength $moving] loads" }
    }
    foreach iterm $moving {
        puts "fix: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from [$net getName] to $new_name"
        reconnect $iterm $new
    }
}

# spares
set used {}
foreach row $fix_cells {
    set cluster [lindex $row 0]
    set role [lindex $row 1]
    set inst [spare $cluster $role]
    if {[$inst getName] in $used} { error "fix: [$inst getName] is used twice" }
    lappend used [$inst getName]
    set connections {}
    foreach {pin name} [lrange $row 2 end] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "fix: [$inst getName] has no pin $pin" }
        set net [row_net $name $cluster]
        if {$net eq "" || $net eq "NULL"} { error "fix: no net $name for [$inst getName]" }
        set old [$iterm getNet]
        if {$old ne "NULL"} { touch $old }
        reconnect $iterm $net
        touch $net
        lappend connections "$pin [$net getName]"
    }
    $inst setDoNotTouch 0
    puts "fix: [$inst getName] [join $connections {, }]"
}

# Every net that a spare drives has one driver, and every new net a driver and a load.
dict for {name net} $touched {
    $net setDoNotTouch 0
    set drivers [llength [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]]
    if {$drivers > 1} { error "fix: $name has $drivers drivers" }
    if {[string match eco_* $name] && ($drivers != 1 || ![llength [loads_of $net]])} { error "fix: $name is not driven and loaded" }
}

# the cells used, by type and by cluster
set by_type [dict create]
set by_cluster [dict create]
foreach name $used {
    regexp {^spare_(x\d+y\d+)_(\w+)$} $name -> cluster role
    dict incr by_type [[[$block findInst $name] getMaster] getName]
    dict lappend by_cluster $cluster $role
}
dict for {type count} $by_type { puts "fix: uses $count $type" }
dict for {cluster roles} $by_cluster { puts "fix: cluster $cluster gives [join $roles {, }]" }
puts "fix: [llength $used] spares used, [dict size $touched] nets touched"

# Take the touched nets' wires off, and write the patched design.
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
}
set channel [open $reports/fix_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
write_def $flow_dir/10_fix_patched.def

# Hold every other wire: in this session only, each routed net becomes a special net with the shapes of its
# wiring, which the routers take as fixed. The touched nets are the only ones left to route.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    $net setSpecial
    foreach iterm [$net getITerms] { $iterm setSpecial }
    incr held
}
puts "fix: $held nets held as fixed shapes"

# Route the touched nets, the clock leaves on the layers that the tree gave them.
set leaves [lmap name [dict keys $touched] { if {![string match core_clk_leaf_* $name]} continue; set name }]
net_layers $leaves met1-met3
global_route -verbose
route_unrouted_nets -top_routing_layer met4 -output_drc $reports/fix_drc.rpt -droute_time_limit 1200 -verbose 1
set channel [open $reports/fix_drc.rpt]
set violations [llength [regexp -all -inline -line {^violation type} [read $channel]]]
close $channel
puts "fix: $violations routing violations"
if {$violations} { error "fix: the router left $violations violations, see $reports/fix_drc.rpt" }
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} { error "fix: the cell count moved from $cells_before to $cells_after" }
# Write the touched nets' new wiring. The held nets go back to plain nets without wiring first, because
# their shapes, patches among them, are no valid special wiring for DEF; their wires come from the patched
# design again.
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    foreach iterm [$net getITerms] { $iterm clearSpecial }
}
write_def $flow_dir/10_fix_routed_nets.def
