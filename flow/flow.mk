# Place-and-route stages of the tile and the top
#
# Included by the project's Makefile, which gives PNR (the place-and-route tool run on a
# Tcl script) and OPENROAD (for the layout pictures and the check of the hand-off views).

FLOW_THREADS ?= $(or $(PNR_THREADS),4)
FLOW_LEVELS := gpll_tile gpll_engine
FLOW_COMMON := flow/common/kit.tcl flow/common/open.tcl flow/common/regions.tcl flow/common/scan.tcl \
  flow/common/clocks.tcl

gpll_tile_NETLIST ?= build/gpll_tile/synth/gpll_tile.v
gpll_tile_SDC ?= constraints/gpll_tile.func.sdc
gpll_engine_NETLIST ?= build/gpll_engine/synth/gpll_engine.v
gpll_engine_SDC ?= constraints/gpll_engine.func.sdc

# SRAM abstract for the layout, with its supply rails clear of its pins
SRAM_ABSTRACT := build/kit/fakeregfile_128x64.lef
$(SRAM_ABSTRACT): flow/sram_abstract.py $(SRAM_LEF)
	@mkdir -p $(@D)
	@$(PYTHON) flow/sram_abstract.py $(SRAM_LEF) $@

# Tile views for the top, written from the routed tile
TILE_VIEWS := build/gpll_tile/flow/views
TILE_VIEW_FILES := $(TILE_VIEWS)/gpll_tile.lef $(TILE_VIEWS)/gpll_tile_SS.lib $(TILE_VIEWS)/gpll_tile_FF.lib \
  $(TILE_VIEWS)/gpll_tile_TT.lib
gpll_engine_VIEW_FILES := $(TILE_VIEW_FILES) $(SRAM_ABSTRACT)
gpll_engine_VIEWS := FLOW_SRAM_LEF=$(SRAM_ABSTRACT) FLOW_BLOCK_LEF=$(TILE_VIEWS)/gpll_tile.lef \
  FLOW_BLOCK_LIB_SS=$(TILE_VIEWS)/gpll_tile_SS.lib FLOW_BLOCK_LIB_FF=$(TILE_VIEWS)/gpll_tile_FF.lib

# Run one flow script with its level's settings, logging beside the results
# $(1) level, $(2) script, $(3) log name, $(4) extra environment
define flow_run
	@mkdir -p build/$(1)/flow
	@echo "flow: $(1) $(3)"
	@FLOW_DESIGN=$(1) FLOW_RESULTS=build/$(1)/flow FLOW_THREADS=$(FLOW_THREADS) \
	  FLOW_NETLIST=$($(1)_NETLIST) FLOW_SDC=$($(1)_SDC) \
	  FLOW_SETTINGS=flow/$(1)/settings.tcl FLOW_HOOKS=$(FLOW_HOOKS) FLOW_PYTHON=$(PYTHON) $($(1)_VIEWS) $(4) \
	  $(PNR) $(2) > build/$(1)/flow/$(3).log 2>&1 \
	  || { tail -30 build/$(1)/flow/$(3).log; exit 1; }
	@$(call pnr_check_log,build/$(1)/flow/$(3).log)
	@grep '^flow:' build/$(1)/flow/$(3).log || true
endef

# Hooks with the place-and-route tool's own options, sourced by the stages that have them
FLOW_HOOKS ?= tools/hooks

# Scripts that one stage runs besides its own
gpll_engine_10_route_repair_INPUTS := flow/gpll_engine/sram_patches.py

# Content stamp of one stage: its inputs' hashes and the settings that steer it
# $(1) level, $(2) files the stage reads besides its level's scripts, $(3) its hook
flow_stamp = $(call update_stamp,echo 'threads $(FLOW_THREADS) | $($(1)_VIEWS)'; \
  sha256sum $(2) $($(1)_SDC) flow/$(1)/settings.tcl $(FLOW_COMMON) $(SIGNOFF_HOME)/sdc.tcl; \
  cat /dev/null $(wildcard $(FLOW_HOOKS)/$(3).tcl))

# One stage of a level, rerun when the content of its inputs changes
# $(1) level, $(2) stage, $(3) the stage's input file
define flow_stage
build/$(1)/flow/$(2).sha: $(3) $($(1)_VIEW_FILES) FORCE
	@mkdir -p $$(@D)
	@$$(call flow_stamp,$(1),$(3) flow/$(1)/$(2).tcl $(wildcard flow/$(1)/grid.tcl flow/$(1)/clock_ports.tcl) $($(1)_$(2)_INPUTS) $($(1)_VIEW_FILES),$(subst $(firstword $(subst _, ,$(2)))_,,$(2)))

build/$(1)/flow/$(2).odb: build/$(1)/flow/$(2).sha
	$$(call flow_run,$(1),flow/$(1)/$(2).tcl,$(2))
endef

# Stages in order, each with the stage whose database it opens
# The top has an ECO stage on the routed database before the fill.
FLOW_CHAIN := 2_power_grid:1_floorplan 3_scan_swap:2_power_grid 4_global_place:3_scan_swap \
  5_repair:4_global_place 6_detail_place:5_repair 7_clock_tree:6_detail_place \
  8_global_route:7_clock_tree 9_detail_route:8_global_route 10_route_repair:9_detail_route
gpll_tile_FLOW_TAIL := 11_finish:10_route_repair
gpll_engine_FLOW_TAIL := 10_route_eco:10_route_repair 11_finish:10_route_eco
$(foreach level,$(FLOW_LEVELS), \
  $(eval $(call flow_stage,$(level),1_floorplan,$($(level)_NETLIST))) \
  $(foreach pair,$(FLOW_CHAIN) $($(level)_FLOW_TAIL),$(eval $(call flow_stage,$(level),$(word 1,$(subst :, ,$(pair))),\
    build/$(level)/flow/$(word 2,$(subst :, ,$(pair))).odb))))

# Reports, pictures and targets of one level
define flow_level
build/$(1)/flow/6_detail_place.v build/$(1)/flow/6_detail_place.def: build/$(1)/flow/6_detail_place.odb
build/$(1)/flow/8_global_route.def: build/$(1)/flow/8_global_route.odb
build/$(1)/flow/$(1).def build/$(1)/flow/$(1).v: build/$(1)/flow/11_finish.odb

build/$(1)/flow/figures.txt: build/$(1)/flow/6_detail_place.odb flow/common/report.tcl
	$$(call flow_run,$(1),flow/common/report.tcl,report)

build/$(1)/flow/$(1)_placed.png: build/$(1)/flow/6_detail_place.odb flow/common/picture.tcl flow/$(1)/settings.tcl
	$$(call flow_picture,$(1),6_detail_place,$(1)_placed,placed)

build/$(1)/flow/$(1)_routed.png: build/$(1)/flow/11_finish.odb flow/common/picture.tcl flow/$(1)/settings.tcl
	$$(call flow_picture,$(1),$(1),$(1)_routed,routed)

build/$(1)/flow/$(1)_placed_units.png: build/$(1)/flow/6_detail_place.def flow/common/picture_units.tcl \
  flow/common/png_palette.py flow/$(1)/settings.tcl
	$$(call flow_gui_picture,$(1),6_detail_place,$(1)_placed_units,units)

build/$(1)/flow/congestion_grid.txt: build/$(1)/flow/8_global_route.odb flow/common/congestion_grid.tcl
	$$(call flow_run,$(1),flow/common/congestion_grid.tcl,congestion_grid)

build/$(1)/flow/$(1)_congestion.png: build/$(1)/flow/8_global_route.def build/$(1)/flow/congestion_grid.txt \
  flow/common/picture_congestion.tcl flow/common/png_palette.py flow/$(1)/settings.tcl
	$$(call flow_gui_picture,$(1),8_global_route,$(1)_congestion,congestion)

.PHONY: place-$(1) cts-$(1) route-$(1)
place-$(1): build/$(1)/flow/figures.txt build/$(1)/flow/$(1)_placed.png build/$(1)/flow/6_detail_place.v
cts-$(1): build/$(1)/flow/7_clock_tree.odb
route-$(1): build/$(1)/flow/$(1).gds build/$(1)/flow/$(1)_routed.png build/$(1)/flow/$(1)_placed_units.png \
  build/$(1)/flow/$(1)_congestion.png
endef

# Draw a layout from its DEF
# $(1) level, $(2) DEF name, $(3) picture name, $(4) what it shows
define flow_picture
	@echo "flow: $(1) picture of the $(4) layout"
	@FLOW_RESULTS=build/$(1)/flow FLOW_DESIGN=$(1) FLOW_THREADS=$(FLOW_THREADS) FLOW_SETTINGS=flow/$(1)/settings.tcl \
	  FLOW_PICTURE_DEF=build/$(1)/flow/$(2).def FLOW_PICTURE=build/$(1)/flow/$(3).png FLOW_PICTURE_KIND=$(4) \
	  $($(1)_VIEWS) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/common/picture.tcl > build/$(1)/flow/picture_$(4).log 2>&1 \
	  || { tail -20 build/$(1)/flow/picture_$(4).log; exit 1; }
endef

# Draw a layout with the GUI's highlights, heat maps and labels, which need -gui
# The GUI writes every picture in full colour, so each is cut to a palette of 256
# colours, which takes a quarter of the room.
# $(1) level, $(2) DEF name, $(3) picture name, $(4) script picture_$(4).tcl
define flow_gui_picture
	@echo "flow: $(1) picture $(3)"
	@FLOW_RESULTS=build/$(1)/flow FLOW_DESIGN=$(1) FLOW_THREADS=$(FLOW_THREADS) FLOW_SETTINGS=flow/$(1)/settings.tcl \
	  FLOW_PICTURE_DEF=build/$(1)/flow/$(2).def FLOW_PICTURE=build/$(1)/flow/$(3).png \
	  $($(1)_VIEWS) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -gui -exit flow/common/picture_$(4).tcl > build/$(1)/flow/picture_$(4).log 2>&1 \
	  || { tail -20 build/$(1)/flow/picture_$(4).log; exit 1; }
	@grep '^flow:' build/$(1)/flow/picture_$(4).log
	@$(PYTHON) flow/common/png_palette.py build/$(1)/flow/$(3).png
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# Merge the cells' layouts into the routed layout
# The SRAM macro is a model with no layout of its own, so its cell may stay empty.
KLAYOUT ?= klayout
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gpll_tile_GDS_INPUTS :=
gpll_engine_GDS_INPUTS := build/gpll_tile/flow/gpll_tile.gds

define flow_gds
build/$(1)/flow/$(1).gds: build/$(1)/flow/$(1).def build/$(1)/flow/11_finish.odb flow/common/merge_gds.py $($(1)_GDS_INPUTS) $(SRAM_ABSTRACT)
	@echo "flow: $(1) GDS"
	@$(KLAYOUT) -zz -rd design=$(1) -rd def_file=build/$(1)/flow/$(1).def -rd out=$$@ \
	  -rd tech_lef=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  -rd lefs="$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SRAM_ABSTRACT) $(if $($(1)_GDS_INPUTS),$(TILE_VIEWS)/gpll_tile.lef)" \
	  -rd gds="$(KIT_GDS) $($(1)_GDS_INPUTS)" -rd empty_allowed="fakeregfile_128x64" \
	  -rd layer_map=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -r flow/common/merge_gds.py > build/$(1)/flow/gds.log 2>&1 \
	  || { tail -20 build/$(1)/flow/gds.log; exit 1; }
	@grep '^flow:' build/$(1)/flow/gds.log
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_gds,$(level))))

# Hand-off views of each level from its routed layout, one corner a session
# The slow corner's session also writes the abstract and the physical netlist. Only the
# tile, which the top places, gets timing models, and the top's sessions read the tile's
# model of their own corner.
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
view_dir = build/$(1)/flow/views
gpll_tile_VIEW_ENV := FLOW_TIMING_MODEL=1
gpll_engine_VIEW_ENV := FLOW_BLOCK_LIB_TT=$(TILE_VIEWS)/gpll_tile_TT.lib

# Files of one corner's session: $(1) level, $(2) corner
view_corner_files = $(call view_dir,$(1))/$(1)_$(2).spef \
  $(if $(filter gpll_tile,$(1)),$(call view_dir,$(1))/$(1)_$(2).lib) \
  $(if $(filter SS,$(2)),$(call view_dir,$(1))/$(1).lef $(call view_dir,$(1))/$(1)_physical.v)

# Every view of one level: GDS, functional netlist, then the sessions' files
view_files = build/$(1)/flow/$(1).gds build/$(1)/flow/$(1).v \
  $(foreach corner,$(VIEW_CORNERS),$(call view_corner_files,$(1),$(corner))) \
  $(foreach mode,$(VIEW_MODES),$(call view_dir,$(1))/$(1).$(mode).sdc)

define view_corner
$(call view_corner_files,$(1),$(2)) &: build/$(1)/flow/11_finish.odb flow/common/views.tcl
	$$(call flow_run,$(1),flow/common/views.tcl,views_$(2),FLOW_CORNER=$(2) $($(1)_VIEW_ENV))
endef

define view_mode
$(call view_dir,$(1))/$(1).$(2).sdc: build/$(1)/flow/11_finish.odb flow/common/mode_sdc.tcl constraints/$(1).$(2).sdc \
  $(SIGNOFF_HOME)/sdc.tcl
	$$(call flow_run,$(1),flow/common/mode_sdc.tcl,views_$(2),FLOW_MODE=$(2) FLOW_MODE_SDC=constraints/$(1).$(2).sdc $($(1)_VIEW_ENV))
endef

$(foreach level,$(FLOW_LEVELS), \
  $(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(level),$(corner)))) \
  $(foreach mode,$(VIEW_MODES),$(eval $(call view_mode,$(level),$(mode)))))

# Check that every view of a level is there, holds something and reads back
# OpenROAD reads the abstract and the timing models in one session, the functional
# netlist with its parasitics and constraints in another, and the physical netlist in a
# third, so that no view is linked against another of its own level. KLayout reads the
# GDS.
VIEW_CHECK = $(OPENROAD) -no_init -exit flow/checks/views.tcl
gpll_tile_VIEW_LIBS := $(VIEW_CORNERS:%=$(TILE_VIEWS)/gpll_tile_%.lib)
gpll_engine_VIEW_BLOCK := CHECK_BLOCK_LEF=$(TILE_VIEWS)/gpll_tile.lef CHECK_BLOCK_LIB=$(TILE_VIEWS)/gpll_tile_SS.lib

# Run the check on one set of views: $(1) level, $(2) output folder, $(3) GDS, $(4) abstract,
# $(5) timing models, $(6) functional netlist, $(7) physical netlist, $(8) parasitics, $(9) constraints
define view_check
	@mkdir -p $(2)
	@echo "check: views of $(1) in $(2)"
	@status=0; for part in abstract netlist physical; do \
	  FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS) CHECK_LEVEL=$(1) CHECK_PART=$$$$part \
	  CHECK_GDS="$(3)" CHECK_LEF="$(4)" CHECK_LIBS="$(5)" CHECK_NETLIST="$(6)" CHECK_PHYSICAL="$(7)" \
	  CHECK_SPEFS="$(8)" CHECK_SDCS="$(9)" $($(1)_VIEW_BLOCK) \
	  $(VIEW_CHECK) > $(2)/$$$$part.log 2>&1 || status=1; \
	  grep '^check' $(2)/$$$$part.log || tail -5 $(2)/$$$$part.log; \
	  grep -q "^check: $(1) $$$$part passed" $(2)/$$$$part.log || status=1; \
	done; \
	if [ -s "$(3)" ]; then \
	  $(KLAYOUT) -zz -rd gds=$(3) -rd top=$(1) -rd empty_allowed=fakeregfile_128x64 -r flow/checks/views_gds.py \
	    > $(2)/gds.log 2>&1 || status=1; \
	  grep '^check' $(2)/gds.log || tail -5 $(2)/gds.log; \
	else echo "check: $(1) gds FAILED: $(3) is missing or empty"; status=1; fi; \
	if [ $$$$status -ne 0 ]; then echo "check: views of $(1) FAILED"; exit 1; fi; \
	echo "check: views of $(1) passed"
endef

# Views of one level and their check
define view_level
.PHONY: views-$(1)
views-$(1): $(call view_files,$(1))
$(call view_check,$(1),$(call view_dir,$(1))/check,build/$(1)/flow/$(1).gds,$(call view_dir,$(1))/$(1).lef,\
  $($(1)_VIEW_LIBS),build/$(1)/flow/$(1).v,$(call view_dir,$(1))/$(1)_physical.v,\
  $(VIEW_CORNERS:%=$(call view_dir,$(1))/$(1)_%.spef),$(VIEW_MODES:%=$(call view_dir,$(1))/$(1).%.sdc))
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call view_level,$(level))))

# Show the check failing on the tile's views with one timing model emptied and one
# parasitics file taken away: this target passes only if the check fails there
VIEW_BAD := build/check_views_bad
.PHONY: check-views-bad
check-views-bad: $(call view_files,gpll_tile)
	@rm -rf $(VIEW_BAD)
	@mkdir -p $(VIEW_BAD)
	@: > $(VIEW_BAD)/gpll_tile_FF.lib
	@echo "check: views with an empty timing model and a missing parasitics file, which must fail"
	@if $(MAKE) --no-print-directory check-views-bad-run > $(VIEW_BAD)/run.log 2>&1; then \
	  cat $(VIEW_BAD)/run.log; echo "check: the bad views passed"; exit 1; fi
	@grep '^check' $(VIEW_BAD)/run.log
	@grep -q 'gpll_tile_FF.lib is empty' $(VIEW_BAD)/run.log && grep -q 'gpll_tile_TT.spef is missing' $(VIEW_BAD)/run.log || \
	  { echo "check: the check did not name both bad views"; exit 1; }
	@echo "check: the bad views failed as they must"

define view_bad_run
.PHONY: check-views-bad-run
check-views-bad-run:
$(call view_check,gpll_tile,$(VIEW_BAD),build/gpll_tile/flow/gpll_tile.gds,$(TILE_VIEWS)/gpll_tile.lef,\
  $(TILE_VIEWS)/gpll_tile_SS.lib $(TILE_VIEWS)/gpll_tile_TT.lib $(VIEW_BAD)/gpll_tile_FF.lib,\
  build/gpll_tile/flow/gpll_tile.v,$(TILE_VIEWS)/gpll_tile_physical.v,\
  $(TILE_VIEWS)/gpll_tile_SS.spef $(VIEW_BAD)/gpll_tile_TT.spef $(TILE_VIEWS)/gpll_tile_FF.spef,\
  $(VIEW_MODES:%=$(TILE_VIEWS)/gpll_tile.%.sdc))
endef
$(eval $(view_bad_run))

# Floorplan and scan targets on the placed layouts
# The tile's check hands its chain lengths to the top's, which follows chains through
# the tiles.
CHECK_RUN = $(OPENROAD) -no_init -exit flow/check_floorplan.tcl
CHECK_OPEN = CHECK_OPEN_ITEMS=signoff/pending

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: build/gpll_tile/flow/6_detail_place.odb build/gpll_engine/flow/6_detail_place.odb
	@status=0; $(CHECK_OPEN) CHECK_DESIGN=gpll_tile CHECK_DEF=build/gpll_tile/flow/6_detail_place.def \
	  CHECK_SETTINGS=flow/gpll_tile/settings.tcl CHECK_CHAINS_OUT=build/gpll_tile/flow/check_chains.txt \
	  $(CHECK_RUN) > build/gpll_tile/flow/check_floorplan.log 2>&1 || status=$$?; \
	  grep '^check' build/gpll_tile/flow/check_floorplan.log || tail -20 build/gpll_tile/flow/check_floorplan.log; \
	  test $$status -eq 0
	@status=0; $(CHECK_OPEN) CHECK_DESIGN=gpll_engine CHECK_DEF=build/gpll_engine/flow/6_detail_place.def \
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

# Routed check: router violations and routed slack, failing unless signoff/pending lists them
CHECK_ROUTED = $(PYTHON) flow/check_routed.py --pending signoff/pending

.PHONY: check-routed check-routed-bad
check-routed: build/gpll_tile/flow/gpll_tile.def build/gpll_engine/flow/gpll_engine.def
	@status=0; for level in $(FLOW_LEVELS); do \
	  $(CHECK_ROUTED) --level $$level --figures build/$$level/flow/routed_figures.txt || status=1; \
	done; test $$status -eq 0

# Show the check failing on figures with router violations and a hold miss
check-routed-bad:
	@echo "check: routed check on tests/cases/check_routed, which must fail"
	@if $(CHECK_ROUTED) --level gpll_tile --figures tests/cases/check_routed/routed_figures.txt; then \
	  echo "check: the bad figures passed"; exit 1; fi
	@echo "check: the bad figures failed as they must"

# Picture of one pair of SRAM pins with the router checker's markers
# The window holds the pins of net1217 and net1218 on tile 0's result buffer, whose
# patches faced each other on the routed top before the routed stage repacked them.
# PINS_DEF and PINS_REPORT name another layout and its report (the picture before).
PINS_DEF ?= build/gpll_engine/flow/gpll_engine.def
PINS_REPORT ?= build/gpll_engine/flow/route_repair_drc.rpt
PINS_BOX ?= 52.3 156.05 53.3 156.55
PINS_PICTURE ?= build/gpll_engine/flow/gpll_engine_sram_pins.png
.PHONY: picture-sram-pins
picture-sram-pins: $(SRAM_ABSTRACT) $(TILE_VIEWS)/gpll_tile.lef
	@$(KLAYOUT) -zz -rd def_file=$(PINS_DEF) -rd report=$(PINS_REPORT) -rd box="$(PINS_BOX)" -rd layers="M4 V4 M5" \
	  -rd tech_lef=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  -rd lefs="$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SRAM_ABSTRACT) $(TILE_VIEWS)/gpll_tile.lef" \
	  -rd layer_map=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$(PINS_PICTURE) -r flow/common/picture_markers.py
	@$(PYTHON) flow/common/png_palette.py $(PINS_PICTURE)
