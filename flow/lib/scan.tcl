set input 2_floorplan.odb
source flow/lib/open.tcl

set block_db [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block_db findBTerm scan_en] getNet]

# Every flop but a synchronizer stage becomes the scan flop of the same drive.
# SDFH has the same D, CLK and QN as DFFHQN, so the functional nets and the
# placement group carry over.
set swapped 0
set kept {}
foreach inst [$block_db getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} $master -> drive flavor]} {
        continue
    }
    set name [$inst getName]
    set synchronizer 0
    foreach pattern $synchronizer_stages {
        if {[string match $pattern $name]} {
            set synchronizer 1
        }
    }
    if {$synchronizer} {
        lappend kept $name
        continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block_db [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

set report [open $out/reports/scan_swap.txt w]
puts $report "scan flops $swapped"
puts $report "synchronizer stages kept [llength $kept]"
foreach name $kept {
    puts $report "  $name"
}
close $report
puts "scan flops $swapped, synchronizer stages kept [llength $kept]"

write_db $out/2_scan.odb
