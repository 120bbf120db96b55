ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/pass_two
SEEDS ?= 1 2
WINDOWS ?= 3 5 7

RTL := \
	$(ROOT)/rtl/eme_divider.sv \
	$(ROOT)/rtl/eme_pass_two_delay.sv \
	$(ROOT)/rtl/eme_window_extremum.sv \
	$(ROOT)/rtl/eme_window_column.sv \
	$(ROOT)/rtl/eme_window_former.sv \
	$(ROOT)/rtl/eme_plane_fit_product.sv \
	$(ROOT)/rtl/eme_square_root.sv \
	$(ROOT)/rtl/eme_layer_encoder.sv \
	$(ROOT)/rtl/eme_plane_fit.sv \
	$(ROOT)/rtl/eme_pass_two.sv

run: $(foreach w,$(WINDOWS),$(BUILD)/w$(w)/pass_two_tb)
	for w in $(WINDOWS); do for seed in $(SEEDS); do \
		$(BUILD)/w$$w/pass_two_tb +verilator+seed+$$seed +verilator+rand+reset+2 || exit 1; done; done

# the window edge is a package constant, so each build takes a copy of the package
$(BUILD)/w%/eme_pkg.sv: $(ROOT)/rtl/eme_pkg.sv
	mkdir -p $(dir $@)
	sed 's/localparam int WINDOW = [0-9]*;/localparam int WINDOW = $*;/' $< > $@

$(BUILD)/w%/pass_two_tb: $(BUILD)/w%/eme_pkg.sv $(RTL) pass_two_tb.sv
	verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
		--x-assign unique --x-initial unique --timescale 1ns/1ps --top-module pass_two_tb \
		-Mdir $(BUILD)/w$*/obj -o $@ $(BUILD)/w$*/eme_pkg.sv $(RTL) pass_two_tb.sv

.PHONY: run
.PRECIOUS: $(BUILD)/w%/eme_pkg.sv
