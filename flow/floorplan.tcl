source flow/load.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

source flow/$design/floorplan.tcl
source flow/$design/pins.tcl

save_stage floorplan
