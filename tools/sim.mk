# Simulator commands of the gate-level checks

SIM_THREADS = 4
SIM_SEED = 1

# Run a gate-level testbench: $(1) file list, $(2) top, $(3) macros, $(4) run arguments
# The cell models' specify blocks are left out, so the netlist runs with zero delay from
# an unknown state, in four states.
sim_gates = $(SIMULATE) -f $(1) --top $(2) $(addprefix -D,$(3)) -nospecify \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) $(4)
