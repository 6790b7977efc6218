PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = bdm_channel
export DESIGN_NICKNAME = bdm_channel

# DESIGN
KAL_MULTS ?= 2
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/design.json))
export VERILOG_TOP_PARAMS = KAL_MULTS $(KAL_MULTS)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func/bdm_channel.sdc

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# CORNERS
# Map at the slow corner, where setup closes.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# The stock speed script gives slower logic on this kit than the area script,
# which maps for delay. Its buffers are removed at the floorplan.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8500
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 1
