set input 3_place.odb
source flow/lib/open.tcl
set reports $out/reports
file mkdir $reports

# the platform's derating of every routing layer
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
file delete $reports/route_trial_congestion.rpt
utl::redirectStringBegin
global_route -allow_congestion -verbose -congestion_iterations 10 \
    -congestion_report_file $reports/route_trial_congestion.rpt
set route_log [utl::redirectStringEnd]
puts $route_log
if {![regexp {Final congestion report:\n(.*?)\n\n} $route_log -> layer_table]} {
    error "route trial: no congestion table in the global route"
}

# regions of the floorplan, from the placed quadrants
set block_db [ord::get_db_block]
set die [$block_db getDieArea]
set quad_boxes {}
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] eq "l1d_quad"} {
        lappend quad_boxes [$inst getBBox]
    }
}
set middle_x [expr {[$die xMax] / 2}]
set middle_y [expr {[$die yMax] / 2}]
set spine_left [tcl::mathfunc::max {*}[lmap box $quad_boxes {expr {[$box xMax] < $middle_x ? [$box xMax] : 0}}]]
set spine_right [tcl::mathfunc::min {*}[lmap box $quad_boxes {expr {[$box xMin] > $middle_x ? [$box xMin] : [$die xMax]}}]]
set bottom_strip [tcl::mathfunc::min {*}[lmap box $quad_boxes {$box yMin}]]
set top_strip [tcl::mathfunc::max {*}[lmap box $quad_boxes {$box yMax}]]
set channel_bottom [tcl::mathfunc::max {*}[lmap box $quad_boxes {expr {[$box yMax] < $middle_y ? [$box yMax] : 0}}]]
set channel_top [tcl::mathfunc::min {*}[lmap box $quad_boxes {expr {[$box yMin] > $middle_y ? [$box yMin] : [$die yMax]}}]]

# The spine is split in 40 um bands from the bottom strip upward.
proc region_of {x y} {
    global spine_left spine_right bottom_strip top_strip channel_bottom channel_top
    if {$y < $bottom_strip} {
        return "bottom strip"
    }
    if {$y > $top_strip} {
        return "top strip"
    }
    if {$x > $spine_left && $x < $spine_right} {
        set band [expr {int(($y - $bottom_strip) / [ord::microns_to_dbu 40])}]
        set low [expr {[ord::dbu_to_microns $bottom_strip] + 40 * $band}]
        return [format "spine %.0f-%.0f um" $low [expr {$low + 40}]]
    }
    if {$y > $channel_bottom && $y < $channel_top} {
        return channel
    }
    return "over quadrants"
}

# overflowing gcells of the report by region; the report sums the layers and
# is written only when some gcell overflows
set text ""
if {[file exists $reports/route_trial_congestion.rpt]} {
    set report [open $reports/route_trial_congestion.rpt]
    set text [read $report]
    close $report
}
set overflow [dict create]
set gcells [dict create]
set pattern {overflow:\s*(\d+)[^\n]*\n[^\n]*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\)}
foreach {match amount x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
    set region [region_of [ord::microns_to_dbu [expr {($x0 + $x1) / 2}]] [ord::microns_to_dbu [expr {($y0 + $y1) / 2}]]]
    dict incr overflow $region $amount
    dict incr gcells $region
}

set summary [open $reports/route_trial_regions.txt w]
puts $summary "overflow by layer\n$layer_table\n"
puts $summary [format "%-20s %8s %9s" region gcells overflow]
foreach region [lsort [dict keys $overflow]] {
    puts $summary [format "%-20s %8d %9d" $region [dict get $gcells $region] [dict get $overflow $region]]
}
close $summary
puts [exec cat $reports/route_trial_regions.txt]
