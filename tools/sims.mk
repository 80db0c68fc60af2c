# Simulator command lines (included by the Makefile)

SIMULATOR := poppy
SIM_THREADS := 4

# $(1) file list, $(2) top modules, $(3) plusargs. Four states, registers start unknown.
run_simulation = $(SIMULATOR) sim -f $(1) $(foreach top,$(2),--top $(top)) --threads $(SIM_THREADS) $(3)

# Netlists run without the cell models' timing checks, whose delayed nets stay undriven otherwise
run_gate_simulation = $(SIMULATOR) sim -f $(1) --top $(2) --threads $(SIM_THREADS) -nospecify $(3)

# $(1) file list, $(2) top modules, $(3) plusargs, $(4) activity file, $(5) scope, $(6) window start in ns.
# The activity file (SAIF) covers the scope from the start to the end of the run. Its start is
# given in ticks of the finest precision of the sources, 1 ps for the bench and the cell models.
SIM_TICKS_PER_NS := 1000
run_activity_simulation = $(SIMULATOR) sim -f $(1) $(foreach top,$(2),--top $(top)) --threads $(SIM_THREADS) \
  -nospecify --activity $(4) --activity-scope $(5) --activity-from $$(( $(6) * $(SIM_TICKS_PER_NS) )) $(3)
