export DESIGN_NAME = tic
export DESIGN_NICKNAME = tic
export PLATFORM = asap7

export VERILOG_FILES = $(TIC_RTL_FILES)
export TIC_SDC = $(TIC_ROOT)/flow/tic_func.sdc
export SDC_FILE = $(TIC_SDC)

# scan_en is left free in the flow (see the SDC), sign-off holds it at 0 in func
export TIC_FREE_SCAN_EN = 1

# memories
TIC_MACROS = fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(TIC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(TIC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

include $(TIC_ROOT)/flow/synth.mk
include $(TIC_ROOT)/flow/floorplan.mk
include $(TIC_ROOT)/flow/place.mk
include $(TIC_ROOT)/flow/cts.mk
include $(TIC_ROOT)/flow/route.mk
