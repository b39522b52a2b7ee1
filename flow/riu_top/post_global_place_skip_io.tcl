source $::env(RIU_FLOW_DIR)/fifo_bands.tcl

# The pins are fixed, so the flow skips this placement. A quick one is run here to give the spine's scan
# flops places to be stitched by.
global_placement -skip_io -density [place_density_with_lb_addon]
source $::env(RIU_SCRIPTS)/scan_stitch.tcl
source $::env(RIU_FLOW_DIR)/bus_drivers.tcl
