# Scan shift and reset checks on the final netlists

SIM_BUILD = build/simcheck
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

# Final netlists and the flow's chain records
SIM_TILE_NETLIST ?= build/gpll_tile/flow/gpll_tile.v
SIM_TILE_CHAINS ?= build/gpll_tile/flow/scan_chains.txt
SIM_ENGINE_NETLIST ?= build/gpll_engine/flow/gpll_engine.v
SIM_ENGINE_CHAINS ?= build/gpll_engine/flow/scan_chains.txt

# Cell models
SIM_CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
  sim/asap7_cells.v sim/fakeregfile_128x64.v

# Copy a netlist with its cells on the kit's RVT models
# The kit models only its RVT cells, and the L and SL cells of one name share their
# function. The clock gate keeps its name, because the project models it.
sim_cells = sed -E '/^ ICG/!s/^( [A-Za-z0-9]+)_ASAP7_75t_S?L /\1_ASAP7_75t_R /' $(1) > $(2)

# Levels
# The engine's netlist holds the tile as a block, so the tile's netlist runs inside it.
scan_chains_gpll_tile = 8
scan_netlist_gpll_tile = $(SIM_TILE_NETLIST)
scan_record_gpll_tile = $(SIM_TILE_CHAINS)
scan_broken_gpll_tile = 3
scan_chains_gpll_engine = 16
scan_netlist_gpll_engine = $(SIM_ENGINE_NETLIST)
scan_record_gpll_engine = $(SIM_ENGINE_CHAINS)
scan_block_gpll_engine = $(SIM_TILE_NETLIST)
scan_block_record_gpll_engine = $(SIM_TILE_CHAINS)
scan_broken_gpll_engine = 10
xprop_runs_gpll_tile = core
xprop_runs_gpll_engine = both core

.PHONY: check-scan check-scan-bad check-xprop check-xprop-bad

# Prepare a run folder: $(1) level, $(2) folder
define sim_prepare
	@rm -rf $(2)
	@mkdir -p $(2)
	@for input in $(scan_netlist_$(1)) $(scan_block_$(1)); do \
	  test -f $$input || { echo "sim: $(1) FAIL, $$input is missing"; exit 1; }; \
	done
	@echo "sim: $(1) netlist $(scan_netlist_$(1))$(if $(scan_block_$(1)), with block $(scan_block_$(1)))"
	@$(call sim_cells,$(scan_netlist_$(1)),$(2)/netlist.v)
	@$(if $(scan_block_$(1)),$(call sim_cells,$(scan_block_$(1)),$(2)/block.v),true)
endef

# Scan shift through every chain: $(1) level, $(2) folder, $(3) chain to break or nothing
define scan_run
	$(call sim_prepare,$(1),$(2))
	@for input in $(scan_record_$(1)) $(scan_block_record_$(1)); do \
	  test -f $$input || { echo "scan: $(1) FAIL, $$input is missing"; exit 1; }; \
	done
	@$(if $(3),$(PYTHON) tests/scan/break_chain.py --netlist $(2)/netlist.v \
	  $(if $(scan_block_$(1)),--block-netlist $(2)/block.v) --models $(SIM_CELL_MODELS) \
	  --chain $(3) --out $(2)/broken.v && mv $(2)/broken.v $(2)/netlist.v,true)
	@echo "scan: $(1) tracing the chains against $(scan_record_$(1))"
	@$(PYTHON) tests/scan/trace_chains.py --netlist $(2)/netlist.v --record $(scan_record_$(1)) \
	  $(if $(scan_block_$(1)),--block-netlist $(2)/block.v --block-record $(scan_block_record_$(1))) \
	  --models $(SIM_CELL_MODELS) --expect $(2)/expect.txt 2>&1 | tee $(2)/trace.log; \
	  echo $${PIPESTATUS[0]} > $(2)/trace.status
	@printf '%s\n' $(SIM_CELL_MODELS) $(if $(scan_block_$(1)),$(2)/block.v) $(2)/netlist.v tests/scan/scan_tb.sv > $(2)/files.f
	@echo "scan: $(1) shifting"
	@start=$$(date +%s); \
	  $(call sim_gates,$(2)/files.f,scan_tb,SCAN_TOP=$(1) SCAN_CHAINS=$(scan_chains_$(1)),+expect=$(2)/expect.txt) \
	  2>&1 | tee $(2)/sim.log; echo $${PIPESTATUS[0]} > $(2)/sim.status; \
	  echo "scan: $(1) simulated in $$(( $$(date +%s) - start )) s"
endef

# Pass where the trace agrees with the record and every chain shifts
check-scan:
	@failed=""; \
	  for level in gpll_tile gpll_engine; do \
	    if $(MAKE) --no-print-directory scan-$$level; then echo "scan: $$level pass"; \
	    else echo "scan: $$level FAIL"; failed="$$failed $$level"; fi; \
	  done; \
	  test -z "$$failed" || { echo "scan: failed:$$failed"; exit 1; }

.PHONY: scan-gpll_tile scan-gpll_engine scan-bad-gpll_tile scan-bad-gpll_engine
scan-gpll_tile scan-gpll_engine: scan-%:
	$(call scan_run,$*,$(SIM_BUILD)/scan_$*,)
	@test "$$(cat $(SIM_BUILD)/scan_$*/trace.status)" = 0 || { echo "scan: $* FAIL, the trace disagrees with the flow's record"; exit 1; }
	@test "$$(cat $(SIM_BUILD)/scan_$*/sim.status)" = 0 || { echo "scan: $* FAIL, the simulation failed"; exit 1; }
	@grep -q "^scan: all $(scan_chains_$*) chains pass" $(SIM_BUILD)/scan_$*/sim.log || { echo "scan: $* FAIL, no verdict in the log"; exit 1; }

# Pass where a copy with one chain broken fails on that chain alone
check-scan-bad:
	@failed=""; \
	  for level in gpll_tile gpll_engine; do \
	    if $(MAKE) --no-print-directory scan-bad-$$level; then echo "scan: broken $$level seen to fail"; \
	    else echo "scan: broken $$level FAIL, not seen to fail"; failed="$$failed $$level"; fi; \
	  done; \
	  test -z "$$failed" || { echo "scan: failed:$$failed"; exit 1; }

scan-bad-gpll_tile scan-bad-gpll_engine: scan-bad-%:
	$(call scan_run,$*,$(SIM_BUILD)/scan_bad_$*,$(scan_broken_$*))
	@test "$$(cat $(SIM_BUILD)/scan_bad_$*/trace.status)" != 0 || { echo "scan: broken $* traced clean"; exit 1; }
	@test "$$(cat $(SIM_BUILD)/scan_bad_$*/sim.status)" != 0 || { echo "scan: broken $* simulated clean"; exit 1; }
	@grep -q "^scan: chain $(scan_broken_$*) length .* FAIL" $(SIM_BUILD)/scan_bad_$*/sim.log || { echo "scan: broken $* did not fail on chain $(scan_broken_$*)"; exit 1; }
	@test "$$(grep -c '^scan: chain .* pass' $(SIM_BUILD)/scan_bad_$*/sim.log)" = $$(( $(scan_chains_$*) - 1 )) || { echo "scan: broken $* failed on other chains too"; exit 1; }

# Four-state reset run: $(1) level, $(2) folder, $(3) resets, $(4) break the reset pipe
define xprop_run
	$(call sim_prepare,$(1),$(2))
	@$(if $(4),$(PYTHON) tests/xprop/break_reset.py --netlist $(2)/netlist.v --out $(2)/broken.v \
	  && mv $(2)/broken.v $(2)/netlist.v,true)
	@printf '%s\n' $(SIM_CELL_MODELS) $(if $(scan_block_$(1)),$(2)/block.v) $(2)/netlist.v tests/xprop/xprop_$(1:gpll_%=%)_tb.sv > $(2)/files.f
	@echo "xprop: $(1) from an unknown state, resets $(3)"
	@start=$$(date +%s); \
	  $(call sim_gates,$(2)/files.f,xprop_$(1:gpll_%=%)_tb,,+resets=$(3)) \
	  2>&1 | tee $(2)/sim.log; echo $${PIPESTATUS[0]} > $(2)/sim.status; \
	  echo "xprop: $(1) simulated in $$(( $$(date +%s) - start )) s"
endef

# Pass where every control output is known after each reset sequence
check-xprop:
	@failed=""; \
	  for run in $(foreach level,gpll_tile gpll_engine,$(xprop_runs_$(level):%=$(level).%)); do \
	    if $(MAKE) --no-print-directory xprop-run-$$run; then echo "xprop: $$run pass"; \
	    else echo "xprop: $$run FAIL"; failed="$$failed $$run"; fi; \
	  done; \
	  test -z "$$failed" || { echo "xprop: failed:$$failed"; exit 1; }

xprop-run-%: level = $(word 1,$(subst ., ,$*))
xprop-run-%: resets = $(word 2,$(subst ., ,$*))
xprop-run-%:
	$(call xprop_run,$(level),$(SIM_BUILD)/xprop_$*,$(resets),)
	@test "$$(cat $(SIM_BUILD)/xprop_$*/sim.status)" = 0 || { echo "xprop: $* FAIL, the simulation failed"; exit 1; }
	@grep -q "^xprop: pass" $(SIM_BUILD)/xprop_$*/sim.log || { echo "xprop: $* FAIL, no verdict in the log"; exit 1; }

# Pass where a copy with the reset pipe cut leaves control outputs unknown
check-xprop-bad:
	@failed=""; \
	  for level in gpll_tile gpll_engine; do \
	    if $(MAKE) --no-print-directory xprop-bad-$$level; then echo "xprop: broken $$level seen to fail"; \
	    else echo "xprop: broken $$level FAIL, not seen to fail"; failed="$$failed $$level"; fi; \
	  done; \
	  test -z "$$failed" || { echo "xprop: failed:$$failed"; exit 1; }

xprop-bad-gpll_tile xprop-bad-gpll_engine: xprop-bad-%:
	$(call xprop_run,$*,$(SIM_BUILD)/xprop_bad_$*,$(firstword $(xprop_runs_$*)),broken)
	@test "$$(cat $(SIM_BUILD)/xprop_bad_$*/sim.status)" != 0 || { echo "xprop: broken $* simulated clean"; exit 1; }
	@grep -q "^xprop: FAIL, control outputs unknown" $(SIM_BUILD)/xprop_bad_$*/sim.log || { echo "xprop: broken $* failed for another reason"; exit 1; }
