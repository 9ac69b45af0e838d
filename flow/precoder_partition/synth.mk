# DESIGN
LANES ?= 2
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.v)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/partition/*.v))
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/precoder_partition_func.sdc
export PARTITION_SDC = $(SDC_FILE)

export ADDITIONAL_LEFS = $(ASAP7)/lef/fakeram_256x128.lef \
                         $(ASAP7)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(ASAP7)/lib/NLDM/fakeram_256x128.lib \
                         $(ASAP7)/lib/NLDM/fakeram7_128x64.lib

# SYNTHESIS
# The stock adder map gave slow carry chains at this clock, so ABC maps the adders.
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_KEEP_MODULES = prc_output_stage

