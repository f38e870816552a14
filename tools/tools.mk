# Tool commands

# Commands that the build runs
DESIGN_TOOLS = gatesyn laypnr poppy eqcheck

comma := ,
empty :=
space := $(empty) $(empty)
join_comma = $(subst $(space),$(comma)$(space),$(strip $(1)))

# Synthesis
SYNTH_THREADS = 4
SYNTHESIZE = gatesyn

# Synthesize one level from its sources and functional constraints
build/%/synth/netlist.v: build/%/synth/inputs.sha
	@echo "synth: $* from $(words $($*_RTL)) sources"
	@$(SYNTHESIZE) --run-record build/$*/synth/run.json tools/synth.tcl \
	  top $* out build/$*/synth threads $(SYNTH_THREADS) \
	  sdc $($*_SDC) sdc_dir $(SIGNOFF_HOME) \
	  files "$($*_RTL)" keep "$($*_UNITS)" blackbox "$($*_BLACKBOX)" resets "$($*_RESETS)" \
	  libs "$(SS_LIBS) $($*_MACRO_LIBS)" lefs "$(TECH_LEF) $(CELL_LEFS) $($*_MACRO_LEFS)" \
	  2>&1 | tee build/$*/synth/synth.log
	@echo "synth: $* checking the log"
	@! grep -E '^(Warning|ERROR): \[(SDC-002|SDC-003|OUT-012)\]' build/$*/synth/synth.log || \
	  { echo "synth: $* has a constraint that fails or matches nothing, or a register without a clock"; exit 1; }
	@grep -E '^Note: \[FLOW-040\]' build/$*/synth/synth.log

# Place and route
# The flow's scripts are OpenROAD Tcl, run by this command.
PNR_THREADS = 4
PNR = laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)

# Fail a layout stage whose log shows a constraint that names nothing
PNR_CONSTRAINT_FAULTS = STA-0366|STA-9730
pnr_check_log = ! grep -E '\[(WARNING|ERROR) ($(PNR_CONSTRAINT_FAULTS))\]' $(1) || \
  { echo "flow: $(1) shows a constraint that names nothing"; exit 1; }

# Simulation
SIMULATE = poppy sim
VERILATE = poppy verilate

# Equivalence
EQUIVALENCE = eqcheck
EQUIV_BUDGET_S = 1800

# Prove a level's synthesized netlist equal to its RTL, from a held reset
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the build folder's real path with its inputs one folder below.
build/%/equiv/verdict.txt: build/%/synth/netlist.v
	@echo "equiv: $* netlist against its RTL"
	@rm -rf build/$*/equiv
	@mkdir -p build/$*/equiv/in
	@$(SYNTHESIZE) ref --top $* $(addprefix --lib ,$(SS_LIBS) $($*_MACRO_LIBS)) $(addprefix --blackbox ,$($*_BLACKBOX)) \
	  -o build/$*/equiv/in/ref.v --findings build/$*/equiv/in/ref.findings $($*_RTL) > build/$*/equiv/ref.log 2>&1 || \
	  { tail -20 build/$*/equiv/ref.log; exit 1; }
	@cp build/$*/synth/netlist.v build/$*/equiv/in/net.v
	@cp -r build/$*/synth/stages build/$*/equiv/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$*'"; \
	   echo "verilog_design2_top: '$*'"; \
	   echo "liberty_files: [$(call join_comma,$(foreach lib,$(SS_LIBS) $($*_MACRO_LIBS),'$(lib)'))]"; \
	   echo "mode: reset"; \
	   echo "reset: {$(subst :,: ,$(call join_comma,$(foreach port,$($*_RESETS),$(port):0)))}"; \
	   echo "reset_cycles: $($*_RESET_CYCLES)"; \
	   echo "unset_registers: chosen_after_reset"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(SYNTH_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > build/$*/equiv/job.yaml
	@cd $$(realpath build/$*/equiv) && { $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.log || tail -20 run.log; test $$status -eq 0; }
	@grep -h 'Verdict' build/$*/equiv/eqcheck.log > $@
