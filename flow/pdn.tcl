# Yecla-LRR power grid

source [file dirname [info script]]/setup.tcl
load_design 2_pins
set block [ord::get_db_block]

# supply connections
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The met4 straps stop at the macro halos; met5 runs over everything and is the block's supply pin.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
# The met5 straps are 4.0 um wide and centred on met5 tracks (y = 1.7 + 3.4k um from the die edge; the
# core starts at 10.88 um). The track midway between two straps then keeps 4.0 um to both, and a 3.2 um
# clock trunk on it 3.2 um, while the tracks beside a strap are too close to it for any met5 wire, so
# that no trunk can step onto them.
add_pdn_stripe -grid core -layer met5 -width 4.0 -pitch 27.2 -offset 14.62
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macro grid
# The met5 straps drop vias onto each macro's vccd1 and vssd1 stripes on met4.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# check the supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
    }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_design 3_pdn
