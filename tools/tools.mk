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
