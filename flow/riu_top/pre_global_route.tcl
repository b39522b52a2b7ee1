# The lower layers keep the platform's reserve for detailed routing, which pin access needs. M4 to M7 carry the
# slice buses and the trunks through the spine channel and over the slices, on long straight runs, and keep less.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
