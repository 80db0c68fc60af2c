# Settings of the tcd flow, by stage

DESIGN_TOP := tcd
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Libraries: slow corner, three threshold voltages, macros last
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS := RVT LVT SLVT
SLOW_LIB_FILES := $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
# Fast corner for the clock tree and routing stages
FAST_LIB_FILES := $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
MACRO_NAMES := fakeram_256x128 fakeram_256x64
MACRO_LIB_FILES := $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
export SLOW_LIB_FILES FAST_LIB_FILES MACRO_LIB_FILES MACRO_NAMES

# Threads of every tool run
export THREADS := 8

# Synthesis
# DFFHQx4 and DFFLQx4 have no scan twin, and scan cells and wider clock gates are left to the flow.
export SYNTH_DONT_USE_CELLS := DFFHQx4_* DFFLQx4_* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
export CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
export SYNTH_EFFORT := high

# Floorplan
# Die and core of release 1.0, the footprint of every grade, in um (x0 y0 x1 y1). They were solved from the
# frozen RTL's area at 62% starting utilization, a 1.5:1 die and a 2.16 um margin, in whole rows and sites.
export DIE_AREA := 0 0 276.642 184.410
export CORE_AREA := 2.16 2.16 274.482 182.250
# Width over height of the die
export ASPECT_RATIO := 1.5
export LINE_BUFFER_STACK_HEIGHT := 176
export MACRO_HALO := 2.16
export MACRO_CHANNEL := 10.8
export TAP_DISTANCE := 25
export TAP_CELL := TAPCELL_ASAP7_75t_R
export SIGNAL_LAYERS := M2-M7
export CLOCK_LAYERS := M4-M7
export PIN_LAYER_HORIZONTAL := M6
export PIN_LAYER_VERTICAL := M5

# Power grid
# The macro grids keep a narrower halo than the rows, so the rails next to a macro still meet core straps.
export PDN_MACRO_HALO := 1.08
export POWER_NET := VDD
export GROUND_NET := VSS

# Placement
export PLACE_DENSITY := 0.70
# Channels between macros up to this width, in um, are kept free of logic in global placement.
export MACRO_CHANNEL_BLOCKAGE := 15
export PORT_BUFFER_CELL := BUFx2_ASAP7_75t_R
# Hold buffers are slow, so setup repair during placement may not pick them.
export PLACE_DONT_USE_CELLS := HB*
# Lockup latch where a scan chain passes from clk to ring_clk
export LOCKUP_CELL := DLLx1_ASAP7_75t_R
# Chain that the ring flops end; both SDC files time scan_out[7] against ring_clk.
export SCAN_RING_CHAIN := 7
# Repair may size scan flip-flops, but never brings back a flop without a scan twin.
export LAYOUT_DONT_USE_CELLS := DFFHQx4_* DFFLQx4_* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# Clock tree
export TIMING_CORNERS := slow fast
# Instances of the clock-gate wrapper, one at the root of each datapath unit
export ROOT_GATE_PATTERN := *_gate.u_gate
export CLOCK_WIRE_LAYER := M5
export CTS_ROOT_BUFFER := BUFx24_ASAP7_75t_L
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW := 30
export CTS_SINK_CLUSTER_SIZE := 24
export CTS_SINK_CLUSTER_DIAMETER := 30
# SRAM clock pins are clocked this much ahead of the registers' mean insertion delay, in ps.
export SRAM_CLOCK_LEAD := 20
# Longest wire of an SRAM's clock chain, in um
export SRAM_CLOCK_SPACING := 50
# Repair keeps this much slack in hand at both corners, in ps.
export SETUP_MARGIN := 5
export HOLD_MARGIN := 10

# Repair of the scan_en tree's slew and capacitance after global routing, with scan_en free (1) or not (0).
# Release 1.0's tree met sign-off's slew limits without it, and turning it on changes that layout.
export SCAN_ENABLE_REPAIR := 0

# Global and detailed routing
# At 0.10 one gcell beside the line buffer's read mux ran one track over the reduced capacity while the
# layer still had free tracks, and the detailed router needs little reserve on this block.
export ROUTE_LAYER_ADJUSTMENT := 0.05
export ROUTE_TIME_LIMIT := 3600

# Leakage recovery
# Cells move up one threshold voltage at a time, ranked by leakage at TT saved per ps of delay added.
TYPICAL_LIB_FILES := $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
export TYPICAL_LIB_FILES
# The keep loop sets the clock, so its cells are recovered last and keep this much more slack, in ps.
export RECOVERY_LAST_PATTERN := u_suppress.*
export RECOVERY_LAST_GUARD := 10
# Setup slack that recovery leaves, in ps. Sign-off read an SRAM read path 5 ps worse than the
# recovery's own timing did, so recovery keeps more than the repair margin.
export RECOVERY_SETUP_MARGIN := 10
export RECOVERY_ROUNDS := 6
export RECOVERY_MIN_SWAPS := 50

# Fill
# Each threshold voltage needs fillers of its own implant, to close the rows beside cells of that flavour.
export FILL_CELLS := $(foreach suffix,R L SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(suffix)))

# Checks of the layout against the plan
# Utilization of the placed layout, in percent: release 1.0 started at 62 within 2 points.
export UTILIZATION_PLACED_MIN := 60
export UTILIZATION_PLACED_MAX := 64
# Ceiling for the routed layout, whose tree, hold and repair buffers come on top of the starting share
export UTILIZATION_CEILING := 75
export SCAN_CHAINS := 16
export SCAN_SPREAD := 5
export SKEW_LIMIT_PCT := 10
export SLVT_CEILING := 35
export RVT_FLOOR := 30
export TOP_SIGNAL_LAYER := M7

# Idle power
# Standard-cell power with clocks running and no stream, in percent of full load, and the share of
# nets and pins that the activity files must reach
export IDLE_POWER_LIMIT_PCT := 15
export IDLE_POWER_MIN_ANNOTATED_PCT := 99

# Hand-off
export SUPPLY_PIN_LAYER := M9
HANDOFF_CLOCKS := clk ring_clk
# The functional model has no arcs on scan_en, which the mode holds at 0, nor on det_tdata[63:42], which are always zero.
HANDOFF_UNTIMED_PORTS := scan_en det_tdata[63:42]
