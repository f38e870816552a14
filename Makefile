# Kobellite-GPLL engine build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.SUFFIXES:

# Kit and installed tools
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_HOME ?= /opt/signoff
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
OPENROAD ?= openroad
PYTHON ?= python3

# Slow-corner cells, LVT ahead of SLVT
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
vt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
SS_LIBS = $(call vt_libs,LVT) $(call vt_libs,SLVT)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LIB = $(LIB_DIR)/fakeregfile_128x64.lib
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Share of SLVT cells that the specification allows
SLVT_MAX_PCT = 28

# Sources, as the design descriptions list them
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# Tile level
gpll_tile_RTL := $(call design_files,gpll_tile)
gpll_tile_SDC = constraints/gpll_tile.func.sdc
gpll_tile_UNITS = gpll_lane gpll_regfile gpll_sequencer gpll_packer
gpll_tile_RESETS = rst_n
gpll_tile_RESET_CYCLES = 3
gpll_tile_NETLIST = build/gpll_tile/synth/gpll_tile.v
gpll_tile_PLACED_DEF = build/gpll_tile/flow/6_detail_place.def

# Engine level, with the tile as a black box
gpll_engine_RTL := $(call design_files,gpll_engine)
gpll_engine_SDC = constraints/gpll_engine.func.sdc
gpll_engine_UNITS = gpll_feeder gpll_collector gpll_regblock gpll_control
gpll_engine_BLACKBOX = gpll_tile
gpll_engine_RESETS = rst_n s_axi_aresetn
gpll_engine_RESET_CYCLES = 8
gpll_engine_MACRO_LIBS = $(SRAM_LIB)
gpll_engine_MACRO_LEFS = $(SRAM_LEF)
gpll_engine_NETLIST = build/gpll_engine/synth/gpll_engine.v
gpll_engine_PLACED_DEF = build/gpll_engine/flow/6_detail_place.def

LEVELS = gpll_tile gpll_engine

.PHONY: all synth-tile synth-engine equiv-tile equiv-engine place-tile place-engine route-tile route-engine views test \
        signoff clean FORCE \
        $(LEVELS:%=signoff-bench-%) $(LEVELS:%=signoff-early-%)
all: synth-tile synth-engine

include tools/tools.mk
include tools/sim.mk
include tools/checks.mk
include tools/equiv.mk
-include flow/flow.mk
-include flow/checks.mk
-include tests/checks_sim.mk
-include tests/bench.mk

# Stage stamps
# Each stamp holds a hash of its stage's inputs and is rewritten only when
# that hash changes, so a stage reruns on new content, never on a new date.
update_stamp = { $(1); } > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/%/synth/inputs.sha: FORCE
	@mkdir -p $(@D)
	@test -n "$(strip $($*_RTL))" || { echo "synth: designs/$*.json lists no sources"; exit 1; }
	@$(call update_stamp,echo '$($*_UNITS) | $($*_BLACKBOX) | $($*_RESETS) | $(SYNTH_THREADS)'; \
	  sha256sum $($*_RTL) $($*_SDC) tools/synth.tcl tools/tools.mk $(SIGNOFF_HOME)/sdc.tcl)

# Hand the layout a netlist that changes only with its content
define level_netlist
build/$(1)/synth/$(1).v: build/$(1)/synth/netlist.v FORCE
	@cmp -s $$< $$@ || cp $$< $$@

build/$(1)/synth/vt.checked: build/$(1)/synth/$(1).v
endef
$(foreach level,$(LEVELS),$(eval $(call level_netlist,$(level))))

# Hold the SLVT share to the specification's limit
build/%/synth/vt.checked:
	@share=$$(awk '$$1 == "slvt_share_pct" { print $$2 }' build/$*/synth/vt.txt); \
	  test -n "$$share" || { echo "synth: $* has no SLVT share in vt.txt"; exit 1; }; \
	  echo "synth: $* SLVT share $$share %"; \
	  awk -v share=$$share -v limit=$(SLVT_MAX_PCT) 'BEGIN { exit !(share <= limit) }' || \
	  { echo "synth: $* SLVT share over $(SLVT_MAX_PCT) %"; exit 1; }
	@touch $@

synth-tile: build/gpll_tile/synth/vt.checked
synth-engine: build/gpll_engine/synth/vt.checked

# Equivalence of each synthesized netlist with its RTL
equiv-tile: build/gpll_tile/equiv/verdict.txt
equiv-engine: build/gpll_engine/equiv/verdict.txt

# Placement and routing, by the layout's rules
place-tile: place-gpll_tile
place-engine: place-gpll_engine
route-tile: route-gpll_tile
route-engine: route-gpll_engine

# Hand-off views of both levels, each level's checked once written
views: views-gpll_tile views-gpll_engine

# Sign-off checks that need only the sources
$(LEVELS:%=signoff-bench-%): signoff-bench-%:
	@echo "test: sign-off bench checks of $*"
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/$*.toml --only $(BENCH_CHECKS_$*) --out build/signoff_bench/$*

# Constraints and taps on a level's placed DEF, else on its netlist
$(LEVELS:%=signoff-early-%): signoff-early-%: build/%/synth/vt.checked
	@input=$($*_NETLIST); \
	  if [ -n "$($*_PLACED_DEF)" ] && [ -f "$($*_PLACED_DEF)" ]; then input=$($*_PLACED_DEF); fi; \
	  echo "test: early sign-off of $* on $$input"; \
	  $(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/$*.toml --early $$input --out build/signoff_early/$*

# Each level draws its own mutants: alone on four cores the top's draw took
# 15 minutes and the tile's 6. Coverage runs from the RTL freeze on.
BENCH_CHECKS_gpll_tile = lock,design,bench,mutants,coverage
BENCH_CHECKS_gpll_engine = lock,design,bench,mutants,coverage

# Fail early where a tool that the build runs is missing
OPEN_TOOLS = openroad verilator klayout
.PHONY: check-tools
check-tools:
	@for tool in $(DESIGN_TOOLS) $(OPEN_TOOLS) $(SIGNOFF); do \
	  command -v $$tool > /dev/null || { echo "test: $$tool is not installed"; exit 1; }; \
	done
	@echo "test: every tool is installed"

# What CI runs
# Each step runs even where an earlier one failed, so that every check
# reports, and the target fails if any step did.
TEST_STEPS = $(LEVELS:%=signoff-bench-%) check-throughput check-feeder synth-tile synth-engine equiv-tile equiv-engine \
             place-tile route-tile views-gpll_tile check-views-bad place-engine $(LEVELS:%=signoff-early-%) \
             check-floorplan check-floorplan-bad route-engine check-routed check-routed-bad equiv-routed-tile \
             equiv-routed-engine equiv-routed-bad

test:
	@failed=""; \
	  for step in $(TEST_STEPS); do \
	    echo "test: $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; failed="$$failed $$step"; fi; \
	    echo "test: $$step $$result after $$(( $$(date +%s) - start )) s"; \
	  done; \
	  total=$$(echo $(TEST_STEPS) | wc -w); bad=$$(echo $$failed | wc -w); \
	  echo "test: $$((total - bad)) passed, $$bad failed"; \
	  if [ -n "$$failed" ]; then echo "test: failed:$$failed"; exit 1; fi

# Full sign-off of every level, one run at a time, tile first, then the own checks
# Each step runs even where an earlier one failed, so that every miss reports.
SIGNOFF_STEPS = signoff-gpll_tile signoff-gpll_engine power-report signoff-checks check-scan check-xprop

.PHONY: signoff-gpll_tile signoff-gpll_engine
signoff-gpll_tile: route-gpll_tile views-gpll_tile
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/gpll_tile.toml

signoff-gpll_engine: route-gpll_engine views-gpll_engine
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/gpll_engine.toml

signoff:
	@failed=""; \
	  for step in $(SIGNOFF_STEPS); do \
	    echo "signoff: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; failed="$$failed $$step"; fi; \
	    echo "signoff: $$step $$result"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	  echo "signoff: every step passed"

clean:
	rm -rf $(LEVELS:%=build/%) build/signoff_bench build/signoff_early
