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

# Stop unless every port but the clocks and unread inputs meets exactly one buffer and nothing else.
proc check_port_buffers {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getName] in {core_clk hclk} || [$bterm getSigType] in {POWER GROUND}} continue
        set iterms [[$bterm getNet] getITerms]
        # An input that nothing reads, such as htrans[0], needs no buffer.
        if {![llength $iterms]} continue
        set master [[[lindex $iterms 0] getInst] getMaster]
        if {[llength $iterms] != 1 || ![regexp {__(clk)?buf_\d+$} [$master getName]]} {
            error "port [$bterm getName] has no port buffer of its own"
        }
    }
}
