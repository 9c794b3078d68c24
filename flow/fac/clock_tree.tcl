# CLOCK PINS OF THE SLICES
# The slices are taken off the clock net before the tree is built, so that the tree builder
# sees the top's registers and clock gates alone.
set clock_net [[$block findBTerm clk] getNet]
set slice_pins {}
foreach name [slice_clock_pins] {
    set pin [[$block findInst [file dirname $name]] findITerm clk]
    if {[$pin getNet] ne $clock_net} { error "$name is not clocked from the clock port" }
    $pin disconnect
    lassign [$pin getAvgXY] ok x y
    lappend slice_pins [list $pin [microns $x] [microns $y]]
}
set slice_pins [lsort -real -index 1 $slice_pins]

# CLOCK GATES
# The first routed top of the wider strip had its 440 latest sinks behind RVT gates of the
# merge tree, whose gated edge left at 82 ps of slew and 48 ps after its clock. That put the
# latest sink at 609 ps. The gates take their SLVT twins, as in the slice.
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_[RL]$} $name -> size]} {
        $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    }
}

# REGISTER TREE
# SLVT buffers of drive 4 to 12. The skew bound keeps the builder from spending skew on
# timing, because the top's flops must stay within 10 ps of their target.
unset_dont_use [concat $tree_cells $trunk_cells $pad_cells]
build_clock_tree BUFx12f_ASAP7_75t_SL $tree_cells 15 55
estimate_parasitics -placement
set flops [flop_clock_pins]
puts [format "CLOCK top flops at %.1f ps mean from the tree builder" [mean_arrival $flops slow]]

# The tree's root buffer is the one load of the clock net, until the trunk joins it.
set loads 0
foreach pin [$clock_net getITerms] {
    if {[$pin isInputSignal]} { incr loads }
}
if {$loads != 1} { error "the clock net has $loads loads after the tree builder, one expected" }

# TRUNK
# Its repeaters stand on the second row of the north band, just above the slice pins.
set slice_top [[[$block findInst u_slice0] getBBox] yMax]
set north_rows {}
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $slice_top} { lappend north_rows [[$row getBBox] yMin] }
}
set trunk_y [expr {[microns [tcl::mathfunc::min {*}$north_rows]] + 0.27}]
set clk_x [microns [[[$block findBTerm clk] getBBox] xMin]]
set trunk_cell [lindex $trunk_cells 0]
set trunk_root [clock_buffer clock_trunk $trunk_cell $clk_x $trunk_y]
[$trunk_root findITerm A] connect $clock_net
trunk_node [[$trunk_root findITerm Y] getNet] clock_trunk $clk_x $slice_pins $trunk_y
detailed_placement
estimate_parasitics -placement

# TRIM
trim_clock [expr {$slice_pin_latency - $trunk_allowance}] [expr {$flop_latency - $tree_allowance}]
set_dont_use [concat $tree_cells $trunk_cells $pad_cells]
