source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Every module is kept, so that cells count by unit, except those that TIC_FLAT_MODULES names.
# The compressor trees take constant zeros beside each Booth row, which synthesis sees only
# inside the multiplier that instantiates them.
synth -run :fine
keep_hierarchy
foreach pattern $::env(TIC_FLAT_MODULES) {
    setattr -mod -unset keep_hierarchy =$pattern
}
set synth_args [list {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# adder cells
# The platform's full and half adders go only into the modules that TIC_ADDER_MODULES names.
# Elsewhere their ripple carries made the long adders up to 280 ps slower at SS.
foreach pattern $::env(TIC_ADDER_MODULES) {
    extract_fa =$pattern
}
techmap -map $::env(TIC_ADDER_MAP_FILE)
techmap
opt -fast -purge

# flops and gates
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
