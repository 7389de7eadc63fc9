# LVT first, so that flops, ties and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT

# every module kept, so that cells count by unit
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The project's own script, so that adder cells go only where the paths have room.
export SYNTH_SCRIPT = $(TIC_ROOT)/flow/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export TIC_ADDER_MAP_FILE = $(PLATFORM_DIR)/yoSys/cells_adders_L.v
export TIC_ADDER_MODULES = *tic_fft*
export TIC_FLAT_MODULES = *tic_fft_carry_save*
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The FFT's twiddle tables are ROMs (256 x 24 at most) and map to logic, not to flops.
export SYNTH_MEMORY_MAX_BITS = 8192
