ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/top
SEED ?= 1
FAULT ?=

RTL := $(filter-out $(ROOT)/rtl/eme_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv))
SOURCES := \
	$(ROOT)/rtl/eme_pkg.sv \
	$(RTL) \
	$(ROOT)/model/fakeram7_256x256.sv \
	$(ROOT)/model/ICGx1_ASAP7_75t_R.sv \
	top_tb.sv

run: $(BUILD)/top_tb
	$(BUILD)/top_tb +verilator+seed+$(SEED) +verilator+rand+reset+2 $(if $(FAULT),+fault=$(FAULT))

$(BUILD)/top_tb: $(SOURCES)
	verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
		--x-assign unique --x-initial unique --timescale 1ns/1ps --top-module top_tb \
		-Mdir $(BUILD)/obj -o $@ $(SOURCES)

.PHONY: run
