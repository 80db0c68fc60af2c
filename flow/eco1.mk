# Functional ECO 1 (the row limit) on the routed database of the base grade (included by the Makefile)
# The base grade is rebuilt from the frozen RTL in its own folder, and the ECO edits a copy of its final
# database in BUILD. The patched RTL and bench are copies in BUILD/src, so rtl/ and tb/ stay as released.

ECO_BASE := build/$(BASE_GRADE)
export ECO_DIR := $(BUILD)/eco
ECO_SOURCES := $(BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
RTL_FILES := $(ECO_SOURCES)/rtl/tcd_pkg.sv \
  $(filter-out %/tcd_pkg.sv,$(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(sort $(wildcard rtl/*.sv))))
BENCH_DIR := $(ECO_SOURCES)/tb
DESIGN_JSON := design_$(GRADE).json
CHECK_DEFS := $(BUILD)/final.def
SKEW_DEFS := $(BUILD)/final.def
EARLY_DEF := $(BUILD)/final.def
# The new scan flip-flops, as release 1.0's scan insertion gives them
ECO_FLOP := SDFHx1_ASAP7_75t_R
ECO_LOGIC_DONT_USE := SDF* DFF* ICG* DHL* DLL* $(SYNTH_DONT_USE_CELLS)

.PHONY: eco-sources base eco-logic eco-plan eco eco-route frozen-check
eco-sources:
	$(call stage,eco_sources,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(ECO_PATCHES),, \
	  rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES) && cp -r rtl tb $(ECO_SOURCES) && \
	  for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_SOURCES) < $$patch || exit 1; done, \
	  $(ECO_SOURCES)/rtl/tcd_suppress.sv $(ECO_SOURCES)/tb/tcd_tb.sv)

synth: eco-sources

# The patched RTL's netlist is the reference of the equivalence checks, so every build makes it.
all: synth
equiv: synth

base:
	$(MAKE) GRADE=$(BASE_GRADE) gds

eco-logic:
	$(call stage,eco_logic,flow/eco1_logic.sv,$(SLOW_LIB_FILES) $(ECO_LOGIC_DONT_USE), \
	  mkdir -p $(ECO_DIR) && $(call run_eco_synthesis,flow/eco1_logic.sv,$(ECO_DIR)/logic.v), \
	  $(ECO_DIR)/logic.v)

eco-plan: base eco-logic
	$(call stage,eco_plan,scripts/eco_plan.py scripts/def_reader.py $(ECO_BASE)/final.def $(ECO_DIR)/logic.v \
	  $(ECO_BASE)/reports/scan_chains.rpt,$(ECO_FLOP) $(SLOW_LIB_FILES), \
	  mkdir -p $(REPORT_DIR) && $(PYTHON_EXE) scripts/eco_plan.py --def $(ECO_BASE)/final.def --logic $(ECO_DIR)/logic.v \
	    --liberty $(SLOW_LIB_FILES) --scan-report $(ECO_BASE)/reports/scan_chains.rpt --flop $(ECO_FLOP) \
	    --tcl $(ECO_DIR)/plan.tcl --record $(ECO_DIR)/plan.json --scan-report-out $(REPORT_DIR)/scan_chains.rpt, \
	  $(ECO_DIR)/plan.tcl $(REPORT_DIR)/scan_chains.rpt)

# The edit, legalization, repair and global route
eco: eco-plan
	$(call stage,eco,flow/setup.tcl flow/rc.tcl flow/timing.tcl flow/eco.tcl flow/eco_lock.tcl $(ECO_HOOK) $(FUNC_SDC) $(ECO_BASE)/9_final.odb $(ECO_DIR)/plan.tcl, \
	  $(TIMING_CORNERS) $(FAST_LIB_FILES) $(CLOCK_WIRE_LAYER) $(SETUP_MARGIN) $(HOLD_MARGIN) $(LAYOUT_DONT_USE_CELLS) $(FILL_CELLS), \
	  ECO_BASE_DB=$(ECO_BASE)/9_final.odb ECO_PLAN=$(ECO_DIR)/plan.tcl CORNERS="$(TIMING_CORNERS)" \
	    $(call run_layout,flow/eco.tcl), \
	  $(ECO_DIR)/eco_grt.odb $(ECO_DIR)/start_state.tcl)

# Detailed routing, repair, fill and the final views
fill: eco
	$(call stage,eco_route,flow/setup.tcl flow/rc.tcl flow/timing.tcl flow/eco_route.tcl flow/eco_lock.tcl $(ECO_HOOK) $(FUNC_SDC) \
	  $(ECO_DIR)/eco_grt.odb $(ECO_DIR)/start_state.tcl, \
	  $(TIMING_CORNERS) $(FAST_LIB_FILES) $(ROUTE_TIME_LIMIT) $(SETUP_MARGIN) $(HOLD_MARGIN) $(LAYOUT_DONT_USE_CELLS) $(FILL_CELLS), \
	  CORNERS="$(TIMING_CORNERS)" $(call run_layout,flow/eco_route.tcl), \
	  $(BUILD)/9_final.odb $(BUILD)/final.def $(BUILD)/final.v $(ECO_DIR)/changes.txt)

# The frozen table's exceptions, written from the edit's changes; the committed copy must equal them
ECO_FROZEN := signoff/$(GRADE)_frozen.toml
frozen-check: fill
	@$(PYTHON_EXE) scripts/eco_frozen.py --level $(GRADE) --changes $(ECO_DIR)/changes.txt --plan $(ECO_DIR)/plan.json \
	  --start $(ECO_BASE)/final.def --fill $(FILL_CELLS) --out $(ECO_DIR)/frozen.toml
	@diff -u $(ECO_FROZEN) $(ECO_DIR)/frozen.toml && echo "frozen table equals $(ECO_FROZEN)"

gds: fill
	$(call stage,gds,flow/gds.py $(BUILD)/final.def,, \
	  $(PYTHON_EXE) flow/gds.py $(BUILD)/final.def $(BUILD)/$(DESIGN_TOP).gds, \
	  $(BUILD)/$(DESIGN_TOP).gds)

# The ECO's cells are marked in the picture of its final layout
picture: fill
	$(call stage,picture,flow/picture_eco.tcl $(BUILD)/final.def $(ECO_DIR)/changes.txt,, \
	  PICTURE_DEF=$(BUILD)/final.def PICTURE=$(BUILD)/$(GRADE)_cells.png PICTURE_MARK=$(ECO_DIR)/changes.txt \
	    $(call run_picture,flow/picture_eco.tcl), \
	  $(BUILD)/$(GRADE)_cells.png)

final_picture: fill
	$(call stage,final_picture,flow/picture.tcl $(BUILD)/final.def,, \
	  PICTURE_DEF=$(BUILD)/final.def PICTURE=$(BUILD)/tcd_final.png $(call run_picture,flow/picture.tcl), \
	  $(BUILD)/tcd_final.png)

# The ECO's changes by class and the keep loop's slack before and after
.PHONY: eco-record
eco-record: fill
	@$(PYTHON_EXE) scripts/eco_record.py --eco-dir $(ECO_DIR) --fill $(FILL_CELLS) | tee $(REPORT_DIR)/eco_record.rpt; \
	exit $${PIPESTATUS[0]}

# The second random seed leaves the sign-off bench list, which holds 12 runs, for the row limit's run
BENCH_EXTRA_RUNS := idle:"+test=idle +gate_check" queue:"+test=queue" random2:"+test=random +seed=2"
