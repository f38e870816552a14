# Tool commands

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
EQUIVALENCE = eqcheck --config
