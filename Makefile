# Build of tcd from RTL through placement

include flow/config.mk
include tools/tools.mk

SHELL := /bin/bash
BUILD ?= build/tcd
EARLY_OUT ?= build/flow/early
RTL_FILES ?= rtl/tcd_pkg.sv $(filter-out rtl/tcd_pkg.sv,$(sort $(wildcard rtl/*.sv)))

export DESIGN_TOP
export RESULT_DIR := $(BUILD)
export REPORT_DIR := $(BUILD)/reports
export FUNC_SDC := constraints/tcd_func.sdc
export SHIFT_SDC := constraints/tcd_shift.sdc

.PHONY: all synth floorplan scan pdn place picture early clean
all: picture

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

floorplan: synth
	$(call stage,floorplan,flow/setup.tcl flow/scan_cells.tcl flow/floorplan.tcl $(BUILD)/synth/synth.v, \
	  $(CORE_UTILIZATION) $(ASPECT_RATIO) $(CORE_MARGIN) $(LINE_BUFFER_STACK_HEIGHT) $(MACRO_HALO) \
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
	$(call stage,place,flow/setup.tcl flow/rc.tcl flow/place.tcl $(FUNC_SDC) $(BUILD)/4_pdn.odb, \
	  $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(PLACE_DENSITY) $(PORT_BUFFER_CELL) $(LAYOUT_DONT_USE_CELLS) $(PLACE_DONT_USE_CELLS), \
	  $(call run_layout,flow/place.tcl), \
	  $(BUILD)/5_place.odb $(BUILD)/placed.def)

picture: place
	$(call stage,picture,flow/picture.tcl $(BUILD)/placed.def,, \
	  PICTURE=$(BUILD)/tcd_placed.png $(call run_picture,flow/picture.tcl), \
	  $(BUILD)/tcd_placed.png)

# Constraints and taps of the placed layout against the specification's limits
early: place
	$(call stage,early,signoff/tcd.toml signoff/tcd.limits.toml design.json $(FUNC_SDC) $(SHIFT_SDC) $(BUILD)/placed.def,, \
	  signoff run signoff/tcd.toml --early $(BUILD)/placed.def --out $(EARLY_OUT), \
	  $(EARLY_OUT)/report.json)

clean:
	rm -rf $(BUILD)
