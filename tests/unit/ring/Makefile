ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/ring
SEEDS ?= 1 2 3 4

SOURCES := \
	$(ROOT)/rtl/eme_pkg.sv \
	$(ROOT)/rtl/eme_sync.sv \
	$(ROOT)/rtl/eme_reset_sync.sv \
	$(ROOT)/rtl/eme_ring_stage.sv \
	$(ROOT)/rtl/eme_ring_sender.sv \
	$(ROOT)/rtl/eme_ring_core.sv \
	$(ROOT)/rtl/eme_ring_node.sv \
	$(ROOT)/rtl/eme_top_ring.sv \
	$(ROOT)/rtl/eme_clock_gate.sv \
	$(ROOT)/model/ICGx1_ASAP7_75t_R.sv \
	$(ROOT)/rtl/eme_sequencer.sv \
	ring_tb.sv

TILE_SOURCES := $(ROOT)/rtl/eme_pkg.sv $(ROOT)/rtl/eme_tile.sv
SEQUENTIAL_LIBERTY := /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
LIBRARY := -y $(ROOT)/rtl -y $(ROOT)/model

run: $(BUILD)/ring_tb $(BUILD)/clock_gate_tb $(BUILD)/sram_tb $(BUILD)/tile_tb
	$(BUILD)/tile_tb
	vvp -n $(BUILD)/sram_tb
	$(BUILD)/clock_gate_tb +verilator+seed+1
	for seed in $(SEEDS); do $(BUILD)/ring_tb +verilator+seed+$$seed +verilator+rand+reset+2 || exit 1; done

$(BUILD)/ring_tb: $(SOURCES)
	verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
		--x-assign unique --x-initial unique --timescale 1ns/1ps --top-module ring_tb \
		-Mdir $(BUILD)/obj -o $@ $(SOURCES)

$(BUILD)/clock_gate_tb: $(ROOT)/rtl/eme_clock_gate.sv $(ROOT)/model/ICGx1_ASAP7_75t_R.sv clock_gate_tb.sv
	verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
		--timescale 1ns/1ps --top-module clock_gate_tb \
		-Mdir $(BUILD)/gate_obj -o $@ $^

$(BUILD)/sram_tb: $(ROOT)/rtl/eme_sram.sv $(ROOT)/model/fakeram7_256x256.sv sram_tb.sv
	iverilog -g2012 -o $@ $^

$(BUILD)/tile_tb: $(wildcard $(ROOT)/rtl/*.sv) tile_tb.sv
	verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
		--timescale 1ns/1ps --top-module tile_tb $(LIBRARY) \
		-Mdir $(BUILD)/tile_obj -o $@ $(TILE_SOURCES) tile_tb.sv

# scan_en is unused before scan insertion, and unused parameter and output bits are normal here
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL \
		--top-module eme_tile $(LIBRARY) $(TILE_SOURCES)
	TMPDIR=/tmp yosys -q -p "read_liberty -lib $(SEQUENTIAL_LIBERTY); \
		read_slang $(TILE_SOURCES) -y $(ROOT)/rtl --top eme_tile; hierarchy -check -top eme_tile"

.PHONY: run lint
