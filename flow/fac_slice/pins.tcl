set die [$block getDieArea]
set die_width [microns [$die xMax]]

proc port_names {patterns} { lmap port [get_ports $patterns] { get_full_name $port } }

# PINS
# The clock enters at the middle of the north edge, where the top's trunk arrives.
set clk_x [expr {0.012 + round(($die_width / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clk_x [microns [$die yMax]]] -pin_size {0.024 0.5}

# Reset and scan come from the top's west distribution, so they sit on the west part of the north edge.
set_io_pin_constraint -pin_names [port_names {rst_n scan_en scan_in[*] scan_out[*]}] \
    -region top:[expr {0.02 * $die_width}]-[expr {0.15 * $die_width}]

# Broadcast inputs over the north edge, export pins over the south edge. The sweep's done flag
# goes north with the broadcast, because the epoch timer is in the top's north band.
set_io_pin_constraint -pin_names [port_names {bc_* ex_sweep_done}] \
    -region top:[expr {0.18 * $die_width}]-[expr {0.96 * $die_width}]
set_io_pin_constraint -pin_names [port_names {ex_valid ex_ready ex_data[*]}] \
    -region bottom:[expr {0.04 * $die_width}]-[expr {0.96 * $die_width}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
