# ORFS synthesis of the top

export PLATFORM = asap7
export DESIGN_NAME = eid_top
export DESIGN_NICKNAME = eid_top

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(TOP_RTL))
export SDC_FILE = $(PROJECT_DIR)/constraints/eid_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 891

# The RTL uses SystemVerilog that only the slang frontend reads
export SYNTH_HDL_FRONTEND = slang

# Macros
# The tile is hardened on its own and stays a black box here.
export SYNTH_BLACKBOXES = eid_tile
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth/eid_top_canonicalize.tcl
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Mapping, as for the tile
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Timing corner and threshold voltage
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
