# Build of tcd from RTL to GDS, for one speed grade
# GRADE=tcd (the default) is release 1.0 at 1.5 GHz; GRADE=tcd_1g6 is the 1.6 GHz grade. Each grade has its own
# build folder, functional SDC, sign-off configuration and flow settings (flow/grade_GRADE.mk, read after
# flow/config.mk). GRADE=tcd_eco1 and GRADE=tcd_1g6_eco1 are the levels of functional ECO 1, made on the
# routed database of their base grade (flow/eco1.mk).
GRADE ?= tcd
GRADES := tcd tcd_1g6 tcd_eco1 tcd_1g6_eco1
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is not one of: $(GRADES))
endif

BASE_GRADE := $(patsubst %_eco1,%,$(GRADE))
ECO_LEVEL := $(filter %_eco1,$(GRADE))

include flow/config.mk
-include flow/grade_$(BASE_GRADE).mk
include tools/tools.mk

SHELL := /bin/bash
BUILD ?= build/$(GRADE)
SIGNOFF_CONFIG := signoff/$(GRADE).toml
DESIGN_JSON ?= design.json
EARLY_OUT ?= build/flow/$(GRADE)/early
RTL_FILES ?= rtl/tcd_pkg.sv $(filter-out rtl/tcd_pkg.sv,$(sort $(wildcard rtl/*.sv)))

export DESIGN_TOP
export RESULT_DIR := $(BUILD)
export REPORT_DIR := $(BUILD)/reports
export FUNC_SDC := constraints/$(BASE_GRADE)_func.sdc
export SHIFT_SDC := constraints/tcd_shift.sdc
PYTHON_EXE ?= python3

.PHONY: all synth floorplan scan pdn place cts grt route recover fill gds checks placed-checks picture final_picture early clean
all: picture gds final_picture

# Each stage runs again only when the content of its inputs, its settings or the tools change.
# The stamp BUILD/STAGE.hash keeps their hash; the run time goes to BUILD/reports/STAGE.time.
# $(1) stage, $(2) input files, $(3) settings, $(4) command, $(5) files that the stage must leave
define stage
	@mkdir -p $(BUILD)/logs $(REPORT_DIR)
	@sum=$$( { cat $(2); echo '$(3) $(4) $(TOOL_VERSIONS)'; } | sha256sum | cut -c1-64 ); \
	if [ "$$sum" = "$$(cat $(BUILD)/$(1).hash 2>/dev/null)" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(BUILD)/$(1).hash; echo "$(1): running"; start=$$(date +%s); \
	  ( $(4) ) > $(BUILD)/logs/$(1).log 2>&1 || { echo "$(1) failed: $(BUILD)/logs/$(1).log"; exit 1; }; \
	  for file in $(5); do [ -s $$file ] || { echo "$(1) left no $$file"; exit 1; }; done; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(REPORT_DIR)/$(1).time; \
	  echo "$$sum" > $(BUILD)/$(1).hash; \
	fi
endef

synth:
	$(call stage,synth,tools/synth.tcl $(RTL_FILES) $(FUNC_SDC), \
	  $(SYNTH_DONT_USE_CELLS) $(CLOCK_GATE_CELL) $(SYNTH_EFFORT) $(SLOW_LIB_FILES) $(MACRO_LIB_FILES), \
	  SYNTH_DIR=$(BUILD)/synth RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	  SYNTH_LIBS="$(SLOW_LIB_FILES)" $(run_synthesis), \
	  $(BUILD)/synth/synth.v)

ifeq ($(ECO_LEVEL),)
floorplan: synth
	$(call stage,floorplan,flow/setup.tcl flow/scan_cells.tcl flow/floorplan.tcl $(BUILD)/synth/synth.v $(PIN_FOOTPRINT), \
	  $(DIE_AREA) $(CORE_AREA) $(PIN_FOOTPRINT) $(LINE_BUFFER_STACK_HEIGHT) $(MACRO_HALO) \
	  $(MACRO_CHANNEL) $(TAP_DISTANCE) $(TAP_CELL) $(PIN_LAYER_HORIZONTAL) $(PIN_LAYER_VERTICAL), \
	  SYNTH_NETLIST=$(BUILD)/synth/synth.v $(call run_layout,flow/floorplan.tcl), \
	  $(BUILD)/2_floorplan.odb)

scan: floorplan
	$(call stage,scan,flow/setup.tcl flow/scan_cells.tcl flow/scan.tcl $(BUILD)/2_floorplan.odb,, \
	  $(call run_layout,flow/scan.tcl), \
	  $(BUILD)/3_scan.odb $(BUILD)/3_scan.v)

pdn: scan
	$(call stage,pdn,flow/setup.tcl flow/pdn.tcl $(BUILD)/3_scan.odb, \
	  $(POWER_NET) $(GROUND_NET) $(PDN_MACRO_HALO), \
	  $(call run_layout,flow/pdn.tcl), \
	  $(BUILD)/4_pdn.odb)

place: pdn
	$(call stage,place,flow/setup.tcl flow/rc.tcl flow/place.tcl flow/stitch.tcl $(FUNC_SDC) $(BUILD)/4_pdn.odb, \
	  $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(PLACE_DENSITY) $(SETUP_MARGIN) $(MACRO_CHANNEL_BLOCKAGE) $(PORT_BUFFER_CELL) $(LAYOUT_DONT_USE_CELLS) $(PLACE_DONT_USE_CELLS) $(LOCKUP_CELL) $(SCAN_RING_CHAIN) $(CTS_SINK_CLUSTER_SIZE), \
	  $(call run_layout,flow/place.tcl), \
	  $(BUILD)/5_place.odb $(BUILD)/placed.def $(REPORT_DIR)/scan_chains.rpt)

cts: place
	$(call stage,cts,flow/setup.tcl flow/rc.tcl flow/timing.tcl flow/cts.tcl $(FUNC_SDC) $(BUILD)/5_place.odb, \
	  $(TIMING_CORNERS) $(FAST_LIB_FILES) $(ROOT_GATE_PATTERN) $(CLOCK_WIRE_LAYER) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_MAX_SKEW) \
	  $(CTS_SINK_CLUSTER_SIZE) $(CTS_SINK_CLUSTER_DIAMETER) $(SRAM_CLOCK_LEAD) $(SRAM_CLOCK_SPACING) $(SETUP_MARGIN) $(HOLD_MARGIN) $(LAYOUT_DONT_USE_CELLS), \
	  CORNERS="$(TIMING_CORNERS)" $(call run_layout,flow/cts.tcl), \
	  $(BUILD)/6_cts.odb $(BUILD)/cts.def)

grt: cts
	$(call stage,grt,flow/setup.tcl flow/rc.tcl flow/timing.tcl flow/grt.tcl $(FUNC_SDC) $(BUILD)/6_cts.odb, \
	  $(TIMING_CORNERS) $(FAST_LIB_FILES) $(CLOCK_WIRE_LAYER) $(ROUTE_LAYER_ADJUSTMENT) $(SETUP_MARGIN) $(HOLD_MARGIN) $(SCAN_ENABLE_REPAIR) $(LAYOUT_DONT_USE_CELLS), \
	  CORNERS="$(TIMING_CORNERS)" $(call run_layout,flow/grt.tcl), \
	  $(BUILD)/7_grt.odb $(BUILD)/route.guide)

route: grt
	$(call stage,route,flow/setup.tcl flow/rc.tcl flow/timing.tcl flow/drt.tcl $(ROUTE_HOOK) $(FUNC_SDC) $(BUILD)/7_grt.odb, \
	  $(TIMING_CORNERS) $(FAST_LIB_FILES) $(ROUTE_TIME_LIMIT) $(SETUP_MARGIN) $(HOLD_MARGIN) $(LAYOUT_DONT_USE_CELLS), \
	  CORNERS="$(TIMING_CORNERS)" $(call run_layout,flow/drt.tcl), \
	  $(BUILD)/8_route.odb)

recover: route
	$(call stage,recover,flow/setup.tcl flow/rc.tcl flow/timing.tcl flow/recover.tcl $(FUNC_SDC) $(BUILD)/8_route.odb, \
	  $(TIMING_CORNERS) $(FAST_LIB_FILES) $(TYPICAL_LIB_FILES) $(SETUP_MARGIN) $(HOLD_MARGIN) $(LAYOUT_DONT_USE_CELLS) \
	  $(RECOVERY_SETUP_MARGIN) $(RECOVERY_LAST_PATTERN) $(RECOVERY_LAST_GUARD) $(RECOVERY_ROUNDS) $(RECOVERY_MIN_SWAPS), \
	  CORNERS="$(TIMING_CORNERS)" $(call run_layout,flow/recover.tcl), \
	  $(BUILD)/8_recover.odb $(REPORT_DIR)/recover.rpt)

fill: recover
	$(call stage,fill,flow/setup.tcl flow/timing.tcl flow/fill.tcl $(BUILD)/8_recover.odb, \
	  $(FILL_CELLS) $(POWER_NET) $(GROUND_NET), \
	  $(call run_layout,flow/fill.tcl), \
	  $(BUILD)/9_final.odb $(BUILD)/final.def $(BUILD)/final.v)

gds: fill
	$(call stage,gds,flow/gds.py $(BUILD)/final.def,, \
	  $(PYTHON_EXE) flow/gds.py $(BUILD)/final.def $(BUILD)/$(DESIGN_TOP).gds, \
	  $(BUILD)/$(DESIGN_TOP).gds)

picture: place
	$(call stage,picture,flow/picture.tcl $(BUILD)/placed.def,, \
	  PICTURE_DEF=$(BUILD)/placed.def PICTURE=$(BUILD)/tcd_placed.png $(call run_picture,flow/picture.tcl), \
	  $(BUILD)/tcd_placed.png)

final_picture: fill
	$(call stage,final_picture,flow/picture.tcl $(BUILD)/final.def,, \
	  PICTURE_DEF=$(BUILD)/final.def PICTURE=$(BUILD)/tcd_final.png $(call run_picture,flow/picture.tcl), \
	  $(BUILD)/tcd_final.png)

else
include flow/eco1.mk
endif

# The project's own measurements on the placed layout, the tree and the final layout
CHECK_PYTHON ?= python3
CHECK_DEFS ?= $(BUILD)/placed.def $(wildcard $(BUILD)/final.def)
SKEW_DEFS ?= $(BUILD)/cts.def $(wildcard $(BUILD)/final.def)

# Floorplan and scan targets of the placed layout alone, for CI
placed-checks: place
	$(MAKE) checks CHECK_DEFS=$(BUILD)/placed.def SKEW_DEFS=

checks:
	@mkdir -p $(REPORT_DIR)
	@status=0; \
	start=$(UTILIZATION_PLACED_MIN); end=$(UTILIZATION_PLACED_MAX); \
	for def in $(CHECK_DEFS); do \
	  echo "== $$def"; \
	  if [ $$def = $(BUILD)/final.def ]; then end=$(UTILIZATION_CEILING); fi; \
	  $(CHECK_PYTHON) scripts/utilization.py $$def --min $$start --max $$end || status=1; \
	  $(CHECK_PYTHON) scripts/scan_chains.py $$def --chains $(SCAN_CHAINS) --spread $(SCAN_SPREAD) || status=1; \
	  $(CHECK_PYTHON) scripts/vt_shares.py $$def --max-slvt $(SLVT_CEILING) --min-rvt $(RVT_FLOOR) || status=1; \
	  $(CHECK_PYTHON) scripts/floorplan_check.py $$def --halo $(MACRO_HALO) --aspect $(ASPECT_RATIO) --die $(DIE_AREA) --core $(CORE_AREA) --top-layer $(TOP_SIGNAL_LAYER) || status=1; \
	done; \
	for def in $(SKEW_DEFS); do \
	  echo "== $$def"; \
	  log=$(REPORT_DIR)/clock_skew_$$(basename $$def .def).log; \
	  CHECK_DEF=$$def $(call run_measure,scripts/clock_skew.tcl) > $$log 2>&1 || status=1; \
	  grep -E 'registers|SRAM clock pins|clock skew' $$log; \
	done; \
	if [ $$status -eq 0 ]; then echo "checks PASS"; else echo "checks FAIL"; fi; \
	exit $$status

# Constraints and taps of the placed layout against the specification's limits
EARLY_DEF ?= $(BUILD)/placed.def
early: $(if $(ECO_LEVEL),fill,place)
	$(call stage,early,$(SIGNOFF_CONFIG) signoff/$(BASE_GRADE).limits.toml $(DESIGN_JSON) $(FUNC_SDC) $(SHIFT_SDC) $(EARLY_DEF),, \
	  signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF) --out $(EARLY_OUT), \
	  $(EARLY_OUT)/report.json)

# Equivalence of the routed netlist, scan chains included, with the RTL
EQUIV_NETLIST ?= $(BUILD)/final.v
EQUIV_DIR ?= $(BUILD)/equiv
.PHONY: equiv
equiv:
	@$(call run_equivalence,$(EQUIV_NETLIST),$(BUILD)/synth/stages,$(EQUIV_DIR))

clean:
	rm -rf $(BUILD)

# Checks of the README's test command
.PHONY: ci model-check tool-check
ci:
	scripts/ci.sh

MODEL_DIR := $(BUILD)/model_check
model-check:
	@mkdir -p $(MODEL_DIR)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module tcd_model_check \
	  -Mdir $(abspath $(MODEL_DIR)) tb/tcd_model_pkg.sv tb/tcd_model_check.sv > $(MODEL_DIR)/build.log
	$(MODEL_DIR)/Vtcd_model_check | tee $(MODEL_DIR)/run.log | tail -n 3
	@grep -q '^MODEL PASS' $(MODEL_DIR)/run.log

tool-check:
	@for tool in $(SYNTHESIS) $(LAYOUT) $(VIEWER) $(EQUIVALENCE); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# Scan shift of the routed netlist, and reset of the RTL from an unknown state
.PHONY: scan-sim xprop-sim
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_REPORT ?= $(REPORT_DIR)/scan_chains.rpt
SCAN_SIM_DIR ?= $(BUILD)/scan_sim
XPROP_SIM_DIR ?= $(BUILD)/xprop_sim

scan-sim:
	@mkdir -p $(SCAN_SIM_DIR)
	@test -s $(SCAN_NETLIST) || { echo "missing $(SCAN_NETLIST)"; echo "SCAN FAIL"; exit 1; }
	@test -s $(SCAN_REPORT) || { echo "missing $(SCAN_REPORT)"; echo "SCAN FAIL"; exit 1; }
	@scripts/sim_cells.sh $(CELL_MODEL_DIR) $(SCAN_SIM_DIR)/cells > $(SCAN_SIM_DIR)/files.f
	@{ ls tb/models/fakeram_*.sv; echo $(SCAN_NETLIST); echo tb/tcd_scan_tb.sv; } >> $(SCAN_SIM_DIR)/files.f
	@$(call run_gate_simulation,$(SCAN_SIM_DIR)/files.f,tcd_scan_tb,+chains=$(SCAN_REPORT)) \
	  > $(SCAN_SIM_DIR)/run.log 2>&1; echo "exit $$?" >> $(SCAN_SIM_DIR)/run.log
	@grep -E '^(chain|SCAN)' $(SCAN_SIM_DIR)/run.log || tail -n 20 $(SCAN_SIM_DIR)/run.log
	@grep -q '^exit 0$$' $(SCAN_SIM_DIR)/run.log && grep -q '^SCAN PASS' $(SCAN_SIM_DIR)/run.log

xprop-sim:
	@mkdir -p $(XPROP_SIM_DIR)
	@{ for file in $(RTL_FILES) tb/models/*.sv tb/tcd_xprop_tb.sv; do echo $$file; done; } > $(XPROP_SIM_DIR)/files.f
	@$(call run_simulation,$(XPROP_SIM_DIR)/files.f,tcd_xprop_tb,) \
	  > $(XPROP_SIM_DIR)/run.log 2>&1; echo "exit $$?" >> $(XPROP_SIM_DIR)/run.log
	@grep -E '^(control|checked|XPROP)' $(XPROP_SIM_DIR)/run.log || tail -n 20 $(XPROP_SIM_DIR)/run.log
	@grep -q '^exit 0$$' $(XPROP_SIM_DIR)/run.log && grep -q '^XPROP PASS' $(XPROP_SIM_DIR)/run.log

# Runs of the bench outside the sign-off list: the root gates watched through the idle run, and the
# template event queue held full while rows compute
BENCH_EXTRA_DIR ?= build/bench_extra/$(GRADE)
BENCH_EXTRA_RUNS ?= idle:"+test=idle +gate_check" queue:"+test=queue"
.PHONY: bench-extra
bench-extra:
	@mkdir -p $(BENCH_EXTRA_DIR)
	@for file in $(RTL_FILES) tb/models/*.sv $(IDLE_POWER_BENCH) tb/tcd_gate_check.sv; do echo $$file; done \
	  > $(BENCH_EXTRA_DIR)/files.f
	@status=0; \
	for run in $(BENCH_EXTRA_RUNS); do \
	  name=$${run%%:*}; log=$(BENCH_EXTRA_DIR)/$$name.log; \
	  $(call run_simulation,$(BENCH_EXTRA_DIR)/files.f,tcd_tb tcd_gate_check,$${run#*:}) > $$log 2>&1; \
	  echo "exit $$?" >> $$log; \
	  grep -E '^tcd_gate_check: [0-9]+ idle cycles' $$log; \
	  if grep -q '^exit 0$$' $$log && ! grep -q 'BENCH FAIL' $$log && grep -q '^BENCH PASS' $$log; then \
	    echo "$$name PASS"; else echo "$$name FAIL, see $$log"; status=1; fi; \
	done; \
	exit $$status

# Every level from RTL to GDS, the project's own checks and the whole sign-off run
SIGNOFF_OUT ?= build/signoff/$(GRADE)
# Cores of the sign-off run. With all 15, its routing check's tiles beside the other checks ran
# out of the machine's 47 GB (R11, R16); four fit.
SIGNOFF_JOBS ?= 4
.PHONY: signoff
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: all
	@status=0; \
	$(MAKE) -k checks early equiv scan-sim xprop-sim bench-extra handoff liberty-check idle-power || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	if [ $$status -eq 0 ]; then echo "project scripts and sign-off passed"; else echo "make signoff FAILED"; fi; \
	exit $$status

# Hand-off views of the routed block in BUILD/handoff
# Each timing model is written in a session with its corner alone, because with several corners loaded
# the faster models take parts of the slow corner's timing.
export HANDOFF_DIR := $(BUILD)/handoff
# Die size and pins of release 1.0's abstract, which every grade's abstract must give (scripts/lef_footprint.py)
FOOTPRINT := flow/tcd_footprint.txt

.PHONY: handoff handoff-layout handoff-slow handoff-typical handoff-fast handoff-files
handoff: handoff-layout handoff-slow handoff-typical handoff-fast handoff-files
	@$(CHECK_PYTHON) scripts/handoff_check.py --top $(DESIGN_TOP) --lef $(HANDOFF_DIR)/$(DESIGN_TOP).lef \
	  --netlist $(HANDOFF_DIR)/$(DESIGN_TOP).v --clocks $(HANDOFF_CLOCKS) --untimed $(HANDOFF_UNTIMED_PORTS) \
	  --supply-layer $(SUPPLY_PIN_LAYER) --blocked-layers M1-$(TOP_SIGNAL_LAYER) \
	  $(foreach corner,slow typical fast,$(corner)=$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib) \
	  > $(REPORT_DIR)/handoff_check.rpt; status=$$?; cat $(REPORT_DIR)/handoff_check.rpt; \
	$(CHECK_PYTHON) scripts/lef_footprint.py compare $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(FOOTPRINT) \
	  > $(REPORT_DIR)/footprint_check.rpt || status=1; cat $(REPORT_DIR)/footprint_check.rpt; exit $$status

handoff-layout: fill
	@mkdir -p $(HANDOFF_DIR)
	$(call stage,handoff_layout,flow/handoff_layout.tcl $(BUILD)/9_final.odb,, \
	  $(call run_layout,flow/handoff_layout.tcl), \
	  $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_DIR)/$(DESIGN_TOP).spef)

# $(1) corner, $(2) its cell libraries
define handoff_model
	$(call stage,handoff_$(1),flow/handoff_timing.tcl $(FUNC_SDC) $(BUILD)/9_final.odb $(HANDOFF_DIR)/$(DESIGN_TOP).spef, \
	  $(2) $(MACRO_LIB_FILES), \
	  HANDOFF_CORNER=$(1) HANDOFF_LIB_FILES="$(2)" $(call run_layout,flow/handoff_timing.tcl), \
	  $(HANDOFF_DIR)/$(DESIGN_TOP)_$(1).lib)
endef

handoff-slow: handoff-layout
	$(call handoff_model,slow,$(SLOW_LIB_FILES))

handoff-typical: handoff-layout
	$(call handoff_model,typical,$(TYPICAL_LIB_FILES))

handoff-fast: handoff-layout
	$(call handoff_model,fast,$(FAST_LIB_FILES))

handoff-files: gds
	@mkdir -p $(HANDOFF_DIR)
	$(call stage,handoff_files,$(BUILD)/$(DESIGN_TOP).gds $(BUILD)/final.v $(FUNC_SDC) $(SHIFT_SDC),, \
	  cp $(BUILD)/$(DESIGN_TOP).gds $(HANDOFF_DIR)/$(DESIGN_TOP).gds && \
	  cp $(BUILD)/final.v $(HANDOFF_DIR)/$(DESIGN_TOP).v && \
	  cp $(FUNC_SDC) $(SHIFT_SDC) $(HANDOFF_DIR), \
	  $(HANDOFF_DIR)/$(DESIGN_TOP).gds $(HANDOFF_DIR)/$(DESIGN_TOP).v \
	  $(addprefix $(HANDOFF_DIR)/,$(notdir $(FUNC_SDC) $(SHIFT_SDC))))


# Liberty models against flat timing of the routed layout, port by port, one layout session a view and corner
LIBERTY_CHECK_DIR ?= $(BUILD)/liberty_check
LIBERTY_CHECK_MODEL_DIR ?= $(HANDOFF_DIR)
LIBERTY_CHECK_CORNERS ?= slow typical fast
LIBERTY_CHECK_PORTS ?= feat_tvalid feat_tdata[0] feat_tdata[127] feat_tready tmpl_tvalid tmpl_tdata[63] tmpl_tready \
  det_tready det_tvalid det_tdata[0] det_tdata[41] ring_in_valid ring_in_data[0] ring_out_valid ring_out_data[31]
# Input slew of every port, clocks included, in ps
LIBERTY_CHECK_SLEW ?= 20
# Largest difference allowed, in ps. It is the slack that timing repair keeps in hand (SETUP_MARGIN), so a model
# error within it cannot hide a miss from a top that meets timing with the model.
LIBERTY_CHECK_TOLERANCE ?= 5
LIBERTY_CHECK_THREADS ?= 4
.PHONY: liberty-check
liberty-check: handoff
	@mkdir -p $(LIBERTY_CHECK_DIR) $(REPORT_DIR)
	@rm -f $(LIBERTY_CHECK_DIR)/*.txt $(LIBERTY_CHECK_DIR)/*.log
	@for corner in $(LIBERTY_CHECK_CORNERS); do \
	  case $$corner in \
	    slow) libs="$(SLOW_LIB_FILES)";; \
	    typical) libs="$(TYPICAL_LIB_FILES)";; \
	    fast) libs="$(FAST_LIB_FILES)";; \
	    *) echo "no libraries for corner $$corner"; exit 1;; \
	  esac; \
	  for view in flat model; do \
	    LIBERTY_CHECK_VIEW=$$view LIBERTY_CHECK_CORNER=$$corner LIBERTY_CHECK_LIB_FILES="$$libs" \
	      LIBERTY_CHECK_MODEL=$(LIBERTY_CHECK_MODEL_DIR)/$(DESIGN_TOP)_$$corner.lib \
	      LIBERTY_CHECK_RESULT=$(LIBERTY_CHECK_DIR)/$${view}_$$corner.txt \
	      LIBERTY_CHECK_PORTS="$(LIBERTY_CHECK_PORTS)" LIBERTY_CHECK_SLEW=$(LIBERTY_CHECK_SLEW) \
	      THREADS=$(LIBERTY_CHECK_THREADS) $(call run_layout,scripts/liberty_check.tcl) \
	      > $(LIBERTY_CHECK_DIR)/$${view}_$$corner.log 2>&1 \
	      || echo "$$view $$corner session failed, see $(LIBERTY_CHECK_DIR)/$${view}_$$corner.log"; \
	  done; \
	done
	@$(CHECK_PYTHON) scripts/liberty_check.py --dir $(LIBERTY_CHECK_DIR) --corners $(LIBERTY_CHECK_CORNERS) \
	  --slew $(LIBERTY_CHECK_SLEW) --tolerance $(LIBERTY_CHECK_TOLERANCE) --groups feat_ tmpl_ det_ ring_ \
	  > $(REPORT_DIR)/liberty_check.rpt; status=$$?; cat $(REPORT_DIR)/liberty_check.rpt; exit $$status

# Idle against full-load standard-cell power of the routed block, from the bench's idle and workload runs
IDLE_POWER_DIR ?= $(BUILD)/idle_power
IDLE_POWER_NETLIST ?= $(BUILD)/final.v
IDLE_POWER_DB ?= $(BUILD)/9_final.odb
IDLE_POWER_THREADS ?= 4
BENCH_DIR ?= tb
IDLE_POWER_BENCH := $(BENCH_DIR)/tcd_model_pkg.sv $(BENCH_DIR)/tcd_tb_pkg.sv $(BENCH_DIR)/tcd_tb.sv
idle-power: SIM_PRECISION = $(IDLE_POWER_PRECISION)
.PHONY: idle-power

# The RTL run of each test gives its window, and the netlist run records the activity over it.
idle-power:
	@mkdir -p $(IDLE_POWER_DIR)
	@fail() { echo "IDLE FAIL: $$1"; exit 1; }; \
	test -n "$(IDLE_POWER_LIMIT_PCT)" -a -n "$(IDLE_POWER_MIN_ANNOTATED_PCT)" || fail "no limits set"; \
	test -n "$(TYPICAL_LIB_FILES)" || fail "no typical libraries set"; \
	for file in $(IDLE_POWER_NETLIST) $(IDLE_POWER_DB) $(TYPICAL_LIB_FILES); do \
	  test -s $$file || fail "missing $$file"; \
	done; \
	rm -f $(IDLE_POWER_DIR)/*.log $(IDLE_POWER_DIR)/*.saif $(IDLE_POWER_DIR)/*.rpt; \
	for file in $(RTL_FILES) tb/models/*.sv $(IDLE_POWER_BENCH) tb/tcd_gate_check.sv; do echo $$file; done > $(IDLE_POWER_DIR)/rtl.f; \
	scripts/sim_cells.sh $(CELL_MODEL_DIR) $(IDLE_POWER_DIR)/cells > $(IDLE_POWER_DIR)/gate.f || fail "no cell models"; \
	for file in tb/models/fakeram_*.sv $(IDLE_POWER_NETLIST) $(IDLE_POWER_BENCH) tb/tcd_activity.sv; do \
	  echo $$file; \
	done >> $(IDLE_POWER_DIR)/gate.f; \
	for run in idle:idle load:workload; do \
	  window=$${run%%:*}; test=$${run#*:}; \
	  rtl_log=$(IDLE_POWER_DIR)/rtl_$$window.log; gate_log=$(IDLE_POWER_DIR)/gate_$$window.log; \
	  $(call run_simulation,$(IDLE_POWER_DIR)/rtl.f,tcd_tb tcd_gate_check,+test=$$test +gate_check $(IDLE_POWER_PLUSARGS)) > $$rtl_log 2>&1; \
	  echo "exit $$?" >> $$rtl_log; \
	  span=$$($(CHECK_PYTHON) scripts/idle_power.py window $$rtl_log $$window) || { echo "$$span"; exit 1; }; \
	  set -- $$span; start=$$1; end=$$2; \
	  begin=$$SECONDS; \
	  activity=$(IDLE_POWER_DIR)/$$window.saif; \
	  $(call run_activity_simulation,$(IDLE_POWER_DIR)/gate.f,tcd_tb tcd_activity,+test=$$test +activity_end_ns=$$end $(IDLE_POWER_PLUSARGS),$$activity,tcd_tb.dut,$$start) \
	    > $$gate_log 2>&1; \
	  echo "exit $$?" >> $$gate_log; \
	  grep -q '^exit 0$$' $$gate_log || fail "netlist run of $$test stopped, see $$gate_log"; \
	  echo "$$window window $$start to $$end ns, netlist run $$(( SECONDS - begin )) s"; \
	done; \
	begin=$$SECONDS; \
	THREADS=$(IDLE_POWER_THREADS) POWER_DB=$(IDLE_POWER_DB) ACTIVITY_SCOPE=tcd_tb/dut IDLE_POWER_DIR=$(IDLE_POWER_DIR) \
	  IDLE_ACTIVITY=$(IDLE_POWER_DIR)/idle.saif LOAD_ACTIVITY=$(IDLE_POWER_DIR)/load.saif \
	  $(call run_layout,scripts/idle_power.tcl) > $(IDLE_POWER_DIR)/power.log 2>&1 \
	  || fail "power analysis stopped, see $(IDLE_POWER_DIR)/power.log"; \
	echo "power analysis $$(( SECONDS - begin )) s"; \
	$(CHECK_PYTHON) scripts/idle_power.py check --report $(IDLE_POWER_DIR)/idle_power.rpt \
	  --limit $(IDLE_POWER_LIMIT_PCT) --min-annotated $(IDLE_POWER_MIN_ANNOTATED_PCT) \
	  --run idle:$(IDLE_POWER_DIR)/rtl_idle.log:$(IDLE_POWER_DIR)/gate_idle.log:$(IDLE_POWER_DIR)/idle.saif \
	  --run load:$(IDLE_POWER_DIR)/rtl_load.log:$(IDLE_POWER_DIR)/gate_load.log:$(IDLE_POWER_DIR)/load.saif \
	  | tee $(IDLE_POWER_DIR)/idle_power.txt; \
	exit $${PIPESTATUS[0]}

# Vt shares, leakage at TT and SS, slack in both modes and slew pins, before and after leakage recovery
.PHONY: recovery-record
recovery-record: recover
	@for stage in route recover; do \
	  CORNERS="$(TIMING_CORNERS)" RECORD_DB=$(BUILD)/8_$$stage.odb RECORD_REPORT=$(REPORT_DIR)/recovery_$$stage.rpt \
	    TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" $(call run_layout,scripts/recovery_record.tcl) \
	    > $(BUILD)/logs/recovery_$$stage.log 2>&1 || { echo "recovery record of $$stage failed, see $(BUILD)/logs/recovery_$$stage.log"; exit 1; }; \
	  cat $(REPORT_DIR)/recovery_$$stage.rpt; \
	done

# Setup endpoints of the functional mode by class of path, at placement, after the tree and at global routing
# (scripts/gap_classes.tcl). GAP_LIMIT counts endpoints below that slack, in ps.
GAP_LIMIT ?= 0
.PHONY: gap-record
gap-record: grt
	@for stage in 5_place 6_cts 7_grt; do \
	  guides=; [ $$stage = 7_grt ] && guides=$(BUILD)/route.guide; \
	  GAP_DB=$(BUILD)/$$stage.odb GAP_GUIDES=$$guides GAP_LIMIT=$(GAP_LIMIT) GAP_REPORT=$(REPORT_DIR)/gap_$$stage.rpt \
	    CORNERS="$(TIMING_CORNERS)" $(call run_layout,scripts/gap_classes.tcl) > $(BUILD)/logs/gap_$$stage.log 2>&1 \
	    || { echo "gap record of $$stage failed, see $(BUILD)/logs/gap_$$stage.log"; exit 1; }; \
	  cat $(REPORT_DIR)/gap_$$stage.rpt; \
	done
