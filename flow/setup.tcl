# Yecla-LRR flow setup

set flow_dir $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set top yecla_lrr
source $::env(LAYOUT_HOOKS)

# physical views
read_lef $::env(FLOW_VIEWS)/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram $srams { read_lef $::env(FLOW_VIEWS)/$sram.lef }

# timing views, slow corner
set ::env(FLOW_CORNER) slow
read_liberty $cell_kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram $srams { read_liberty $::env(FLOW_VIEWS)/$sram.lib }

# Read the design from the netlist or from the database of an earlier stage.
proc load_design {source} {
    global flow_dir top platform
    if {$source eq "netlist"} {
        read_verilog $::env(FLOW_NETLIST)
        link_design $top
    } else {
        read_db $flow_dir/$source.odb
    }

    # constraints and wires
    read_sdc $::env(FLOW_SDC)
    source $platform/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
    if {$source ne "netlist"} { route_layers }
}

# Keep signals on met1 to met4; met5 carries the supplies and clock trunks.
proc route_layers {} {
    set_routing_layers -signal met1-met4 -clock met3-met5
}

# Name the scan twin of a flip-flop cell, or nothing for other cells.
proc scan_twin {cell} {
    if {![regexp {^sky130_fd_sc_hd__(e?)(df[a-z]+)_(\d)$} $cell -> enable kind size]} { return "" }
    set twin sky130_fd_sc_hd__[expr {$enable eq "e" ? "se" : "s"}]${kind}_$size
    if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
    return $twin
}

# Write the stage's database, and DEF where a later step reads it in another tool.
proc save_design {stage {formats {odb}}} {
    global flow_dir
    if {"odb" in $formats} { write_db $flow_dir/$stage.odb }
    if {"def" in $formats} { write_def $flow_dir/$stage.def }
    if {"v" in $formats} { write_verilog $flow_dir/$stage.v }
}

# Hold repair may put a delay cell between a port and its port buffer, on the port's own net, which then
# has no port buffer of its own (seen on cand_hits[17] after the tree). Swap each such cell with the port
# buffer behind it, so that the buffer meets the port again and the delay cell stands on the inside, on the
# same path. A chain of delay cells takes one swap for each.
proc port_buffers_outermost {} {
    set swaps 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getName] in {core_clk hclk} || [$bterm getSigType] in {POWER GROUND}} continue
        set port_net [$bterm getNet]
        if {$port_net eq "NULL"} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        for {set step 0} {$step < 8} {incr step} {
            set iterms [$port_net getITerms]
            if {[llength $iterms] != 1} break
            set cell [[lindex $iterms 0] getInst]
            if {[$cell isDoNotTouch]} break
            set cell_in [$cell findITerm A]
            set cell_out [$cell findITerm X]
            if {$cell_in eq "NULL" || $cell_out eq "NULL"} break
            # the net between the delay cell and the port buffer, with nothing else on it
            set inner [expr {$input ? [$cell_out getNet] : [$cell_in getNet]}]
            if {$inner eq "NULL"} break
            set others [lmap iterm [$inner getITerms] { if {[$iterm getInst] eq $cell} continue; set iterm }]
            if {[llength $others] != 1} break
            set buffer [[lindex $others 0] getInst]
            if {![$buffer isDoNotTouch] || ![regexp {__(clk)?buf(buf)?_\d+$} [[$buffer getMaster] getName]]} break
            set buffer_in [$buffer findITerm A]
            set buffer_out [$buffer findITerm X]
            set outer [expr {$input ? [$buffer_out getNet] : [$buffer_in getNet]}]
            $buffer setDoNotTouch 0
            foreach iterm [list $cell_in $cell_out $buffer_in $buffer_out] { $iterm disconnect }
            if {$input} {
                # port -> buffer -> inner -> delay cell -> outer
                $buffer_in connect $port_net
                $buffer_out connect $inner
                $cell_in connect $inner
                $cell_out connect $outer
            } else {
                # outer -> delay cell -> inner -> buffer -> port
                $cell_in connect $outer
                $cell_out connect $inner
                $buffer_in connect $inner
                $buffer_out connect $port_net
            }
            $buffer setDoNotTouch 1
            incr swaps
        }
    }
    puts "port buffers: $swaps delay cells moved inside their port buffers"
}

# Stop unless every port but the clocks and unread inputs meets exactly one buffer and nothing else.
proc check_port_buffers {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getName] in {core_clk hclk} || [$bterm getSigType] in {POWER GROUND}} continue
        # An antenna diode on the port net is no load.
        set iterms [lmap iterm [[$bterm getNet] getITerms] {
            if {[regexp {__diode_\d+$} [[[$iterm getInst] getMaster] getName]]} continue
            set iterm
        }]
        # An input that nothing reads, such as htrans[0], needs no buffer.
        if {![llength $iterms]} continue
        set master [[[lindex $iterms 0] getInst] getMaster]
        if {[llength $iterms] != 1 || ![regexp {__(clk)?buf(buf)?_\d+$} [$master getName]]} {
            error "port [$bterm getName] has no port buffer of its own"
        }
    }
}
