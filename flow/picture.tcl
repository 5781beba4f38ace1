# Yecla-LRR layout picture

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_lef $::env(FLOW_VIEWS)/$sram.lef
}
read_def $::env(PICTURE_DEF)

# Take the width from PICTURE_WIDTH, 2400 pixels by default
set picture_width 2400
if {[info exists ::env(PICTURE_WIDTH)]} { set picture_width $::env(PICTURE_WIDTH) }

# Draw cells, macros, pins and blockages, without rows, tracks and supply straps.
proc draw {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Blockages/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -width $::picture_width $::env(PICTURE)
}
gui::show draw false
