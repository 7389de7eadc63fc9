export PLACE_DENSITY = 0.62

# scan chains and the flow checks
export POST_GLOBAL_PLACE_TCL = $(TIC_ROOT)/flow/post_global_place.tcl
