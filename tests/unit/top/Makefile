ROOT     := $(abspath ../../..)
OUT      := $(ROOT)/build/unit_top
STANDIN  ?= standin_partition.v icg_cell.v latch_cell.v
BLACKBOX ?= partition_blackbox.v icg_blackbox.v latch_blackbox.v
RTL      := $(wildcard $(ROOT)/rtl/top/*.v) $(ROOT)/rtl/common/prc_icg.v \
            $(ROOT)/rtl/common/prc_sync.v $(ROOT)/rtl/common/prc_reset_sync.v \
            $(ROOT)/rtl/common/prc_lockup.v
SEED     ?= 0

.PHONY: sim lint synth

sim:
	mkdir -p $(OUT)
	iverilog -g2012 -Wall -Wno-timescale -o $(OUT)/tb_precoder_top.vvp -s tb_precoder_top tb_precoder_top.v $(RTL) $(STANDIN)
	cd $(OUT) && vvp -n tb_precoder_top.vvp +seed=$(SEED) | tee sim.log
	grep -q "^PASS" $(OUT)/sim.log

# The stand-in and blackbox files are not part of the design, so only they are waived.
lint:
	mkdir -p $(OUT)
	printf '`verilator_config\nlint_off -file "*blackbox.v"\n' > $(OUT)/lint.vlt
	verilator --lint-only -Wall --top-module precoder_top $(OUT)/lint.vlt $(RTL) $(BLACKBOX)

synth:
	yosys -q -l $(OUT)/synth.log -p "read_slang $(RTL) $(BLACKBOX) --top precoder_top; synth -top precoder_top; tee -o $(OUT)/synth_stat.txt stat"
	grep "cells$$" $(OUT)/synth_stat.txt
