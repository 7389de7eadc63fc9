# outline from the synthesized area
export TIC_UTILIZATION = 0.54
export TIC_ASPECT = 1.4
# release 1.2's outline, kept while the derived one lies within a step of it
export TIC_KEEP_OUTLINE = 108.432 151.740
export PRE_FLOORPLAN_TCL = $(TIC_ROOT)/flow/outline.tcl

# The pins are placed by script here, which also keeps ORFS's pin placer away from them.
export FOOTPRINT_TCL = $(TIC_ROOT)/flow/pins.tcl

# scan flops, macros and grid
export POST_FLOORPLAN_TCL = $(TIC_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TIC_ROOT)/flow/macros.tcl
# spare pool, placed and fixed once the rows and taps stand
export POST_TAPCELL_TCL = $(TIC_ROOT)/flow/spares.tcl
export PDN_TCL = $(TIC_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(TIC_ROOT)/flow/check_supply.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5
