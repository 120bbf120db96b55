# eme_top: synthesis with the tile as a black box, then floorplan, power grid
# and placement against the tile's views; stamps as for the tile.

TOP := eme_top
TOP_OUT := build/$(TOP)
TOP_DESIGN ?= design.json
TOP_RTL = $(shell $(PYTHON) scripts/design_files.py $(TOP_DESIGN))
TOP_FUNC_SDC := constraints/$(TOP).func.sdc
TOP_SHIFT_SDC := constraints/$(TOP).shift.sdc
TOP_CLOCK_PS := 1000
TOP_PLACE_DENSITY := 0.70

# the tile's views come from its placed database, one corner a session
TOP_TILE_ODB ?= build/eme_tile/5_place.odb
TOP_TILE_SDC ?= constraints/eme_tile.func.sdc
TOP_TILE_VIEWS := $(TOP_OUT)/tile_views

TOP_OPENROAD := flow/common/platform.tcl flow/common/openroad.tcl flow/top/views.tcl
TOP_ENV = OUT=$(TOP_OUT) SDC=$(TOP_FUNC_SDC) CLOCK_PS=$(TOP_CLOCK_PS) \
	PLACE_DENSITY=$(TOP_PLACE_DENSITY) TILE_VIEWS=$(TOP_TILE_VIEWS)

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

.PHONY: top-synth top-views top-floorplan top-pdn top-global top-place top-image \
	top-utilization top-bumps top-early top-flat top-times

top-synth: $(TOP_OUT)/1_synth.v
top-views: $(TOP_TILE_VIEWS)/eme_tile.lef
top-floorplan: $(TOP_OUT)/2_floorplan.odb
top-pdn: $(TOP_OUT)/3_pdn.odb
top-global: $(TOP_OUT)/4_global.odb
top-place: $(TOP_OUT)/5_place.odb
top-image: $(TOP_OUT)/5_place.png

$(TOP_OUT)/1_synth.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ flow/common/platform.tcl flow/top/synth.tcl $(TOP_DESIGN) $(TOP_RTL) \
		-- CLOCK_PS=$(TOP_CLOCK_PS)
$(TOP_OUT)/1_synth.v: $(TOP_OUT)/1_synth.stamp
	$(call run_top_stage,1_synth,RTL_FILES="$(TOP_RTL)" yosys -c flow/top/synth.tcl)

$(TOP_TILE_VIEWS)/views.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(TOP_TILE_ODB) $(TOP_TILE_SDC) flow/common/platform.tcl \
		flow/common/openroad.tcl flow/top/abstract.tcl
$(TOP_TILE_VIEWS)/eme_tile.lef: $(TOP_TILE_VIEWS)/views.stamp
	@mkdir -p $(TOP_TILE_VIEWS)
	$(call run_top_stage,views_SS,CORNER=SS TILE_ODB=$(TOP_TILE_ODB) TILE_SDC=$(TOP_TILE_SDC) openroad -exit -no_init flow/top/abstract.tcl)
	$(call run_top_stage,views_FF,CORNER=FF TILE_ODB=$(TOP_TILE_ODB) TILE_SDC=$(TOP_TILE_SDC) openroad -exit -no_init flow/top/abstract.tcl)
	$(call run_top_stage,views_TT,CORNER=TT TILE_ODB=$(TOP_TILE_ODB) TILE_SDC=$(TOP_TILE_SDC) openroad -exit -no_init flow/top/abstract.tcl)

$(TOP_OUT)/2_floorplan.stamp: $(TOP_OUT)/1_synth.v $(TOP_TILE_VIEWS)/eme_tile.lef FORCE
	@$(PYTHON) scripts/stamp.py $@ $(TOP_OUT)/1_synth.v $(TOP_TILE_VIEWS)/eme_tile.lef \
		$(TOP_TILE_VIEWS)/eme_tile_SS.lib $(TOP_OPENROAD) flow/top/placeable.tcl flow/top/floorplan.tcl
$(TOP_OUT)/2_floorplan.odb: $(TOP_OUT)/2_floorplan.stamp
	$(call run_top_stage,2_floorplan,openroad -exit -no_init flow/top/floorplan.tcl)

$(TOP_OUT)/3_pdn.stamp: $(TOP_OUT)/2_floorplan.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(TOP_OPENROAD) flow/top/pdn.tcl
$(TOP_OUT)/3_pdn.odb: $(TOP_OUT)/3_pdn.stamp
	$(call run_top_stage,3_pdn,openroad -exit -no_init flow/top/pdn.tcl)

$(TOP_OUT)/4_global.stamp: $(TOP_OUT)/3_pdn.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(TOP_OPENROAD) flow/top/global.tcl $(TOP_FUNC_SDC) \
		$(TOP_TILE_VIEWS)/eme_tile_SS.lib -- PLACE_DENSITY=$(TOP_PLACE_DENSITY)
$(TOP_OUT)/4_global.odb: $(TOP_OUT)/4_global.stamp
	$(call run_top_stage,4_global,openroad -exit -no_init flow/top/global.tcl)

$(TOP_OUT)/5_place.stamp: $(TOP_OUT)/4_global.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(TOP_OPENROAD) flow/top/placeable.tcl flow/top/place.tcl $(TOP_FUNC_SDC) \
		$(TOP_TILE_VIEWS)/eme_tile_SS.lib
$(TOP_OUT)/5_place.odb: $(TOP_OUT)/5_place.stamp
	$(call run_top_stage,5_place,openroad -exit -no_init flow/top/place.tcl)

$(TOP_OUT)/5_place.png: $(TOP_OUT)/5_place.odb flow/top/image.tcl flow/top/image.py
	$(call run_top_stage,image,STAGE=5_place openroad -exit -no_init flow/top/image.tcl)
	OUT=$(TOP_OUT) STAGE=5_place klayout -zz -r flow/top/image.py

# project checks on the top
top-utilization: $(TOP_OUT)/5_place.odb
	ODB=$< openroad -exit -no_init scripts/eme_top_utilization.tcl

# bump sites for the IR analysis, written into signoff/$(TOP).toml
top-bumps: $(TOP_OUT)/3_pdn.odb
	ODB=$< openroad -exit -no_init scripts/eme_top_bumps.tcl

top-early: $(TOP_OUT)/5_place.odb
	signoff run signoff/$(TOP).toml --early $<

# flat timing of the placed top with the placed tile, wires from placement
top-flat: $(TOP_OUT)/5_place.odb
	@status=0; for corner in SS FF; do \
		CORNER=$$corner TOP_SPEF=$(TOP_OUT)/5_place.spef TILE_SPEF=$(TOP_TILE_VIEWS)/eme_tile.spef \
			sta -no_init -exit scripts/flat_timing.tcl > $(TOP_OUT)/flat_$$corner.log 2>&1 || status=1; \
		grep -E '^(corner|setup_wns|hold_wns|control|feed|return|wrap|neighbor|PASS|FAIL)' $(TOP_OUT)/flat_$$corner.log; \
	done; exit $$status

top-times:
	@for stage in 1_synth views_SS views_FF views_TT 2_floorplan 3_pdn 4_global 5_place; do \
		test -f $(TOP_OUT)/logs/$$stage.seconds && echo "$$stage $$(cat $(TOP_OUT)/logs/$$stage.seconds) s"; \
	done; true
