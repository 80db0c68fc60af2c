# Simulator command lines (included by the Makefile)

SIMULATOR := poppy
SIM_THREADS := 4

# $(1) file list, $(2) top module, $(3) plusargs. Four states, registers start unknown.
run_simulation = $(SIMULATOR) sim -f $(1) --top $(2) --threads $(SIM_THREADS) $(3)

# Netlists run without the cell models' timing checks, whose delayed nets stay undriven otherwise
run_gate_simulation = $(SIMULATOR) sim -f $(1) --top $(2) --threads $(SIM_THREADS) -nospecify $(3)
