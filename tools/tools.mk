# Tools that run each stage of the flow (included by the Makefile)

SYNTHESIS := gatesyn
LAYOUT := laypnr
VIEWER := openroad

# Versions recorded with every stage stamp, so a new tool rebuilds its stages
TOOL_VERSIONS := $(shell $(SYNTHESIS) --version 2>&1 | head -1; $(LAYOUT) -version 2>&1 | head -1)

run_synthesis = $(SYNTHESIS) tools/synth.tcl
run_layout = $(LAYOUT) -exit -no_splash $(1)
run_picture = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit $(1)
run_measure = $(VIEWER) -no_splash -exit $(1)

# Router commands of the layout tool's own, kept out of the flow scripts
export ROUTE_HOOK := tools/hooks/route.tcl

include tools/equiv.mk
include tools/sims.mk

# Logic of a functional ECO, $(1) source, $(2) netlist: mapped alone to the slow libraries, with no timing
# given, so it is built for area and the layout's repair sizes it in place
run_eco_synthesis = $(SYNTHESIS) --top eco1_logic $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) --threads $(THREADS) \
  $(foreach cell,$(ECO_LOGIC_DONT_USE),--dont-use '$(cell)') --same-polarity -o $(2) $(1) > $(2).log

# Layout tool commands of the ECO stages, kept out of the flow scripts
export ECO_HOOK := tools/hooks/eco.tcl
