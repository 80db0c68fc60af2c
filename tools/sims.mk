# Simulator command lines (included by the Makefile)

SIMULATOR := poppy
SIM_THREADS := 4

# SIM_PRECISION=100fs sets the time precision of every source, so that a half period of 312.5 ps is kept
# whole rather than rounded to 313 ps at the bench's 1 ps. Empty keeps each file's own precision.
SIM_PRECISION ?=
sim_precision = $(if $(SIM_PRECISION),$(if $(filter 100fs,$(SIM_PRECISION)),--timescale-override 1ns/100fs,\
  $(error SIM_PRECISION=$(SIM_PRECISION) is neither empty nor 100fs)))

# $(1) file list, $(2) top modules, $(3) plusargs. Four states, registers start unknown.
run_simulation = $(SIMULATOR) sim -f $(1) $(foreach top,$(2),--top $(top)) --threads $(SIM_THREADS) $(sim_precision) $(3)

# Netlists run without the cell models' timing checks, whose delayed nets stay undriven otherwise
run_gate_simulation = $(SIMULATOR) sim -f $(1) --top $(2) --threads $(SIM_THREADS) -nospecify $(3)

# $(1) file list, $(2) top modules, $(3) plusargs, $(4) activity file, $(5) scope, $(6) window start in ns.
# The activity file (SAIF) covers the scope from the start to the end of the run. Its start is
# given in ticks of the finest precision of the sources, 1 ps for the bench and the cell models, or SIM_PRECISION.
SIM_TICKS_PER_NS = $(if $(SIM_PRECISION),10000,1000)
run_activity_simulation = $(SIMULATOR) sim -f $(1) $(foreach top,$(2),--top $(top)) --threads $(SIM_THREADS) \
  -nospecify $(sim_precision) --activity $(4) --activity-scope $(5) --activity-from $$(( $(6) * $(SIM_TICKS_PER_NS) )) $(3)
