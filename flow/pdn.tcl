source flow/load.tcl
open_stage scan

source flow/$design/grid.tcl
pdngen

# Every supply pin must sit on its net, and every shape of each net must join the pins.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage pdn
