# Equivalence of the routed netlists

EQUIV_ROUTED = build/equiv_routed
FUNCTIONAL_NETLIST = $(PYTHON) flow/functional_netlist.py

gpll_tile_ROUTED_NETLIST ?= build/gpll_tile/flow/gpll_tile.v
gpll_engine_ROUTED_NETLIST ?= build/gpll_engine/flow/gpll_engine.v
gpll_tile_EQUIV_STAGES ?= build/gpll_tile/synth/stages
gpll_engine_EQUIV_STAGES ?= build/gpll_engine/synth/stages

# Tile scan inputs at the top
# The RTL ties every tile's scan_in to zero, and the routed top drives it from
# the chains. With scan_en held at 0 that data reaches no functional flop of the
# tile, and the tile's own routed check covers its inside, so the functional copy
# ties the pins to zero as the RTL does.
gpll_tile_TIE_LOW =
gpll_engine_TIE_LOW = gpll_tile.scan_in

# Output whose driver becomes an inverter in the copy that must fail
gpll_tile_EQUIV_BAD = rb_wen=INVxp67_ASAP7_75t_L
gpll_engine_EQUIV_BAD = seg_req_valid=INVxp67_ASAP7_75t_L

# Prove a functional copy of a routed netlist equal to the RTL with scan off
# $(1) level, $(2) run folder, $(3) netlist, $(4) further options of the copy
# The scan outputs come off both sides, because the RTL ties them to zero while
# the netlist drives them from the chains. The inner stages of synthesis still
# guide the search on the routed netlist, and halved the tile's run.
define equiv_routed_run
	@echo "equiv: $(1) routed netlist $(3) against its RTL"
	@rm -rf $(2)
	@mkdir -p $(2)/in
	@$(SYNTHESIZE) ref --top $(1) $(addprefix --lib ,$(SS_LIBS) $($(1)_MACRO_LIBS)) $(addprefix --blackbox ,$($(1)_BLACKBOX)) \
	  --remove-port scan_out -o $(2)/in/ref.v --findings $(2)/in/ref.findings $($(1)_RTL) > $(2)/ref.log 2>&1 || \
	  { tail -20 $(2)/ref.log; exit 1; }
	@$(FUNCTIONAL_NETLIST) --netlist $(3) --out $(2)/in/net.v --drop-output scan_out \
	  $(addprefix --tie-low ,$($(1)_TIE_LOW)) --boxes $(2)/in/ref.v.boxes $(4) | tee $(2)/netlist.log
	@cp -r $($(1)_EQUIV_STAGES) $(2)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: [$(call join_comma,$(foreach lib,$(SS_LIBS) $($(1)_MACRO_LIBS),'$(lib)'))]"; \
	   echo "mode: reset"; \
	   echo "reset: {$(subst :,: ,$(call join_comma,$(foreach port,$($(1)_RESETS),$(port):0)))}"; \
	   echo "reset_cycles: $($(1)_RESET_CYCLES)"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "unset_registers: chosen_after_reset"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(SYNTH_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > $(2)/job.yaml
	@start=$$(date +%s); cd $$(realpath $(2)) && { $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	  status=$$?; echo $$status > status.txt; echo "equiv: $(1) checker exit $$status after $$(( $$(date +%s) - start )) s"; \
	  grep -h 'Verdict' eqcheck.log || tail -20 run.log; }
endef

# Routed check of one level, and its failing copy
# $(1) level
define equiv_routed_level
$(EQUIV_ROUTED)/$(1)/verdict.txt: $($(1)_ROUTED_NETLIST) build/$(1)/synth/netlist.v flow/functional_netlist.py tools/equiv.mk
	$$(call equiv_routed_run,$(1),$(EQUIV_ROUTED)/$(1),$($(1)_ROUTED_NETLIST))
	@test "$$$$(cat $(EQUIV_ROUTED)/$(1)/status.txt)" = 0
	@grep -h 'Verdict' $(EQUIV_ROUTED)/$(1)/eqcheck.log > $$@

# Pass only where the checker proves the copy with one inverted output different
.PHONY: equiv-routed-bad-$(1)
equiv-routed-bad-$(1): $($(1)_ROUTED_NETLIST) build/$(1)/synth/netlist.v
	$$(call equiv_routed_run,$(1),$(EQUIV_ROUTED)/$(1)_bad,$($(1)_ROUTED_NETLIST),--swap-driver $($(1)_EQUIV_BAD))
	@test "$$$$(cat $(EQUIV_ROUTED)/$(1)_bad/status.txt)" = 1 || \
	  { echo "equiv: $(1) copy with an inverted output was not found different"; exit 1; }
	@echo "equiv: $(1) copy with an inverted output failed as it must"
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_routed_level,$(level))))

.PHONY: equiv-routed-tile equiv-routed-engine equiv-routed-bad
equiv-routed-tile: $(EQUIV_ROUTED)/gpll_tile/verdict.txt
equiv-routed-engine: $(EQUIV_ROUTED)/gpll_engine/verdict.txt
equiv-routed-bad: equiv-routed-bad-gpll_tile
