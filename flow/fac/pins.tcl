set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

proc port_names {patterns} { lmap port [get_ports $patterns] { get_full_name $port } }

# PINS
# The clock enters at the middle of the north edge, above the centre of the clock tree.
set clk_x [expr {0.012 + round(($die_width / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clk_x [expr {$die_height - 0.25}]] -pin_size {0.024 0.5}

# Descriptors arrive from the parser over the middle third of the north edge, and export
# records leave to the export engine from the middle third of the south edge.
set middle_third [expr {$die_width / 3}]-[expr {2 * $die_width / 3}]
set_io_pin_constraint -pin_names [port_names {desc_*}] -region top:$middle_third
set_io_pin_constraint -pin_names [port_names {exp_*}] -region bottom:$middle_third

# Reset and scan come in on the west edge, level with the north band that distributes them.
set north_band_bottom [expr {$die_height - $north_band + $keep_out}]
set_io_pin_constraint -pin_names [port_names {rst_n scan_en scan_in[*] scan_out[*]}] \
    -region left:$north_band_bottom-[expr {$die_height - 1}]

# The M5 straps of the grid run to the north and south edges, so the pins there keep 0.1 um
# clear of each strap pair. Pins placed over them shorted to the supply at the first route.
source flow/fac/straps.tcl
set clearance 0.1
set excludes {}
for {set x $m5_strap_offset} {$x < $die_width} {set x [expr {$x + $m5_strap_pitch}]} {
    set low [expr {$x - $m5_strap_width / 2 - $clearance}]
    set high [expr {$x + $m5_strap_spacing + 1.5 * $m5_strap_width + $clearance}]
    foreach edge {top bottom} { lappend excludes -exclude $edge:[format %.3f-%.3f $low $high] }
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1 {*}$excludes
