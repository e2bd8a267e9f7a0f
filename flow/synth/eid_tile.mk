# ORFS synthesis of the tile

export PLATFORM = asap7
export DESIGN_NAME = eid_tile
export DESIGN_NICKNAME = eid_tile

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(TILE_RTL))
export SDC_FILE = $(PROJECT_DIR)/constraints/eid_tile.sdc
export ABC_CLOCK_PERIOD_IN_PS = 891

# The RTL uses SystemVerilog that only the slang frontend reads
export SYNTH_HDL_FRONTEND = slang

# Mapping
# Hierarchical synthesis keeps the units apart, so that ABC works on each
# unit's own paths and register names survive. The stock adder map (FAx1,
# HAxp5) and ABC inside synth gave slow carry chains at this size.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Timing corner and threshold voltage
# LVT comes first, so flops, tie cells and clock buffers are LVT. RVT is read
# for the port driver model and barred from mapping; SLVT comes only from repair.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
