# The core clock enters at the top-right corner. Its trunk runs left along the
# top strip on M6 and down the spine on M7, both at double width and spacing,
# with a tap beside each quadrant's clock pin and one for each register group
# of the spine. Each quadrant tap is delayed so that the quadrant's internal
# latency, taken from its timing model, plus the trunk to its pin equals the
# latency of the spine's own registers. hclk gets a plain tree from its pin.
# This step is not built yet; the lines below list the taps it will serve.

set block_db [ord::get_db_block]
set clock_pin [$block_db findBTerm clk]
lassign [[$clock_pin getBBox] xMin] clock_x
puts "clk pin at x [ord::dbu_to_microns $clock_x]"
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ne "l1d_quad"} {
        continue
    }
    set box [[$inst findITerm clk] getBBox]
    puts [format "tap %s at %.2f %.2f" [$inst getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
