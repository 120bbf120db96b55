# eme_top: synthesis with the tile as a black box, then floorplan, power grid,
# placement, clock trunks and trees, routing and the final views against the
# tile's views; stamps as for the tile.

TOP := eme_top
TOP_OUT := build/$(TOP)
TOP_DESIGN ?= design.json
TOP_RTL = $(shell $(PYTHON) scripts/design_files.py $(TOP_DESIGN))
TOP_FUNC_SDC := constraints/$(TOP).func.sdc
TOP_SHIFT_SDC := constraints/$(TOP).shift.sdc
TOP_CLOCK_PS := 1000
TOP_PLACE_DENSITY := 0.70
# least width in um of the cell band in each SRAM channel
TOP_SRAM_BAND ?= 5.4
# detailed route: the router's last iteration (its own default is 64) and the
# violations that the stage lets pass (none, unless a run is recorded so)
TOP_DROUTE_END_ITER ?= 64
TOP_DRC_LIMIT ?= 0

# The tile's routed views serve once its flow has written them; until then
# views from its placed database, one corner a session.
TOP_TILE_ODB ?= $(firstword $(wildcard build/eme_tile/6_cts.odb) build/eme_tile/5_place.odb)
TOP_TILE_SDC ?= constraints/eme_tile.func.sdc
TOP_TILE_ROUTED := build/eme_tile/views
TOP_TILE_VIEWS ?= $(if $(wildcard $(TOP_TILE_ROUTED)/eme_tile.lef),$(TOP_TILE_ROUTED),$(TOP_OUT)/tile_views)
TOP_TILE_GDS ?= build/eme_tile/8_final.gds
TOP_TILE_FINAL_ODB ?= build/eme_tile/8_final.odb

TOP_OPENROAD := flow/common/platform.tcl flow/common/openroad.tcl flow/top/views.tcl
TOP_ENV = OUT=$(TOP_OUT) SDC=$(TOP_FUNC_SDC) CLOCK_PS=$(TOP_CLOCK_PS) \
	PLACE_DENSITY=$(TOP_PLACE_DENSITY) TILE_VIEWS=$(TOP_TILE_VIEWS) SRAM_BAND=$(TOP_SRAM_BAND)

define run_top_stage
	@mkdir -p $(TOP_OUT)/logs
	@echo "$(TOP) $(1)"
	@start=$$(date +%s); \
	if $(TOP_ENV) $(2) > $(TOP_OUT)/logs/$(1).log 2>&1; then \
		echo "$$(( $$(date +%s) - start ))" > $(TOP_OUT)/logs/$(1).seconds; \
	else \
		grep -E 'FLOW-FAIL|ERROR|Error' $(TOP_OUT)/logs/$(1).log | head -20; \
		tail -5 $(TOP_OUT)/logs/$(1).log; exit 1; \
	fi
endef

.PHONY: top-vt top-synth top-views top-floorplan top-pdn top-global top-place top-image top-final-image \
	top-utilization top-bumps top-early top-flat top-times top-cts top-groute top-route top-eco top-fix top-hold top-bridges top-links top-swaps top-final \
	top-skew top-scan-shift top-signoff top-settings top-channels

top-synth: $(TOP_OUT)/1_synth.v
top-views: $(TOP_OUT)/tile_views/eme_tile.lef
top-floorplan: $(TOP_OUT)/2_floorplan.odb
top-pdn: $(TOP_OUT)/3_pdn.odb
top-global: $(TOP_OUT)/4_global.odb
top-place: $(TOP_OUT)/5_place.odb
top-image: $(TOP_OUT)/5_place.png
top-final-image: $(TOP_OUT)/8_final.png
top-cts: $(TOP_OUT)/6_cts.odb
top-groute: $(TOP_OUT)/7_groute.odb
top-route: $(TOP_OUT)/7_route.odb
top-eco: $(TOP_OUT)/7_eco.odb
top-fix: $(TOP_OUT)/7_fix.odb
top-hold: $(TOP_OUT)/7_hold.odb
top-bridges: $(TOP_OUT)/7_bridges.odb
top-links: $(TOP_OUT)/7_links.odb
top-swaps: $(TOP_OUT)/7_swaps.odb
top-final: $(TOP_OUT)/8_final.gds

$(TOP_OUT)/1_synth.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ flow/common/platform.tcl flow/top/synth.tcl $(TOP_RTL) \
		-- CLOCK_PS=$(TOP_CLOCK_PS) "RTL=$(TOP_RTL)"
$(TOP_OUT)/1_synth.v: $(TOP_OUT)/1_synth.stamp
	$(call run_top_stage,1_synth,RTL_FILES="$(TOP_RTL)" yosys -c flow/top/synth.tcl)

$(TOP_OUT)/tile_views/views.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(TOP_TILE_ODB) $(TOP_TILE_SDC) flow/common/platform.tcl \
		flow/common/openroad.tcl flow/top/abstract.tcl
$(TOP_OUT)/tile_views/eme_tile.lef: $(TOP_OUT)/tile_views/views.stamp
	@mkdir -p $(TOP_OUT)/tile_views
	$(call run_top_stage,views_SS,CORNER=SS TILE_ODB=$(TOP_TILE_ODB) TILE_SDC=$(TOP_TILE_SDC) openroad -exit -no_init flow/top/abstract.tcl)
	$(call run_top_stage,views_FF,CORNER=FF TILE_ODB=$(TOP_TILE_ODB) TILE_SDC=$(TOP_TILE_SDC) openroad -exit -no_init flow/top/abstract.tcl)
	$(call run_top_stage,views_TT,CORNER=TT TILE_ODB=$(TOP_TILE_ODB) TILE_SDC=$(TOP_TILE_SDC) openroad -exit -no_init flow/top/abstract.tcl)

$(TOP_OUT)/2_floorplan.stamp: $(TOP_OUT)/1_synth.v $(TOP_TILE_VIEWS)/eme_tile.lef FORCE
	@$(PYTHON) scripts/stamp.py $@ $(TOP_OUT)/1_synth.v $(TOP_TILE_VIEWS)/eme_tile.lef \
		$(TOP_TILE_VIEWS)/eme_tile_SS.lib $(TOP_OPENROAD) flow/top/placeable.tcl flow/top/floorplan.tcl \
		flow/tile/scan_swap.tcl -- SRAM_BAND=$(TOP_SRAM_BAND)
$(TOP_OUT)/2_floorplan.odb: $(TOP_OUT)/2_floorplan.stamp
	$(call run_top_stage,2_floorplan,openroad -exit -no_init flow/top/floorplan.tcl)

$(TOP_OUT)/3_pdn.stamp: $(TOP_OUT)/2_floorplan.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(TOP_OPENROAD) flow/top/pdn.tcl
$(TOP_OUT)/3_pdn.odb: $(TOP_OUT)/3_pdn.stamp
	$(call run_top_stage,3_pdn,openroad -exit -no_init flow/top/pdn.tcl)

$(TOP_OUT)/4_global.stamp: $(TOP_OUT)/3_pdn.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(TOP_OPENROAD) flow/top/global.tcl flow/top/scan_stitch.tcl $(TOP_FUNC_SDC) \
		$(TOP_TILE_VIEWS)/eme_tile_SS.lib -- PLACE_DENSITY=$(TOP_PLACE_DENSITY)
$(TOP_OUT)/4_global.odb: $(TOP_OUT)/4_global.stamp
	$(call run_top_stage,4_global,openroad -exit -no_init flow/top/global.tcl)

$(TOP_OUT)/5_place.stamp: $(TOP_OUT)/4_global.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(TOP_OPENROAD) flow/top/placeable.tcl flow/top/place.tcl $(TOP_FUNC_SDC) \
		$(TOP_TILE_VIEWS)/eme_tile_SS.lib
$(TOP_OUT)/5_place.odb: $(TOP_OUT)/5_place.stamp
	$(call run_top_stage,5_place,openroad -exit -no_init flow/top/place.tcl)

$(TOP_OUT)/6_cts.stamp: $(TOP_OUT)/5_place.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(TOP_OPENROAD) flow/top/cts.tcl flow/top/trunk.tcl flow/top/scan_reorder.tcl flow/top/hold_fix.tcl flow/common/names.tcl $(TOP_FUNC_SDC) \
		$(TOP_TILE_VIEWS)/eme_tile_SS.lib $(TOP_TILE_VIEWS)/eme_tile_FF.lib
$(TOP_OUT)/6_cts.odb: $(TOP_OUT)/6_cts.stamp
	$(call run_top_stage,6_cts,openroad -exit -no_init flow/top/cts.tcl)

$(TOP_OUT)/7_groute.stamp: $(TOP_OUT)/6_cts.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(TOP_OPENROAD) flow/top/route.tcl flow/top/rebalance.tcl flow/top/hold_fix.tcl $(TOP_FUNC_SDC)
$(TOP_OUT)/7_groute.odb: $(TOP_OUT)/7_groute.stamp
	$(call run_top_stage,7_groute,openroad -exit -no_init flow/top/route.tcl)

$(TOP_OUT)/7_route.stamp: $(TOP_OUT)/7_groute.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< flow/common/platform.tcl flow/common/openroad.tcl flow/top/droute.tcl \
		-- DROUTE_END_ITER=$(TOP_DROUTE_END_ITER) DRC_LIMIT=$(TOP_DRC_LIMIT)
$(TOP_OUT)/7_route.odb: $(TOP_OUT)/7_route.stamp
	$(call run_top_stage,7_route,DROUTE_END_ITER=$(TOP_DROUTE_END_ITER) DRC_LIMIT=$(TOP_DRC_LIMIT) openroad -exit -no_init flow/top/droute.tcl)

# extraction, flavor swaps and hold cells on the routed top
$(TOP_OUT)/7_eco.stamp: $(TOP_OUT)/7_route.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(TOP_OPENROAD) flow/common/names.tcl flow/top/extract.tcl flow/top/eco.tcl flow/top/eco_hold.tcl \
		flow/top/eco_skew.tcl flow/top/scan_hold.tcl flow/top/eco_route.tcl flow/top/eco_retry.tcl flow/top/eco_retry.sh \
		$(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) \
		$(TOP_TILE_VIEWS)/eme_tile_SS.lib $(TOP_TILE_VIEWS)/eme_tile_FF.lib
# Four rounds, each on its own extraction: a round's hold cells and reroutes
# move other paths' slacks, which only the next extraction shows. Rounds 1
# and 2 swap flavors and add hold cells; round 3 mends slew and moves clock
# pins between leaves (on the shift mode's scan-in holds), and round 4 mends
# the slew that is left and adds the hold cells that those changes call for.
# A round whose detailed route stops or ends with violations is routed again
# in sessions of its own (flow/top/eco_retry.sh).
$(TOP_OUT)/7_eco.odb: $(TOP_OUT)/7_eco.stamp
	$(call run_top_stage,7_extract,STAGE=7_route openroad -exit -no_init flow/top/extract.tcl)
	$(call run_top_stage,7_eco_1,ECO_IN=7_route ECO_OUT=7_eco_1 openroad -exit -no_init flow/top/eco.tcl)
	$(call run_top_stage,7_eco_1_retry,ECO_OUT=7_eco_1 flow/top/eco_retry.sh)
	$(call run_top_stage,7_extract_1,STAGE=7_eco_1 openroad -exit -no_init flow/top/extract.tcl)
	$(call run_top_stage,7_eco_2,ECO_IN=7_eco_1 ECO_OUT=7_eco_2 openroad -exit -no_init flow/top/eco.tcl)
	$(call run_top_stage,7_eco_2_retry,ECO_OUT=7_eco_2 flow/top/eco_retry.sh)
	$(call run_top_stage,7_extract_2,STAGE=7_eco_2 openroad -exit -no_init flow/top/extract.tcl)
	$(call run_top_stage,7_scan_hold_2,ECO_IN=7_eco_2 SHIFT_SDC=$(TOP_SHIFT_SDC) openroad -exit -no_init flow/top/scan_hold.tcl)
	$(call run_top_stage,7_eco_3,ECO_IN=7_eco_2 ECO_OUT=7_eco_3 ECO_SLEW=1 ECO_SKEW=1 openroad -exit -no_init flow/top/eco.tcl)
	$(call run_top_stage,7_eco_3_retry,ECO_OUT=7_eco_3 flow/top/eco_retry.sh)
	$(call run_top_stage,7_extract_3,STAGE=7_eco_3 openroad -exit -no_init flow/top/extract.tcl)
	$(call run_top_stage,7_eco,ECO_IN=7_eco_3 ECO_OUT=7_eco ECO_SLEW=1 openroad -exit -no_init flow/top/eco.tcl)
	$(call run_top_stage,7_eco_retry,ECO_OUT=7_eco flow/top/eco_retry.sh)

# Closing rounds on the four rounds' result (flow/top/fix.tcl): late inputs
# taken out of OR chains, repair of only the nets still near the slew limit,
# and clock moves with the functional mode's scan-in holds mended; a second
# pass for the slew that routing left, without clock moves; then a last
# round of flavor swaps, slew repair and hold cells (flow/top/eco.tcl).
$(TOP_OUT)/7_fix.stamp: $(TOP_OUT)/7_eco.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(TOP_OPENROAD) flow/common/names.tcl flow/top/extract.tcl flow/top/scan_hold.tcl \
		flow/top/fix.tcl flow/top/fix_logic.tcl flow/top/fix_slew.tcl flow/top/fix_skew.tcl flow/top/eco.tcl flow/top/eco_hold.tcl \
		flow/top/eco_skew.tcl flow/top/eco_route.tcl flow/top/eco_retry.tcl flow/top/eco_retry.sh \
		$(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) \
		$(TOP_TILE_VIEWS)/eme_tile_SS.lib $(TOP_TILE_VIEWS)/eme_tile_FF.lib
$(TOP_OUT)/7_fix.odb: $(TOP_OUT)/7_fix.stamp
	$(call run_top_stage,7_extract_4,STAGE=7_eco openroad -exit -no_init flow/top/extract.tcl)
	$(call run_top_stage,7_scan_hold_4,ECO_IN=7_eco SHIFT_SDC=$(TOP_SHIFT_SDC) openroad -exit -no_init flow/top/scan_hold.tcl)
	$(call run_top_stage,7_fix_1,ECO_IN=7_eco ECO_OUT=7_fix_1 openroad -exit -no_init flow/top/fix.tcl)
	$(call run_top_stage,7_fix_1_retry,ECO_OUT=7_fix_1 flow/top/eco_retry.sh)
	$(call run_top_stage,7_extract_5,STAGE=7_fix_1 openroad -exit -no_init flow/top/extract.tcl)
	$(call run_top_stage,7_fix_2,ECO_IN=7_fix_1 ECO_OUT=7_fix_2 FIX_SKEW=0 openroad -exit -no_init flow/top/fix.tcl)
	$(call run_top_stage,7_fix_2_retry,ECO_OUT=7_fix_2 flow/top/eco_retry.sh)
	$(call run_top_stage,7_extract_6,STAGE=7_fix_2 openroad -exit -no_init flow/top/extract.tcl)
	$(call run_top_stage,7_fix,ECO_IN=7_fix_2 ECO_OUT=7_fix ECO_SLEW=1 openroad -exit -no_init flow/top/eco.tcl)
	$(call run_top_stage,7_fix_retry,ECO_OUT=7_fix flow/top/eco_retry.sh)

# A last hold round on the closing rounds' result (flow/top/fix_hold.tcl):
# hold cells of earlier rounds taken off paths that miss setup, each
# endpoint's cells on the pin of its failing path with the most setup room,
# and a repeater on each net still over the slew limit.
$(TOP_OUT)/7_hold.stamp: $(TOP_OUT)/7_fix.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(TOP_OPENROAD) flow/common/names.tcl flow/top/extract.tcl flow/top/fix_hold.tcl \
		flow/top/fix_slew.tcl flow/top/eco_hold.tcl flow/top/eco_route.tcl flow/top/eco_retry.tcl flow/top/eco_retry.sh \
		$(TOP_FUNC_SDC) $(TOP_TILE_VIEWS)/eme_tile_SS.lib $(TOP_TILE_VIEWS)/eme_tile_FF.lib
$(TOP_OUT)/7_hold.odb: $(TOP_OUT)/7_hold.stamp
	$(call run_top_stage,7_extract_7,STAGE=7_fix openroad -exit -no_init flow/top/extract.tcl)
	$(call run_top_stage,7_hold,ECO_IN=7_fix ECO_OUT=7_hold openroad -exit -no_init flow/top/fix_hold.tcl)
	$(call run_top_stage,7_hold_retry,ECO_OUT=7_hold flow/top/eco_retry.sh)

# Direct wires across the channels between adjacent tiles
# (flow/top/bridges.tcl): each chain of buffers and hold cells that earlier
# rounds put between a tile's output and its eastern neighbor's input, on
# the rows below the tiles, is taken out, and hold cells go upstream on the
# top's rows where a path through a joined input then holds by less than
# TOP_BRIDGE_MARGIN ps against the tile's views.
TOP_BRIDGE_MARGIN ?= 40
$(TOP_OUT)/7_bridges.stamp: $(TOP_OUT)/7_hold.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(TOP_OPENROAD) flow/common/names.tcl flow/top/views.tcl flow/top/bridges.tcl \
		flow/top/eco_hold.tcl flow/top/eco_route.tcl flow/top/eco_retry.tcl flow/top/eco_retry.sh $(TOP_FUNC_SDC) \
		$(TOP_TILE_VIEWS)/eme_tile_SS.lib $(TOP_TILE_VIEWS)/eme_tile_FF.lib -- MARGIN=$(TOP_BRIDGE_MARGIN)
$(TOP_OUT)/7_bridges.odb: $(TOP_OUT)/7_bridges.stamp
	$(call run_top_stage,7_bridges,ECO_IN=7_hold ECO_OUT=7_bridges MARGIN=$(TOP_BRIDGE_MARGIN) \
		openroad -exit -no_init flow/top/bridges.tcl)
	$(call run_top_stage,7_bridges_retry,ECO_OUT=7_bridges flow/top/eco_retry.sh)

# Hold across the tile edges, timed flat: the bridges stage's database as a
# netlist with its extraction, flat with the eight tiles at SS and FF
# (flow/top/flat_hold.tcl, through flow/top/flat_hold.sh), and hold cells on
# every path across a tile edge that holds by less than TOP_LINK_MARGIN ps
# (flow/top/links.tcl). The top's own rounds time those paths against the
# tile's views, which read them kinder than flat timing (runs/024).
TOP_LINK_MARGIN ?= 10
$(TOP_OUT)/7_links.stamp: $(TOP_OUT)/7_bridges.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(TOP_OPENROAD) flow/common/names.tcl flow/top/extract.tcl flow/top/netlist.tcl \
		flow/top/flat_hold.sh flow/top/flat_hold.tcl flow/top/links.tcl flow/top/eco_hold.tcl flow/top/eco_route.tcl \
		flow/top/eco_retry.tcl flow/top/eco_retry.sh $(TOP_FUNC_SDC) \
		$(TOP_TILE_VIEWS)/eme_tile_SS.lib $(TOP_TILE_VIEWS)/eme_tile_FF.lib $(TOP_TILE_VIEWS)/eme_tile.v \
		$(TOP_TILE_VIEWS)/eme_tile.spef -- MARGIN=$(TOP_LINK_MARGIN)
$(TOP_OUT)/7_links.odb: $(TOP_OUT)/7_links.stamp
	$(call run_top_stage,7_extract_8,STAGE=7_bridges openroad -exit -no_init flow/top/extract.tcl)
	$(call run_top_stage,7_netlist_8,STAGE=7_bridges openroad -exit -no_init flow/top/netlist.tcl)
	$(call run_top_stage,7_flat_hold,LIST=7_flat_hold MARGIN=$(TOP_LINK_MARGIN) TOP_NETLIST=$(TOP_OUT)/7_bridges.v \
		TOP_SPEF=$(TOP_OUT)/7_bridges.spef TILE_NETLIST=$(TOP_TILE_VIEWS)/eme_tile.v TILE_SPEF=$(TOP_TILE_VIEWS)/eme_tile.spef \
		flow/top/flat_hold.sh)
	$(call run_top_stage,7_links,ECO_IN=7_bridges ECO_OUT=7_links MARGIN=$(TOP_LINK_MARGIN) \
		HOLD_LISTS="$(TOP_OUT)/7_flat_hold_SS.list $(TOP_OUT)/7_flat_hold_FF.list" openroad -exit -no_init flow/top/links.tcl)
	$(call run_top_stage,7_links_retry,ECO_OUT=7_links flow/top/eco_retry.sh)

# SLVT twins for the top's cells on the paths across the tile edges that
# meet setup by less than TOP_SWAP_MARGIN ps when timed flat at SS
# (flow/top/flat_setup.tcl, flow/top/swaps.tcl); the swaps keep every
# footprint, so the routing stands.
TOP_SWAP_MARGIN ?= 10
$(TOP_OUT)/7_swaps.stamp: $(TOP_OUT)/7_links.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(TOP_OPENROAD) flow/common/names.tcl flow/top/views.tcl flow/top/extract.tcl \
		flow/top/netlist.tcl flow/top/flat_setup.tcl flow/top/swaps.tcl $(TOP_FUNC_SDC) \
		$(TOP_TILE_VIEWS)/eme_tile_SS.lib $(TOP_TILE_VIEWS)/eme_tile_FF.lib $(TOP_TILE_VIEWS)/eme_tile.v \
		$(TOP_TILE_VIEWS)/eme_tile.spef -- MARGIN=$(TOP_SWAP_MARGIN)
$(TOP_OUT)/7_swaps.odb: $(TOP_OUT)/7_swaps.stamp
	$(call run_top_stage,7_extract_9,STAGE=7_links openroad -exit -no_init flow/top/extract.tcl)
	$(call run_top_stage,7_netlist_9,STAGE=7_links openroad -exit -no_init flow/top/netlist.tcl)
	$(call run_top_stage,7_flat_setup,MARGIN=$(TOP_SWAP_MARGIN) SETUP_LIST=$(TOP_OUT)/7_flat_setup.list \
		TOP_NETLIST=$(TOP_OUT)/7_links.v TOP_SPEF=$(TOP_OUT)/7_links.spef TILE_NETLIST=$(TOP_TILE_VIEWS)/eme_tile.v \
		TILE_SPEF=$(TOP_TILE_VIEWS)/eme_tile.spef sta -no_init -exit flow/top/flat_setup.tcl)
	$(call run_top_stage,7_swaps,ECO_IN=7_links ECO_OUT=7_swaps MARGIN=$(TOP_SWAP_MARGIN) \
		SETUP_LIST=$(TOP_OUT)/7_flat_setup.list openroad -exit -no_init flow/top/swaps.tcl)

$(TOP_OUT)/8_final.stamp: $(TOP_OUT)/7_swaps.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(TOP_OPENROAD) flow/top/final.tcl flow/top/gds.py flow/top/placeable.tcl \
		$(TOP_FUNC_SDC) $(TOP_TILE_GDS) $(TOP_TILE_VIEWS)/eme_tile.lef
$(TOP_OUT)/8_final.gds: $(TOP_OUT)/8_final.stamp
	$(call run_top_stage,8_final,openroad -exit -no_init flow/top/final.tcl)
	$(call run_top_stage,8_gds,TOP=$(TOP) TILE_LEF=$(TOP_TILE_VIEWS)/eme_tile.lef TILE_GDS=$(TOP_TILE_GDS) \
		klayout -zz -r flow/top/gds.py)

$(TOP_OUT)/%.png: $(TOP_OUT)/%.odb flow/top/image.tcl flow/top/image.py
	$(call run_top_stage,image_$*,STAGE=$* openroad -exit -no_init flow/top/image.tcl)
	OUT=$(TOP_OUT) STAGE=$* klayout -zz -r flow/top/image.py

# project checks on the top
TOP_UTILIZATION_STAGE ?= 5_place
top-utilization: $(TOP_OUT)/$(TOP_UTILIZATION_STAGE).odb
	ODB=$< openroad -exit -no_init scripts/eme_top_utilization.tcl

# macros, channels, keep-outs, pins, supply and routing layers, and scan on the
# power grid's database
top-settings: $(TOP_OUT)/3_pdn.odb
	@status=0; \
	DB=$< openroad -exit -no_init scripts/top_settings.tcl || status=1; \
	DB=$< openroad -exit -no_init scripts/sram_channels.tcl || status=1; \
	exit $$status

top-channels: $(TOP_OUT)/8_final.gds
	DB=$(TOP_OUT)/8_final.odb openroad -exit -no_init scripts/sram_channels.tcl

top-vt: $(TOP_OUT)/8_final.gds
	DB=$(TOP_OUT)/8_final.odb openroad -exit -no_init scripts/vt_share.tcl

# bump sites for the IR analysis, written into signoff/$(TOP).toml
top-bumps: $(TOP_OUT)/3_pdn.odb
	ODB=$< openroad -exit -no_init scripts/eme_top_bumps.tcl

top-early: $(TOP_OUT)/5_place.odb
	signoff run signoff/$(TOP).toml --early $<

# flat timing of the routed top with all eight routed tiles, extracted wires
# and the built trees
top-flat: $(TOP_OUT)/8_final.gds
	@status=0; for corner in SS FF; do \
		CORNER=$$corner CLOCKS=propagated TOP_NETLIST=$(TOP_OUT)/8_final.v TOP_SPEF=$(TOP_OUT)/8_final.spef \
			TILE_NETLIST=$(TOP_TILE_VIEWS)/eme_tile.v TILE_SPEF=$(TOP_TILE_VIEWS)/eme_tile.spef \
			sta -no_init -exit scripts/flat_timing.tcl > $(TOP_OUT)/flat_$$corner.log 2>&1 || status=1; \
		grep -E '^(corner|setup_wns|hold_wns|control|feed|return|wrap|neighbor|PASS|FAIL)' $(TOP_OUT)/flat_$$corner.log; \
	done; exit $$status

# insertion and skew of clk across the block, flat, at every corner
top-skew: $(TOP_OUT)/8_final.gds
	@status=0; for corner in SS TT FF; do \
		CORNER=$$corner TOP_NETLIST=$(TOP_OUT)/8_final.v TOP_SPEF=$(TOP_OUT)/8_final.spef \
			TILE_NETLIST=$(TOP_TILE_VIEWS)/eme_tile.v TILE_SPEF=$(TOP_TILE_VIEWS)/eme_tile.spef \
			sta -no_init -exit scripts/clock_skew.tcl > $(TOP_OUT)/skew_$$corner.log 2>&1 || status=1; \
		grep -E '^(top|tile_|corner|insertion|skew|PASS|FAIL)' $(TOP_OUT)/skew_$$corner.log; \
	done; exit $$status

# a pattern through every chain: the top's flip-flops, then all eight tiles and back
top-scan-shift: $(TOP_OUT)/8_final.gds
	$(PYTHON) scripts/scan_shift.py --odb $(TOP_OUT)/8_final.odb --tile-odb $(TOP_TILE_FINAL_ODB) \
		--model model/fakeram7_256x256.sv --top $(TOP) --out $(TOP_OUT)/scan_shift

top-signoff: $(TOP_OUT)/8_final.gds
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$(TOP).toml -j 4 $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$(TOP) > $(SIGNOFF_OUT)/$(TOP).log 2>&1; \
		status=$$?; tail -3 $(SIGNOFF_OUT)/$(TOP).log; exit $$status

top-times:
	@for stage in 1_synth views_SS views_FF views_TT 2_floorplan 3_pdn 4_global 5_place 6_cts 7_groute 7_route 7_extract 7_eco_1 7_eco_1_retry 7_extract_1 7_eco_2 7_eco_2_retry 7_extract_2 7_scan_hold_2 7_eco_3 7_eco_3_retry 7_extract_3 7_eco 7_eco_retry 7_extract_4 7_scan_hold_4 7_fix_1 7_fix_1_retry 7_extract_5 7_fix_2 7_fix_2_retry 7_extract_6 7_fix 7_fix_retry 7_extract_7 7_hold 7_hold_retry 7_bridges 7_bridges_retry 7_extract_8 7_netlist_8 7_flat_hold 7_links 7_links_retry 7_extract_9 7_netlist_9 7_flat_setup 7_swaps 8_final 8_gds; do \
		test -f $(TOP_OUT)/logs/$$stage.seconds && echo "$$stage $$(cat $(TOP_OUT)/logs/$$stage.seconds) s"; \
	done; true
