# Place-and-route stages of the tile and the top
#
# Included by the project's Makefile, which gives PNR (the place-and-route tool run on a
# Tcl script) and OPENROAD (for the layout picture).

FLOW_THREADS ?= $(or $(PNR_THREADS),4)
FLOW_STAGES := 1_floorplan 2_power_grid 3_scan_swap 4_global_place 5_repair 6_detail_place
FLOW_COMMON := flow/common/kit.tcl flow/common/open.tcl flow/common/regions.tcl flow/common/scan.tcl

gpll_tile_NETLIST ?= build/gpll_tile/synth/gpll_tile.v
gpll_tile_SDC ?= constraints/gpll_tile.func.sdc
gpll_engine_NETLIST ?= build/gpll_engine/synth/gpll_engine.v
gpll_engine_SDC ?= constraints/gpll_engine.func.sdc

# Tile views for the top (from the placed tile until the tile routes)
TILE_VIEWS := build/gpll_tile/flow/views
TILE_VIEW_FILES := $(TILE_VIEWS)/gpll_tile.lef $(TILE_VIEWS)/gpll_tile_SS.lib $(TILE_VIEWS)/gpll_tile_FF.lib \
  $(TILE_VIEWS)/gpll_tile_TT.lib
gpll_engine_VIEWS := FLOW_BLOCK_LEF=$(TILE_VIEWS)/gpll_tile.lef \
  FLOW_BLOCK_LIB_SS=$(TILE_VIEWS)/gpll_tile_SS.lib FLOW_BLOCK_LIB_FF=$(TILE_VIEWS)/gpll_tile_FF.lib

# Run one flow script with its level's settings, logging beside the results
# $(1) level, $(2) script, $(3) log name, $(4) extra environment
define flow_run
	@mkdir -p build/$(1)/flow
	@echo "flow: $(1) $(3)"
	@FLOW_DESIGN=$(1) FLOW_RESULTS=build/$(1)/flow FLOW_THREADS=$(FLOW_THREADS) \
	  FLOW_NETLIST=$($(1)_NETLIST) FLOW_SDC=$($(1)_SDC) \
	  FLOW_SETTINGS=flow/$(1)/settings.tcl $($(1)_VIEWS) $(4) \
	  $(PNR) $(2) > build/$(1)/flow/$(3).log 2>&1 \
	  || { tail -30 build/$(1)/flow/$(3).log; exit 1; }
	@grep '^flow:' build/$(1)/flow/$(3).log || true
endef

# Stage rules of one level
define flow_level
build/$(1)/flow/1_floorplan.odb: $$($(1)_NETLIST) $$($(1)_SDC) flow/$(1)/1_floorplan.tcl flow/$(1)/settings.tcl $$(FLOW_COMMON) $(2)
	$$(call flow_run,$(1),flow/$(1)/1_floorplan.tcl,1_floorplan)

build/$(1)/flow/2_power_grid.odb: build/$(1)/flow/1_floorplan.odb flow/$(1)/2_power_grid.tcl
	$$(call flow_run,$(1),flow/$(1)/2_power_grid.tcl,2_power_grid)

build/$(1)/flow/3_scan_swap.odb: build/$(1)/flow/2_power_grid.odb flow/$(1)/3_scan_swap.tcl
	$$(call flow_run,$(1),flow/$(1)/3_scan_swap.tcl,3_scan_swap)

build/$(1)/flow/4_global_place.odb: build/$(1)/flow/3_scan_swap.odb flow/$(1)/4_global_place.tcl
	$$(call flow_run,$(1),flow/$(1)/4_global_place.tcl,4_global_place)

build/$(1)/flow/5_repair.odb: build/$(1)/flow/4_global_place.odb flow/$(1)/5_repair.tcl
	$$(call flow_run,$(1),flow/$(1)/5_repair.tcl,5_repair)

build/$(1)/flow/6_detail_place.odb: build/$(1)/flow/5_repair.odb flow/$(1)/6_detail_place.tcl
	$$(call flow_run,$(1),flow/$(1)/6_detail_place.tcl,6_detail_place)

build/$(1)/flow/figures.txt: build/$(1)/flow/6_detail_place.odb flow/common/report.tcl
	$$(call flow_run,$(1),flow/common/report.tcl,report)

build/$(1)/flow/$(1).png: build/$(1)/flow/6_detail_place.odb flow/common/picture.tcl flow/$(1)/settings.tcl
	@echo "flow: $(1) picture"
	@FLOW_RESULTS=build/$(1)/flow FLOW_DESIGN=$(1) FLOW_THREADS=$(FLOW_THREADS) FLOW_SETTINGS=flow/$(1)/settings.tcl \
	  $$($(1)_VIEWS) QT_QPA_PLATFORM=offscreen \
	  $$(OPENROAD) -no_init -exit flow/common/picture.tcl > build/$(1)/flow/picture.log 2>&1 \
	  || { tail -20 build/$(1)/flow/picture.log; exit 1; }

.PHONY: place-$(1)
place-$(1): build/$(1)/flow/figures.txt build/$(1)/flow/$(1).png
endef

$(eval $(call flow_level,gpll_tile,))
$(eval $(call flow_level,gpll_engine,$(TILE_VIEW_FILES)))

# Tile views, one corner a session
$(TILE_VIEWS)/gpll_tile.lef: build/gpll_tile/flow/6_detail_place.odb flow/common/views.tcl
	$(call flow_run,gpll_tile,flow/common/views.tcl,views_SS,FLOW_CORNER=SS)

$(TILE_VIEWS)/gpll_tile_SS.lib: $(TILE_VIEWS)/gpll_tile.lef

$(TILE_VIEWS)/gpll_tile_FF.lib: build/gpll_tile/flow/6_detail_place.odb flow/common/views.tcl
	$(call flow_run,gpll_tile,flow/common/views.tcl,views_FF,FLOW_CORNER=FF)

$(TILE_VIEWS)/gpll_tile_TT.lib: build/gpll_tile/flow/6_detail_place.odb flow/common/views.tcl
	$(call flow_run,gpll_tile,flow/common/views.tcl,views_TT,FLOW_CORNER=TT)

# Floorplan and scan targets on the placed layouts
# The tile's check hands its chain lengths to the top's, which follows chains through
# the tiles.
CHECK_RUN = $(OPENROAD) -no_init -exit flow/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: build/gpll_tile/flow/6_detail_place.odb build/gpll_engine/flow/6_detail_place.odb
	@status=0; CHECK_DESIGN=gpll_tile CHECK_DEF=build/gpll_tile/flow/6_detail_place.def \
	  CHECK_SETTINGS=flow/gpll_tile/settings.tcl CHECK_CHAINS_OUT=build/gpll_tile/flow/check_chains.txt \
	  $(CHECK_RUN) > build/gpll_tile/flow/check_floorplan.log 2>&1 || status=$$?; \
	  grep '^check' build/gpll_tile/flow/check_floorplan.log || tail -20 build/gpll_tile/flow/check_floorplan.log; \
	  test $$status -eq 0
	@status=0; CHECK_DESIGN=gpll_engine CHECK_DEF=build/gpll_engine/flow/6_detail_place.def \
	  CHECK_SETTINGS=flow/gpll_engine/settings.tcl CHECK_BLOCK_LEF=$(TILE_VIEWS)/gpll_tile.lef \
	  CHECK_BLOCK_CHAINS=build/gpll_tile/flow/check_chains.txt \
	  $(CHECK_RUN) > build/gpll_engine/flow/check_floorplan.log 2>&1 || status=$$?; \
	  grep '^check' build/gpll_engine/flow/check_floorplan.log || tail -20 build/gpll_engine/flow/check_floorplan.log; \
	  test $$status -eq 0

# Show the check failing on a small bad layout: this target passes only if it fails there
check-floorplan-bad:
	@mkdir -p build/check_floorplan
	@echo "check: floorplan check on tests/cases/check_floorplan, which must fail"
	@status=0; CHECK_DESIGN=gpll_tile CHECK_DEF=tests/cases/check_floorplan/bad_tile.def \
	  CHECK_SETTINGS=tests/cases/check_floorplan/bad_tile_settings.tcl \
	  $(CHECK_RUN) > build/check_floorplan/bad_tile.log 2>&1 || status=$$?; \
	  grep '^check' build/check_floorplan/bad_tile.log || tail -20 build/check_floorplan/bad_tile.log; \
	  if [ $$status -eq 0 ]; then echo "check: the bad layout passed"; exit 1; fi; \
	  grep -q '^check: gpll_tile FAILED' build/check_floorplan/bad_tile.log || { echo "check: the check did not run to its verdict"; exit 1; }
	@echo "check: the bad layout failed as it must"
