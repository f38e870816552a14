# Own sign-off checks on the routed layouts

CHECKS_DIR := build/checks
CHECK_THREADS ?= 4
CHECK_TILE_COUNT = 8
CHECK_MODES = func shift
CHECK_CORNERS = SS FF

# Inputs
# Each level's whole sign-off run is read where it has been made, else the flow's
# own results. The flow writes one set of parasitics for both corners. Run the
# checks in a make call of their own after the sign-off runs, so that these
# choices see the files.
check_pick = $(if $(wildcard $(1)),$(1),$(2))
CHECK_TILE_NETLIST ?= $(call check_pick,build/signoff/gpll_tile/layout/final.v,build/gpll_tile/flow/gpll_tile.v)
CHECK_TOP_NETLIST ?= $(call check_pick,build/signoff/gpll_engine/layout/final.v,build/gpll_engine/flow/gpll_engine.v)
CHECK_TILE_DEF ?= $(call check_pick,build/signoff/gpll_tile/layout/final.def,build/gpll_tile/flow/gpll_tile.def)
CHECK_TOP_DEF ?= $(call check_pick,build/signoff/gpll_engine/layout/final.def,build/gpll_engine/flow/gpll_engine.def)
CHECK_TILE_LEF ?= build/gpll_tile/flow/views/gpll_tile.lef
CHECK_TILE_IR ?= build/signoff/gpll_tile/ir
CHECK_TOP_IR ?= build/signoff/gpll_engine/ir
$(foreach corner,$(CHECK_CORNERS), \
  $(eval CHECK_TILE_SPEF_$(corner) ?= \
    $(call check_pick,build/signoff/gpll_tile/parasitics/$(corner).spef,build/gpll_tile/flow/gpll_tile.spef)) \
  $(eval CHECK_TOP_SPEF_$(corner) ?= \
    $(call check_pick,build/signoff/gpll_engine/parasitics/$(corner).spef,build/gpll_engine/flow/gpll_engine.spef)))

# Cells of each corner, LVT and SLVT, and the SRAM's typical view
CHECK_LIBS_SS = $(SS_LIBS) $(SRAM_LIB)
CHECK_LIBS_FF = $(subst _SS_,_FF_,$(SS_LIBS)) $(SRAM_LIB)
CHECK_IR_LIBERTY = $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
CHECK_POWER_RAILS = VDD

# Targets of the specification
CHECK_UTILIZATION_PCT = 72
CHECK_CHANNEL_UM = 10
CHECK_IR_DROP_PCT = 3
CHECK_SLVT_PCT = $(SLVT_MAX_PCT)

# The outline at freeze is 2:1 within 5 %
CHECK_ASPECT_TOLERANCE = 0.1

.PHONY: flat-timing check-layout check-vt check-ir check-clocks signoff-checks \
        flat-timing-bad check-layout-bad check-vt-bad check-ir-bad check-clocks-bad checks-bad

# Time one mode at one corner in a session of its own
# $(1) output folder, $(2) design, $(3) mode, $(4) corner, $(5) netlists, $(6) top parasitics,
# $(7) constraints, $(8) block module, $(9) block parasitics, $(10) block instances
define check_timing_run
	@mkdir -p $(1)
	@echo "check: timing of $(2) in $(3) at $(4)"
	@FLOW_HOME=$(FLOW_HOME) CHECK_DESIGN=$(2) CHECK_MODE=$(3) CHECK_CORNER=$(4) CHECK_OUT=$(1) \
	  CHECK_THREADS=$(CHECK_THREADS) CHECK_LIBS="$(CHECK_LIBS_$(4))" CHECK_NETLISTS="$(5)" CHECK_SPEF=$(6) \
	  CHECK_SDC="$(7)" CHECK_BLOCK=$(8) CHECK_BLOCK_SPEF=$(9) CHECK_BLOCK_COUNT=$(10) \
	  $(CHECK_TIMER) flow/checks/timing.tcl > $(1)/timing.log 2>&1 \
	  || { grep '^timing:' $(1)/timing.log; tail -5 $(1)/timing.log; exit 1; }
	@grep -E '^timing: (netlist|parasitics|setup_wns|hold_wns|clock )' $(1)/timing.log
endef

# Flat sessions: the top's netlist with the tile's linked into each instance
# A session reruns when the content of its inputs changes. The checks never
# build a layout: a missing input fails the stamp.
define check_flat_session
check_inputs_$(1)_$(2) = $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_TILE_SPEF_$(2)) $(CHECK_TOP_SPEF_$(2)) \
  constraints/gpll_engine.$(1).sdc $(SIGNOFF_HOME)/sdc.tcl flow/checks/timing.tcl

$(CHECKS_DIR)/timing/$(1)_$(2)/inputs.sha: FORCE
	@mkdir -p $$(@D)
	@$$(call update_stamp,echo '$$(check_inputs_$(1)_$(2))'; sha256sum $$(check_inputs_$(1)_$(2)))

$(CHECKS_DIR)/timing/$(1)_$(2)/timing.txt: $(CHECKS_DIR)/timing/$(1)_$(2)/inputs.sha
	$$(call check_timing_run,$$(@D),gpll_engine,$(1),$(2),$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST),$(CHECK_TOP_SPEF_$(2)),constraints/gpll_engine.$(1).sdc,gpll_tile,$(CHECK_TILE_SPEF_$(2)),$(CHECK_TILE_COUNT))
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call check_flat_session,$(mode),$(corner)))))
CHECK_SESSIONS = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/timing/$(mode)_$(corner)))

# Judge the flat sessions' slack and clock trees
CHECK_SRAM_NOTE = The SRAM macro has a typical view only, which is timed at both corners with the \
  constraints' 10 % derate, so its paths are estimates.
flat-timing: $(CHECK_SESSIONS:%=%/timing.txt)
	@$(PYTHON) flow/checks/timing_verdict.py timing --title "Flat timing of gpll_engine with 8 tiles" \
	  --note "$(CHECK_SRAM_NOTE)" --out $(CHECKS_DIR)/flat_timing.rst $(CHECK_SESSIONS)

check-clocks: $(CHECK_SESSIONS:%=%/timing.txt)
	@$(PYTHON) flow/checks/timing_verdict.py clocks --title "Clock trees of gpll_engine with 8 tiles" \
	  --out $(CHECKS_DIR)/clocks.rst $(CHECK_SESSIONS)

# Utilization, channels and outline of the routed layouts
check-layout:
	@mkdir -p $(CHECKS_DIR)
	@echo "check: layout of $(CHECK_TILE_DEF) and $(CHECK_TOP_DEF)"
	@status=0; FLOW_HOME=$(FLOW_HOME) CHECK_BLOCK=gpll_tile CHECK_BLOCK_LEF=$(CHECK_TILE_LEF) CHECK_UTILIZATION=$(CHECK_UTILIZATION_PCT) \
	  CHECK_TILE_DEF=$(CHECK_TILE_DEF) CHECK_TOP_DEF=$(CHECK_TOP_DEF) CHECK_ASPECT_TOLERANCE=$(CHECK_ASPECT_TOLERANCE) \
	  CHECK_CHANNEL_LIMIT=$(CHECK_CHANNEL_UM) $(CHECK_TIMER) flow/checks/layout.tcl > $(CHECKS_DIR)/layout.log 2>&1 \
	  || status=$$?; \
	  grep '^check' $(CHECKS_DIR)/layout.log || tail -5 $(CHECKS_DIR)/layout.log; \
	  test $$status -eq 0 && grep -q '^check: layout passed' $(CHECKS_DIR)/layout.log

# SLVT share of each final netlist and of the whole engine
check-vt:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) flow/checks/vt_share.py --tile $(CHECK_TILE_NETLIST) --top $(CHECK_TOP_NETLIST) \
	  --tile-module gpll_tile --top-module gpll_engine --tile-count $(CHECK_TILE_COUNT) \
	  --limit-pct $(CHECK_SLVT_PCT) --out $(CHECKS_DIR)/vt_share.rst

# Static drop of the tile on top of the top's drop at the tile
check-ir:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) flow/checks/ir_drop.py --tile-ir $(CHECK_TILE_IR) --top-ir $(CHECK_TOP_IR) \
	  --tile-instances 'g_tile\[\d+\]\.u_tile' --tile-count $(CHECK_TILE_COUNT) --liberty $(CHECK_IR_LIBERTY) \
	  --power $(CHECK_POWER_RAILS) --limit-pct $(CHECK_IR_DROP_PCT) --out $(CHECKS_DIR)/ir_drop.rst

# Run every check, each even where an earlier one failed
CHECK_STEPS = flat-timing check-clocks check-layout check-vt check-ir
signoff-checks:
	@failed=""; \
	  for step in $(CHECK_STEPS); do \
	    echo "check: $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; failed="$$failed $$step"; fi; \
	    echo "check: $$step $$result after $$(( $$(date +%s) - start )) s"; \
	  done; \
	  total=$$(echo $(CHECK_STEPS) | wc -w); bad=$$(echo $$failed | wc -w); \
	  echo "check: $$((total - bad)) passed, $$bad failed"; \
	  test -z "$$failed"

# Bad inputs, on which each check must fail
# Each target passes only where its check fails on the bad case and reaches its verdict.
BAD_CASES := tests/cases
check_must_fail = if $(1) > $(2) 2>&1; then cat $(2); echo "check: the bad case passed"; exit 1; fi; \
  grep '^check' $(2); grep -q '$(strip $(3))' $(2) || { echo "check: the check did not reach its verdict"; exit 1; }; \
  echo "check: the bad case failed as it must"

BAD_TOP_NETLISTS = $(BAD_CASES)/flat_timing/bad_block.v $(BAD_CASES)/flat_timing/bad_top.v
BAD_TOP_SPEF = $(BAD_CASES)/flat_timing/bad_top.spef
BAD_BLOCK_SPEF = $(BAD_CASES)/flat_timing/bad_block.spef
BAD_TOP_SDC = $(BAD_CASES)/flat_timing/bad_top.sdc

flat-timing-bad:
	$(call check_timing_run,$(CHECKS_DIR)/bad/flat_timing,bad_top,func,SS,$(BAD_TOP_NETLISTS),$(BAD_TOP_SPEF),$(BAD_TOP_SDC),bad_block,$(BAD_BLOCK_SPEF),2)
	@$(call check_must_fail,$(PYTHON) flow/checks/timing_verdict.py timing --title "Flat timing of the bad top" \
	  --out $(CHECKS_DIR)/bad/flat_timing.rst $(CHECKS_DIR)/bad/flat_timing,$(CHECKS_DIR)/bad/flat_timing.log,FAIL func SS: setup)

# The bad top's clock tree against a slew limit that it cannot meet
check-clocks-bad:
	$(call check_timing_run,$(CHECKS_DIR)/bad/clocks,bad_top,func,SS,$(BAD_TOP_NETLISTS),$(BAD_TOP_SPEF),$(BAD_TOP_SDC) $(BAD_CASES)/check_clocks/slew_limit.sdc,bad_block,$(BAD_BLOCK_SPEF),2)
	@$(call check_must_fail,$(PYTHON) flow/checks/timing_verdict.py clocks --title "Clock trees of the bad top" \
	  --out $(CHECKS_DIR)/bad/clocks.rst $(CHECKS_DIR)/bad/clocks,$(CHECKS_DIR)/bad/clocks.log,pins of the clk tree over)

check-layout-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@echo "check: layout check on $(BAD_CASES)/check_layout, which must fail"
	@$(call check_must_fail,FLOW_HOME=$(FLOW_HOME) CHECK_BLOCK=gpll_tile \
	  CHECK_BLOCK_LEF=$(BAD_CASES)/check_layout/bad_tile.lef CHECK_UTILIZATION=$(CHECK_UTILIZATION_PCT) \
	  CHECK_TILE_DEF=$(BAD_CASES)/check_layout/bad_tile.def CHECK_TOP_DEF=$(BAD_CASES)/check_layout/bad_top.def \
	  CHECK_ASPECT_TOLERANCE=$(CHECK_ASPECT_TOLERANCE) CHECK_CHANNEL_LIMIT=$(CHECK_CHANNEL_UM) \
	  $(CHECK_TIMER) flow/checks/layout.tcl,$(CHECKS_DIR)/bad/layout.log,check: layout FAILED)

check-vt-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@echo "check: SLVT share on $(BAD_CASES)/check_vt, which must fail"
	@$(call check_must_fail,$(PYTHON) flow/checks/vt_share.py --tile $(BAD_CASES)/check_vt/bad_tile.v \
	  --top $(BAD_CASES)/check_vt/bad_top.v --tile-module gpll_tile --top-module gpll_engine \
	  --tile-count $(CHECK_TILE_COUNT) --limit-pct $(CHECK_SLVT_PCT) --out $(CHECKS_DIR)/bad/vt_share.rst,$(CHECKS_DIR)/bad/vt_share.log,SLVT share FAILED)

check-ir-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@echo "check: IR drop on $(BAD_CASES)/check_ir, which must fail"
	@$(call check_must_fail,$(PYTHON) flow/checks/ir_drop.py --tile-ir $(BAD_CASES)/check_ir/tile \
	  --top-ir $(BAD_CASES)/check_ir/top --tile-instances 'g_tile\[\d+\]\.u_tile' --tile-count $(CHECK_TILE_COUNT) \
	  --liberty $(CHECK_IR_LIBERTY) --power $(CHECK_POWER_RAILS) --limit-pct $(CHECK_IR_DROP_PCT) --out $(CHECKS_DIR)/bad/ir_drop.rst,$(CHECKS_DIR)/bad/ir_drop.log,IR drop FAILED)

checks-bad: flat-timing-bad check-clocks-bad check-layout-bad check-vt-bad check-ir-bad

# Workload power of both levels at SS and TT
# Sign-off reports power at TT only. These runs read its layout databases, extracted
# wires and activity files, so that the slow corner is counted on the same inputs, and
# the TT run can be compared with sign-off's own figure. Each tile counts with its own
# run at the same corner, and each SRAM with the limits' figure on top of its Liberty.
POWER_SIGNOFF ?= build/signoff
POWER_DIR = $(CHECKS_DIR)/power
POWER_CORNERS = SS TT
POWER_MACRO_MW := $(shell sed -n 's/^macro_mw\.fakeregfile_128x64 *= *//p' signoff/gpll_engine.limits.toml)
power_inputs = $(POWER_SIGNOFF)/$(1)/layout/final.odb $(POWER_SIGNOFF)/$(1)/parasitics/$(2).spef \
  $(POWER_SIGNOFF)/$(1)/activity/activity.tcl
gpll_engine_POWER_BLOCK = $(POWER_DIR)/gpll_tile_$(1).summary.txt $(TILE_VIEWS)/gpll_tile_$(1).lib
gpll_engine_POWER_ENV = POWER_BLOCK=gpll_tile POWER_BLOCK_LIBS=$(TILE_VIEWS)/gpll_tile_$(1).lib \
  POWER_BLOCK_SUMMARY=$(POWER_DIR)/gpll_tile_$(1).summary.txt POWER_MACRO_MW=$(POWER_MACRO_MW)

# One level at one corner: $(1) level, $(2) corner
define power_run
$(POWER_DIR)/$(1)_$(2).summary.txt: flow/checks/power.tcl constraints/$(1).func.sdc $(call power_inputs,$(1),$(2)) \
  $(call $(1)_POWER_BLOCK,$(2))
	@mkdir -p $(POWER_DIR)
	@echo "power: $(1) at $(2) from $(POWER_SIGNOFF)/$(1)"
	@FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(CHECK_THREADS) FLOW_CORNER=$(2) POWER_LEVEL=$(1) POWER_OUT=$(POWER_DIR) \
	  POWER_DB=$(word 1,$(call power_inputs,$(1),$(2))) POWER_SPEF=$(word 2,$(call power_inputs,$(1),$(2))) \
	  POWER_ACTIVITY=$(word 3,$(call power_inputs,$(1),$(2))) POWER_SDC=constraints/$(1).func.sdc \
	  $(call $(1)_POWER_ENV,$(2)) $(OPENROAD) -no_init -exit flow/checks/power.tcl > $(POWER_DIR)/$(1)_$(2).log 2>&1 \
	  || { grep -v STA-1212 $(POWER_DIR)/$(1)_$(2).log | tail -5; exit 1; }
	@cat $$@
endef
$(foreach level,$(LEVELS),$(foreach corner,$(POWER_CORNERS),$(eval $(call power_run,$(level),$(corner)))))

.PHONY: power-report
power-report: $(foreach level,$(LEVELS),$(POWER_CORNERS:%=$(POWER_DIR)/$(level)_%.summary.txt))
