# Yecla-LRR scan flip-flops

source [file dirname [info script]]/setup.tcl
load_design 3_pdn
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en has no net" }

# Replace each flip-flop by its scan twin under the same name, with the same connections.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
        if {[$master isSequential] && ![$master isBlock] && ![string match *dlclkp* [$master getName]]} {
            lappend plain [$inst getName]
        }
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}

# Open every clock gate in shift. Synthesis ties the test enable of the gates that it infers low, and may
# buffer scan_en on its way to the instantiated ones.
set opened 0
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {![regexp {u_cell$} [$inst getName]]} { incr opened }
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set tie [[lindex [$net getITerms] 0] getInst]
        if {[string match *conb* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }
}
global_connect

puts "scan swap: $swapped flip-flops replaced by scan flip-flops"
puts "scan swap: $opened inferred clock gates take scan_en as their test enable"
if {[llength $plain]} {
    puts "scan swap: [llength $plain] sequential cells have no scan twin, such as [lrange $plain 0 4]"
}

save_design 4_scan
