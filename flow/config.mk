# Floe-GSO synthesis settings for OpenROAD-flow-scripts

export DESIGN_NAME = floe_gso
export DESIGN_NICKNAME = floe_gso
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export VERILOG_TOP_PARAMS = READ_LANES $(READ_LANES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943.4

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Mapping
# Map at the slow corner. LVT comes first, so flops, ties and clock buffers
# are LVT, and ABC may take RVT and SLVT where they serve.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock full and half adders are slower than ABC's own gates at this clock.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
