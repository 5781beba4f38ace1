# Yecla-LRR scan chains

source [file dirname [info script]]/setup.tcl
load_design 5_global
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8

# Follow a clock net back through buffers and clock gates to its port.
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match *dlclkp* $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)} $cell]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Tell whether a flip-flop is the first stage of a synchronizer: its data comes, through buffers at most,
# from a constant, a port or a flip-flop of the other clock.
proc first_stage {inst root} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return 1 }
        set source [$driver getInst]
        set cell [[$source getMaster] getName]
        if {[string match *conb* $cell]} { return 1 }
        set clock [$source findITerm CLK]
        if {$clock ne "NULL"} { return [expr {[clock_root [$clock getNet]] ne $root}] }
        if {![regexp {__(clk)?buf_} $cell]} { return 0 }
        set net [[$source findITerm A] getNet]
    }
    return 1
}

# collect the scan flip-flops by clock
set domains {hclk core_clk}
foreach domain $domains { set flops($domain) {} }
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni $domains} { error "scan flip-flop [$inst getName] is clocked from '$root'" }
    lassign [$inst getLocation] x y
    lappend flops($root) [list $inst $x $y [first_stage $inst $root]]
}

# Order flip-flops in a snake over horizontal bands, so that neighbours in a chain are neighbours on the die.
proc snake {items bands} {
    set die [[ord::get_db_block] getDieArea]
    set height [expr {[$die dy] / double($bands)}]
    set ordered {}
    for {set band 0} {$band < $bands} {incr band} {
        set row {}
        foreach item $items {
            if {min(int([lindex $item 2] / $height), $bands - 1) == $band} { lappend row $item }
        }
        set row [lsort -integer -index 1 $row]
        if {$band % 2} { set row [lreverse $row] }
        lappend ordered {*}$row
    }
    return $ordered
}
set sequence [concat [snake $flops(hclk) 4] [snake $flops(core_clk) 32]]

# cut into balanced chains
set total [llength $sequence]
set parts {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains}]
    lappend parts [lrange $sequence $start [expr {$end - 1}]]
    set start $end
}

# Swap a synchronizer's first stage with an earlier flip-flop of its clock where it would end a chain or feed a
# lockup latch, since its output would then reach a port or a latch input that no scan mux holds.
proc settle {chain} {
    set length [llength $chain]
    for {set i 0} {$i < $length} {incr i} {
        set item [lindex $chain $i]
        if {![lindex $item 3]} continue
        if {$i < $length - 1 && [clock_of $item] eq [clock_of [lindex $chain [expr {$i + 1}]]]} continue
        for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
            set other [lindex $chain $j]
            if {![lindex $other 3] && [clock_of $other] eq [clock_of $item]} break
        }
        if {$j < 0} { error "no flip-flop to swap with synchronizer stage [[lindex $item 0] getName]" }
        set chain [lreplace $chain $j $j $item]
        set chain [lreplace $chain $i $i $other]
    }
    return $chain
}
proc clock_of {item} { return [clock_root [[[lindex $item 0] findITerm CLK] getNet]] }

# Return the net on a flip-flop's Q, making one if the output is unused.
proc q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getName]"]
        $q connect $net
    }
    return $net
}

set lockups 0
set lengths {}
set chain 0
foreach part $parts {
    set part [settle $part]
    lappend lengths [llength $part]

    # scan input
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }

    set previous ""
    foreach item $part {
        set inst [lindex $item 0]
        if {$previous ne "" && [clock_of $previous] ne [clock_of $item]} {
            # A lockup latch, open while the launching clock is low, gives the next flip-flop half a
            # cycle of hold where the chain passes from hclk to core_clk.
            set source [lindex $previous 0]
            set latch [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__dlxtn_1] "scan_lockup_$chain"]
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_$chain"]
            [$latch findITerm Q] connect $net
            $latch setLocation {*}[$source getLocation]
            $latch setPlacementStatus PLACED
            incr lockups
        }
        [$inst findITerm SCD] connect $net
        set net [q_net $inst]
        set previous $item
    }

    # scan output, in place of the tie that held it low
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie [$port getNet]
    $port disconnect
    if {$tie ne "NULL" && ![llength [$tie getBTerms]] && [llength [$tie getITerms]] == 1} {
        set driver [lindex [$tie getITerms] 0]
        odb::dbNet_destroy $tie
        if {[llength [lmap term [[$driver getInst] getITerms] { if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} { set term } else continue }]] == 0} {
            odb::dbInst_destroy [$driver getInst]
        }
    }
    # Gate the chain's end with scan_en, so that scan_out holds 0 in functional use
    set last [lindex $part end 0]
    set gate [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__and2_1] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm X] connect $net
    $gate setLocation {*}[$last getLocation]
    $gate setPlacementStatus PLACED
    $port connect $net
    incr chain
}
global_connect

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set stages [llength [lsearch -all -index 3 $sequence 1]]
puts "scan stitch: $total flip-flops in $chains chains of $shortest to $longest, $lockups lockup latches"
puts "scan stitch: $stages synchronizer first stages kept off chain ends and lockup latches"
if {$shortest < 0.9 * $longest} { error "scan chains differ by more than 10%" }

# scan enable tree
# Free scan_en from the functional case analysis first, or repair leaves its net unbuffered.
unset_case_analysis [get_ports scan_en]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_design
detailed_placement
check_placement

save_design 6_place {odb def v}
