# Each stage reruns when the content of what it reads changes: its stamp
# holds a hash of those inputs and is rewritten only when the hash moves.
# OpenROAD stages run 4 threads, so make -j3 keeps within 15 cores.

include flow/top.mk
include flow/handoff.mk

PYTHON ?= python3
export TMPDIR ?= /tmp

TILE := eme_tile
TILE_OUT := build/$(TILE)
TILE_DESIGN ?= designs/$(TILE).json
TILE_RTL = $(shell $(PYTHON) scripts/design_files.py $(TILE_DESIGN))
TILE_FUNC_SDC := constraints/$(TILE).func.sdc
TILE_SHIFT_SDC := constraints/$(TILE).shift.sdc
TILE_CLOCK_PS := 1000
TILE_PLACE_DENSITY := 0.60
# die width in um, from the first full synthesis at 54% utilization
TILE_WIDTH :=

OPENROAD_COMMON := flow/common/platform.tcl flow/common/openroad.tcl
TILE_ENV = OUT=$(TILE_OUT) TOP=$(TILE) SDC=$(TILE_FUNC_SDC) CLOCK_PS=$(TILE_CLOCK_PS) \
	PLACE_DENSITY=$(TILE_PLACE_DENSITY) TILE_WIDTH=$(TILE_WIDTH)

# run a stage, keep its log and its run time
define run_stage
	@mkdir -p $(TILE_OUT)/logs
	@echo "$(TILE) $(1)"
	@start=$$(date +%s); \
	if $(TILE_ENV) $(2) > $(TILE_OUT)/logs/$(1).log 2>&1; then \
		echo "$$(( $$(date +%s) - start ))" > $(TILE_OUT)/logs/$(1).seconds; \
	else \
		grep -E 'FLOW-FAIL|ERROR|Error' $(TILE_OUT)/logs/$(1).log | head -20; \
		tail -5 $(TILE_OUT)/logs/$(1).log; exit 1; \
	fi
endef

FORCE:

.PHONY: FORCE tile-synth tile-floorplan tile-pdn tile-global tile-place tile-cts tile-route \
	tile-eco tile-final tile-views tile-signoff tile-checks tile-pins tile-settings tile-vt tile-scan-shift \
	tile-early tile-bench tile-times

tile-synth: $(TILE_OUT)/1_synth.v
tile-floorplan: $(TILE_OUT)/2_floorplan.odb
tile-pdn: $(TILE_OUT)/3_pdn.odb
tile-global: $(TILE_OUT)/4_global.odb
tile-place: $(TILE_OUT)/5_place.odb
tile-cts: $(TILE_OUT)/6_cts.odb
tile-route: $(TILE_OUT)/7_route.odb
tile-eco: $(TILE_OUT)/7_eco.odb
tile-final: $(TILE_OUT)/8_final.gds
tile-views: $(TILE_OUT)/views/eme_tile.lef

# synthesis reads the RTL files that the design lists, not its bench settings
$(TILE_OUT)/1_synth.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ flow/common/platform.tcl flow/tile/synth.tcl $(TILE_RTL) \
		-- CLOCK_PS=$(TILE_CLOCK_PS) "RTL=$(TILE_RTL)"
$(TILE_OUT)/1_synth.v: $(TILE_OUT)/1_synth.stamp
	$(call run_stage,1_synth,RTL_FILES="$(TILE_RTL)" yosys -c flow/tile/synth.tcl)

$(TILE_OUT)/2_floorplan.stamp: $(TILE_OUT)/1_synth.v FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(OPENROAD_COMMON) flow/tile/floorplan.tcl flow/tile/scan_swap.tcl \
		flow/tile/pins.tcl -- TILE_WIDTH=$(TILE_WIDTH)
$(TILE_OUT)/2_floorplan.odb: $(TILE_OUT)/2_floorplan.stamp
	$(call run_stage,2_floorplan,openroad -exit -no_init flow/tile/floorplan.tcl)

$(TILE_OUT)/3_pdn.stamp: $(TILE_OUT)/2_floorplan.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(OPENROAD_COMMON) flow/tile/pdn.tcl
$(TILE_OUT)/3_pdn.odb: $(TILE_OUT)/3_pdn.stamp
	$(call run_stage,3_pdn,openroad -exit -no_init flow/tile/pdn.tcl)

$(TILE_OUT)/4_global.stamp: $(TILE_OUT)/3_pdn.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(OPENROAD_COMMON) flow/tile/global.tcl flow/tile/scan_stitch.tcl \
		$(TILE_FUNC_SDC) -- PLACE_DENSITY=$(TILE_PLACE_DENSITY)
$(TILE_OUT)/4_global.odb: $(TILE_OUT)/4_global.stamp
	$(call run_stage,4_global,openroad -exit -no_init flow/tile/global.tcl)

$(TILE_OUT)/5_place.stamp: $(TILE_OUT)/4_global.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(OPENROAD_COMMON) flow/tile/place.tcl flow/tile/feed_through.tcl \
		scripts/vt_share.tcl $(TILE_FUNC_SDC)
$(TILE_OUT)/5_place.odb: $(TILE_OUT)/5_place.stamp
	$(call run_stage,5_place,openroad -exit -no_init flow/tile/place.tcl)

$(TILE_OUT)/6_cts.stamp: $(TILE_OUT)/5_place.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(OPENROAD_COMMON) flow/tile/corners.tcl flow/tile/cts.tcl $(TILE_FUNC_SDC)
$(TILE_OUT)/6_cts.odb: $(TILE_OUT)/6_cts.stamp
	$(call run_stage,6_cts,openroad -exit -no_init flow/tile/cts.tcl)

$(TILE_OUT)/7_route.stamp: $(TILE_OUT)/6_cts.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(OPENROAD_COMMON) flow/tile/corners.tcl flow/tile/route.tcl $(TILE_FUNC_SDC)
$(TILE_OUT)/7_route.odb: $(TILE_OUT)/7_route.stamp
	$(call run_stage,7_route,openroad -exit -no_init flow/tile/route.tcl)

# the last setup misses mended on the routed database by flavor swaps
$(TILE_OUT)/7_eco.stamp: $(TILE_OUT)/7_route.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(OPENROAD_COMMON) flow/tile/corners.tcl flow/common/names.tcl flow/tile/extract.tcl \
		flow/tile/eco.tcl $(TILE_FUNC_SDC)
$(TILE_OUT)/7_eco.odb: $(TILE_OUT)/7_eco.stamp
	$(call run_stage,7_extract,openroad -exit -no_init flow/tile/extract.tcl)
	$(call run_stage,7_eco,openroad -exit -no_init flow/tile/eco.tcl)

# final database, netlist, parasitics and timing, then the GDS merged with
# the kit's cell layouts
$(TILE_OUT)/8_final.stamp: $(TILE_OUT)/7_eco.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(OPENROAD_COMMON) flow/tile/corners.tcl flow/tile/final.tcl \
		flow/tile/gds.py scripts/vt_share.tcl $(TILE_FUNC_SDC)
$(TILE_OUT)/8_final.gds: $(TILE_OUT)/8_final.stamp
	$(call run_stage,8_final,openroad -exit -no_init flow/tile/final.tcl)
	$(call run_stage,8_gds,klayout -zz -r flow/tile/gds.py)

# views for the top, one corner a session
$(TILE_OUT)/views/views.stamp: $(TILE_OUT)/8_final.gds FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(TILE_OUT)/8_final.odb $(TILE_OUT)/8_final.spef $(OPENROAD_COMMON) \
		flow/tile/corners.tcl flow/tile/views.tcl $(TILE_FUNC_SDC)
$(TILE_OUT)/views/eme_tile.lef: $(TILE_OUT)/views/views.stamp
	$(call run_stage,views_SS,CORNER=SS openroad -exit -no_init flow/tile/views.tcl)
	$(call run_stage,views_FF,CORNER=FF openroad -exit -no_init flow/tile/views.tcl)
	$(call run_stage,views_TT,CORNER=TT openroad -exit -no_init flow/tile/views.tcl)

# project checks on the tile
tile-checks: tile-pins tile-settings tile-vt tile-scan-shift

tile-pins: $(TILE_OUT)/2_floorplan.odb
	DB=$< openroad -exit -no_init scripts/pin_twins.tcl

tile-settings: $(TILE_OUT)/4_global.odb
	DB=$< FLOORPLAN_DB=$(TILE_OUT)/2_floorplan.odb openroad -exit -no_init scripts/tile_settings.tcl

tile-vt: $(TILE_OUT)/4_global.odb
	DB=$< openroad -exit -no_init scripts/vt_share.tcl

tile-scan-shift: $(TILE_OUT)/4_global.odb
	$(PYTHON) scripts/scan_shift.py --odb $< --top $(TILE) --out $(TILE_OUT)/scan_shift

SIGNOFF_OUT ?= build/signoff
# whole runs write their figures to runs/signoff.csv, to be committed with the run's record
SIGNOFF_RECORD ?= --record

tile-early: $(TILE_OUT)/4_global.odb
	signoff run signoff/$(TILE).toml --early $< --out $(SIGNOFF_OUT)/$(TILE).early

tile-bench:
	signoff run signoff/$(TILE).toml --only lock,design,bench --out $(SIGNOFF_OUT)/$(TILE).bench

# the whole sign-off of the routed tile takes tens of minutes; its log stays
# beside the report
tile-signoff: $(TILE_OUT)/8_final.gds
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$(TILE).toml -j 4 $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$(TILE) > $(SIGNOFF_OUT)/$(TILE).log 2>&1; \
		status=$$?; tail -3 $(SIGNOFF_OUT)/$(TILE).log; exit $$status

tile-image: $(TILE_OUT)/5_place.png

$(TILE_OUT)/5_place.png: $(TILE_OUT)/5_place.odb flow/top/image.tcl flow/top/image.py
	OUT=$(TILE_OUT) STAGE=5_place openroad -exit -no_init flow/top/image.tcl > $(TILE_OUT)/logs/image.log 2>&1
	OUT=$(TILE_OUT) STAGE=5_place klayout -zz -r flow/top/image.py

tile-times:
	@for stage in 1_synth 2_floorplan 3_pdn 4_global 5_place 6_cts 7_route 8_final 8_gds views_SS views_FF views_TT; do \
		test -f $(TILE_OUT)/logs/$$stage.seconds && echo "$$stage $$(cat $(TILE_OUT)/logs/$$stage.seconds) s"; \
	done; true

# Every level from its RTL to GDS, then sign-off of both levels and the
# project's own checks, each step run whatever the one before gave; the
# tile's and the top's steps run side by side once both levels are built,
# and the last line counts them.
SIGNOFF_TILE_STEPS := tile-signoff tile-pins tile-settings tile-vt tile-scan-shift four-state
SIGNOFF_TOP_STEPS := top-signoff top-flat top-skew top-utilization top-vt top-scan-shift top-settings top-channels
define signoff_steps
	@for step in $(1); do \
		if $(MAKE) --no-print-directory $$step > $(SIGNOFF_OUT)/steps/$$step.log 2>&1; then \
			echo "SIGNOFF STEP PASS $$step"; touch $(SIGNOFF_OUT)/steps/$$step.pass; \
		else \
			echo "SIGNOFF STEP FAIL $$step"; tail -5 $(SIGNOFF_OUT)/steps/$$step.log; touch $(SIGNOFF_OUT)/steps/$$step.fail; \
		fi; \
	done
endef
.PHONY: signoff signoff-top-build signoff-tile signoff-top
signoff:
	@rm -rf $(SIGNOFF_OUT)/steps && mkdir -p $(SIGNOFF_OUT)/steps
	$(call signoff_steps,tile-views)
	@$(MAKE) --no-print-directory -j2 signoff-tile signoff-top-build
	@$(MAKE) --no-print-directory signoff-top
	@passed=$$(ls $(SIGNOFF_OUT)/steps | grep -c '\.pass$$'); failed=$$(ls $(SIGNOFF_OUT)/steps | grep -c '\.fail$$'); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# The top's levels check needs the tile's own verdict on the same GDS, so
# the tile's sign-off runs beside the top's build and the top's after both.
signoff-top-build:
	$(call signoff_steps,top-final)

signoff-tile:
	$(call signoff_steps,$(SIGNOFF_TILE_STEPS))

signoff-top:
	$(call signoff_steps,$(SIGNOFF_TOP_STEPS))

# continuous integration: two groups side by side, every step runs, and the
# last line counts them
CI_OUT := build/ci
CI_TILE_STEPS := tile-global tile-early tile-pins tile-settings tile-vt tile-scan-shift top-settings
CI_OTHER_STEPS := top-early-synth top-bench tile-bench model-tests four-state

define ci_steps
	@for step in $(1); do \
		if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then \
			echo "CI PASS $$step"; touch $(CI_OUT)/$$step.pass; \
		else \
			echo "CI FAIL $$step"; tail -30 $(CI_OUT)/$$step.log; touch $(CI_OUT)/$$step.fail; \
		fi; \
	done
endef

.PHONY: ci ci-tile ci-other top-bench top-early-synth model-tests
ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory -j2 SIGNOFF_OUT=$(CI_OUT)/signoff ci-tile ci-other
	@passed=$$(ls $(CI_OUT) | grep -c '\.pass$$'); failed=$$(ls $(CI_OUT) | grep -c '\.fail$$'); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# The top's floorplan takes the tile's views from its globally placed
# database. Its synthesis comes first in the other group, long before the
# tile's steps reach it.
ci-tile: export TOP_TILE_ODB = $(TILE_OUT)/4_global.odb
ci-tile:
	$(call ci_steps,$(CI_TILE_STEPS))

ci-other:
	$(call ci_steps,$(CI_OTHER_STEPS))

# the top's bench covers the RTL of both levels, so its coverage stands for both
top-bench:
	signoff run signoff/eme_top.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/eme_top.bench

# the top level is held to its constraints on its synthesized netlist
top-early-synth: build/eme_top/1_synth.v
	signoff run signoff/eme_top.toml --early $< --out $(SIGNOFF_OUT)/eme_top.early

model-tests:
	$(PYTHON) -m pytest tests/model -q

# four-state reset simulation on a flat netlist of the RTL
.PHONY: four-state
four-state:
	$(PYTHON) scripts/four_state.py
