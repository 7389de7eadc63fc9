source $::env(TIC_ROOT)/flow/scan_stitch.tcl

# the resizer's new buffers join the supplies here, ahead of the checks
global_connect

source $::env(TIC_ROOT)/flow/check_flow.tcl
