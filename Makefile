# SOURCES
# Release 1.7 is a new layout of release 1.5's function on the wide outline, with a clock gate at each SRAM. The frozen
# RTL, testbench and cases take the patches of releases 1.1, 1.4, 1.5, 1.6 and 1.7 from eco/ in a copy under
# build/eco17/src, never in place, and every step of the flow reads that copy. The copies of the earlier releases under
# build/eco, build/eco14, build/eco15 and build/eco16 are kept for the source checks of their patches, and the
# testbench of releases 1.5 to 1.7 reads its cases from release 1.5's.
ECO_B          ?= build/eco
ECO14_B        ?= build/eco14
ECO15_B        ?= build/eco15
ECO16_B        ?= build/eco16
ECO17_B        ?= build/eco17
ECO171_B       ?= build/eco171
ECO_SRC        := $(ECO_B)/src
ECO14_SRC      := $(ECO14_B)/src
ECO15_SRC      := $(ECO15_B)/src
ECO16_SRC      := $(ECO16_B)/src
ECO17_SRC      := $(ECO17_B)/src
ECO171_SRC     := $(ECO171_B)/src
ECO_PATCHES    := eco/rtl.patch eco/tb.patch eco/cases.patch
FROZEN_RTL     := rtl/aoa_pkg.sv $(filter-out rtl/aoa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ECO_COPIED     := $(FROZEN_RTL) $(wildcard tb/*) $(shell find tests/cases -type f | sort)
ECO_RTL        := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(FROZEN_RTL))
ECO15_RTL      := $(patsubst rtl/%,$(ECO15_SRC)/rtl/%,$(FROZEN_RTL))
ECO16_RTL      := $(patsubst rtl/%,$(ECO16_SRC)/rtl/%,$(FROZEN_RTL))
ECO17_RTL      := $(patsubst rtl/%,$(ECO17_SRC)/rtl/%,$(FROZEN_RTL)) $(ECO17_SRC)/rtl/aoa_sram_clock_gate.sv
ECO171_RTL     := $(patsubst rtl/%,$(ECO171_SRC)/rtl/%,$(FROZEN_RTL)) $(ECO171_SRC)/rtl/aoa_sram_clock_gate.sv
RTL_DIR        := $(ECO17_SRC)/rtl
RTL_FILES      := $(ECO17_RTL)
RTL_INCLUDE    := $(ECO17_SRC)/rtl
TB_DIR         := $(ECO17_SRC)/tb

include flow/config.mk
include tools/tools.mk

# Release 1.7.1 is a metal-only change on the layout that build/flow holds, in a folder of its own.
START_B    := build/flow
METAL_B    := $(ECO171_B)/flow

PYTHON     ?= python3
PYTHON_EXE ?= python3
B          ?= build/flow
REPORTS    := $(B)/reports
FLOORPLAN_DEF ?= $(B)/1_floorplan.def
SIGNOFF    ?= signoff
SIGNOFF_CONFIG := signoff/aoa_1_7_1.toml
SIGNOFF_RUN    ?= build/signoff/aoa_1_7_1
SIGNOFF_SDC_HELPER ?= $(abspath $(dir $(realpath $(shell command -v $(SIGNOFF))))/../sdc.tcl)

export TOP RTL_FILES RTL_INCLUDE SDC_FUNC SDC_SHIFT PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS
export RC_RULES FILL_CELLS DONT_USE_CELLS PNR_DONT_USE SYNTH_EFFORT THREADS SIGNOFF_SDC_HELPER
export OUTLINE DIE_SIZE CORE_ROWS CORE_UTILIZATION CORE_ASPECT CORE_MARGIN CORE_SIZE PIN_CHANNEL MACRO_HALO STRAP_PITCH MACRO_STRAP_PITCH MESH_WIDTH MESH_PITCH BUMP_PITCH BUMP_SIZE SRAM_POWER_MW IR_VOLTAGE
export SPARE_COLUMNS SPARE_ROWS SPARE_INSET SPARE_CLUSTER_ROWS SPARE_CLUSTER_FLAVOUR SPARE_CLUSTER_MIX SPARE_GATE_FLAVOUR
export SPARE_GATE_MIX SPARE_GATE_CELLS SPARE_BAND_CLUSTERS SPARE_TIE_LOADS SPARE_REACH
export SIGNAL_LAYERS CLOCK_LAYERS RESERVED_LAYERS RESERVED_EVERY SCAN_CHAINS SCAN_MAX_LENGTH RING_SCAN_CHAINS LOCKUP_MISS PLACE_DENSITY PORT_REGISTER_DEPTH PORT_REGISTER_GAP
export CTS_BALANCE CTS_BALANCE_BUFFERS CTS_LATE_BUFFERS CTS_LEAF_SIZES CTS_LEAF_TOLERANCE CTS_LEAF_SLEW CTS_BUFFERS CTS_ROOT_BUFFER CTS_LEAF_BUFFER CTS_CLUSTER_SIZE SRAM_CLOCK_OFFSET SRAM_LEAF_EARLY SRAM_DELAY_BUFFERS SRAM_LEAF_BUFFER REGISTER_CLOCK_DELAY
export SRAM_LEAF_LAYERS SETUP_SLACK_MARGIN CTS_SETUP_MARGIN CTS_HOLD_MARGIN MAX_WIRE_LENGTH SCAN_WIRE_BUFFER SLEW_MARGIN CAP_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN
export FLOW_DIR := flow
export REPORTS
export SYNTH_LIBS := $(SLOW_LIBS)

.PHONY: all synth synth-units floorplan pdn spares place_global scan place_detail cts scan_order cts_repair route_global route_detail eco gds \
  check-rules clock-figures equivalence image check-layout check-layout-final check-tests hold-cells hold-drop mode-slack ci \
  signoff run eco-src clean FORCE
.DELETE_ON_ERROR:

all: gds image check-layout check-rules clock-figures

# STAMPS
# A stage is redone when the content of its inputs or settings changes, not their dates.
define stamp
	@mkdir -p $(REPORTS)
	@{ cat $(1) | sha256sum; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

FLOW_SCRIPTS := flow/load.tcl flow/config.mk $(SDC_FUNC) $(SDC_PERIOD)

$(ECO_B)/src.stamp: $(ECO_COPIED) $(ECO_PATCHES) FORCE
	@mkdir -p $(ECO_B)
	@{ cat $(ECO_COPIED) $(ECO_PATCHES) | sha256sum; echo '$(ECO_COPIED)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the patched sources changed"; fi

$(ECO_SRC)/patched: $(ECO_B)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

$(ECO_RTL): $(ECO_SRC)/patched
	@test -f $@

eco-src: $(ECO_SRC)/patched

# The case patch is written by the model's case generator from a fresh copy of the cases, and is committed.
.PHONY: eco-cases
eco-cases:
	rm -rf $(ECO_B)/cases
	$(PYTHON) model/gen_cases.py --release 1.1 --output $(ECO_B)/cases --patch eco/cases.patch

# RELEASE 1.4 SOURCES
# Release 1.4 is a metal-only change on release 1.3's layout. Its RTL, testbench and case patches apply after release
# 1.1's, to a copy of their own under build/eco14/src, which the source checks and the ECO's synthesis read. Release
# 1.3's layout keeps reading build/eco/src.
ECO14_PATCHES := $(ECO_PATCHES) eco/rtl_1_4.patch eco/tb_1_4.patch eco/cases_1_4.patch

$(ECO14_B)/src.stamp: $(ECO_COPIED) $(ECO14_PATCHES) FORCE
	@mkdir -p $(ECO14_B)
	@{ cat $(ECO_COPIED) $(ECO14_PATCHES) | sha256sum; echo '$(ECO_COPIED)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the release 1.4 sources changed"; fi

$(ECO14_SRC)/patched: $(ECO14_B)/src.stamp
	rm -rf $(ECO14_SRC)
	mkdir -p $(ECO14_SRC)/tests
	cp -r rtl tb $(ECO14_SRC)/
	cp -r tests/cases $(ECO14_SRC)/tests/
	for patch in $(ECO14_PATCHES); do patch -p1 -s -d $(ECO14_SRC) < $$patch || exit 1; done
	touch $@

eco14-src: $(ECO14_SRC)/patched

# The release 1.4 case patch is written by the model's case generator from a copy of release 1.1's cases.
.PHONY: eco14-src eco14-cases
eco14-cases: $(ECO_SRC)/patched
	rm -rf $(ECO14_B)/cases
	$(PYTHON) model/gen_cases.py --release 1.4 --base $(ECO_SRC)/tests/cases --output $(ECO14_B)/cases --patch eco/cases_1_4.patch

# RELEASE 1.5 SOURCES
# Release 1.5's RTL, testbench and case patches apply after release 1.4's, to the copy that the flow reads.
ECO15_PATCHES := $(ECO14_PATCHES) eco/rtl_1_5.patch eco/tb_1_5.patch eco/cases_1_5.patch

$(ECO15_B)/src.stamp: $(ECO_COPIED) $(ECO15_PATCHES) FORCE
	@mkdir -p $(ECO15_B)
	@{ cat $(ECO_COPIED) $(ECO15_PATCHES) | sha256sum; echo '$(ECO_COPIED) $(ECO15_PATCHES)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the release 1.5 sources changed"; fi

$(ECO15_SRC)/patched: $(ECO15_B)/src.stamp
	rm -rf $(ECO15_SRC)
	mkdir -p $(ECO15_SRC)/tests
	cp -r rtl tb $(ECO15_SRC)/
	cp -r tests/cases $(ECO15_SRC)/tests/
	for patch in $(ECO15_PATCHES); do patch -p1 -s -d $(ECO15_SRC) < $$patch || exit 1; done
	touch $@

$(ECO15_RTL): $(ECO15_SRC)/patched
	@test -f $@

.PHONY: eco15-src eco15-cases
eco15-src: $(ECO15_SRC)/patched

# The release 1.5 case patch is written by the model's case generator from a copy of release 1.4's cases.
eco15-cases: $(ECO14_SRC)/patched
	rm -rf $(ECO15_B)/cases
	$(PYTHON) model/gen_cases.py --release 1.5 --base $(ECO14_SRC)/tests/cases --output $(ECO15_B)/cases --patch eco/cases_1_5.patch

# RELEASE 1.6 SOURCES
# Release 1.6's RTL and testbench patches apply after release 1.5's, to the copy that the flow reads. It has no case
# patch of its own, and its testbench reads release 1.5's cases, so that copy is built first.
ECO16_PATCHES := $(ECO15_PATCHES) eco/rtl_1_6.patch eco/tb_1_6.patch

$(ECO16_B)/src.stamp: $(ECO_COPIED) $(ECO16_PATCHES) FORCE
	@mkdir -p $(ECO16_B)
	@{ cat $(ECO_COPIED) $(ECO16_PATCHES) | sha256sum; echo '$(ECO_COPIED) $(ECO16_PATCHES)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the release 1.6 sources changed"; fi

$(ECO16_SRC)/patched: $(ECO16_B)/src.stamp $(ECO15_SRC)/patched
	rm -rf $(ECO16_SRC)
	mkdir -p $(ECO16_SRC)/tests
	cp -r rtl tb $(ECO16_SRC)/
	cp -r tests/cases $(ECO16_SRC)/tests/
	for patch in $(ECO16_PATCHES); do patch -p1 -s -d $(ECO16_SRC) < $$patch || exit 1; done
	touch $@

$(ECO16_RTL): $(ECO16_SRC)/patched
	@test -f $@

.PHONY: eco16-src
eco16-src: $(ECO16_SRC)/patched

# RELEASE 1.7 SOURCES
# Release 1.7's RTL and testbench patches apply after release 1.6's, to the copy that the flow reads. The RTL patch
# adds the SRAM clock gate's wrapper as a file of its own. Its testbench reads release 1.5's cases.
ECO17_PATCHES := $(ECO16_PATCHES) eco/rtl_1_7.patch eco/tb_1_7.patch

$(ECO17_B)/src.stamp: $(ECO_COPIED) $(ECO17_PATCHES) FORCE
	@mkdir -p $(ECO17_B)
	@{ cat $(ECO_COPIED) $(ECO17_PATCHES) | sha256sum; echo '$(ECO_COPIED) $(ECO17_PATCHES)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the release 1.7 sources changed"; fi

$(ECO17_SRC)/patched: $(ECO17_B)/src.stamp $(ECO15_SRC)/patched
	rm -rf $(ECO17_SRC)
	mkdir -p $(ECO17_SRC)/tests
	cp -r rtl tb $(ECO17_SRC)/
	cp -r tests/cases $(ECO17_SRC)/tests/
	for patch in $(ECO17_PATCHES); do patch -p1 -s -d $(ECO17_SRC) < $$patch || exit 1; done
	touch $@

$(ECO17_RTL) $(ECO17_SRC)/tb/aoa_tb.sv $(ECO17_SRC)/tb/aoa_reset_tb.sv: $(ECO17_SRC)/patched
	@test -f $@

.PHONY: eco17-src
eco17-src: $(ECO17_SRC)/patched

# RELEASE 1.7.1 SOURCES
# Release 1.7.1 is a metal-only change on release 1.7's layout: a status hold-off of 31 cycles and metal revision 1.
# Its patches apply after release 1.7's, in a copy of their own, which the checks of its layout and its synthesis
# read. The flow above keeps building release 1.7's layout from release 1.7's copy.
ECO171_PATCHES := $(ECO17_PATCHES) eco/rtl_holdoff.patch eco/tb_copy_window.patch eco/rtl_1_7_1.patch eco/tb_1_7_1.patch

$(ECO171_B)/src.stamp: $(ECO_COPIED) $(ECO171_PATCHES) FORCE
	@mkdir -p $(ECO171_B)
	@{ cat $(ECO_COPIED) $(ECO171_PATCHES) | sha256sum; echo '$(ECO_COPIED) $(ECO171_PATCHES)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the release 1.7.1 sources changed"; fi

$(ECO171_SRC)/patched: $(ECO171_B)/src.stamp $(ECO15_SRC)/patched
	rm -rf $(ECO171_SRC)
	mkdir -p $(ECO171_SRC)/tests
	cp -r rtl tb $(ECO171_SRC)/
	cp -r tests/cases $(ECO171_SRC)/tests/
	for patch in $(ECO171_PATCHES); do patch -p1 -s -d $(ECO171_SRC) < $$patch || exit 1; done
	touch $@

$(ECO171_RTL) $(ECO171_SRC)/tb/aoa_tb.sv $(ECO171_SRC)/tb/aoa_reset_tb.sv: $(ECO171_SRC)/patched
	@test -f $@

.PHONY: eco171-src
eco171-src: $(ECO171_SRC)/patched

# SYNTHESIS
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl $(SDC_FUNC) $(SDC_PERIOD) tools/tools.mk flow/config.mk
$(B)/synth.stamp: $(ECO17_SRC)/patched $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(TOP) $(SYNTH_LIBS) $(DONT_USE_CELLS) $(SYNTH_EFFORT))

$(B)/synth/$(TOP).v: $(B)/synth.stamp
	@mkdir -p $(B)/synth/stages
	SYNTH_UNITS=0 SYNTH_NETLIST=$@ SYNTH_STAGES=$(B)/synth/stages SYNTH_WORDS=$(B)/synth/words.v SYNTH_REPORTS=$(REPORTS) \
	  $(call synthesize,$(B)/synth/synth.log)
	$(PYTHON) scripts/cell_counts.py $@ > $(REPORTS)/synth_counts.txt

synth: $(B)/synth/$(TOP).v

$(REPORTS)/units/synth_cells.txt: $(B)/synth/$(TOP).v
	@mkdir -p $(B)/synth_units/stages $(REPORTS)/units
	SYNTH_UNITS=1 SYNTH_NETLIST=$(B)/synth_units/$(TOP).v SYNTH_STAGES=$(B)/synth_units/stages \
	  SYNTH_WORDS=$(B)/synth_units/words.v SYNTH_REPORTS=$(REPORTS)/units \
	  $(call synthesize,$(B)/synth_units/synth.log)
	$(PYTHON) scripts/unit_counts.py $@ $(TOP) > $(REPORTS)/units/unit_counts.txt

synth-units: $(REPORTS)/units/synth_cells.txt

# FLOORPLAN
FLOORPLAN_INPUTS := $(B)/synth/$(TOP).v $(FLOW_SCRIPTS) flow/floorplan.tcl flow/padding.tcl flow/macros.tcl \
  flow/reserved_tracks.tcl flow/pins.tcl flow/pin_list.py flow/scan_swap.tcl doc/pin_list.rst
$(B)/floorplan.stamp: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(OUTLINE) $(CORE_UTILIZATION) $(CORE_MARGIN) $(CORE_SIZE) $(DIE_SIZE) $(CORE_ROWS) \
	  $(PIN_CHANNEL) $(MACRO_HALO) $(RESERVED_EVERY) $(PIN_SECTIONS))

$(B)/1_floorplan.odb: $(B)/floorplan.stamp
	$(PYTHON) flow/pin_list.py doc/pin_list.rst $(B)/pins.csv "$(PIN_SECTIONS)"
	NETLIST=$(B)/synth/$(TOP).v STAGE_INPUT= STAGE_OUTPUT=$@ PIN_TABLE=$(B)/pins.csv \
	  $(call layout,flow/floorplan.tcl,$(B)/floorplan.log)

floorplan: $(B)/1_floorplan.odb

# POWER GRID
PDN_INPUTS := $(B)/1_floorplan.odb $(FLOW_SCRIPTS) flow/pdn.tcl flow/reserved_tracks.tcl flow/ir.tcl
$(B)/pdn.stamp: $(PDN_INPUTS) FORCE
	$(call stamp,$(PDN_INPUTS),$(STRAP_PITCH) $(MACRO_STRAP_PITCH) $(MESH_WIDTH) $(MESH_PITCH) $(BUMP_PITCH) $(BUMP_SIZE) $(SRAM_POWER_MW) $(RESERVED_EVERY))

$(B)/2_pdn.odb: $(B)/pdn.stamp
	STAGE_INPUT=$(B)/1_floorplan.odb STAGE_OUTPUT=$@ $(call layout,flow/pdn.tcl,$(B)/pdn.log)

pdn: $(B)/2_pdn.odb

# SPARE CELLS
# Clusters of spare cells for metal-only changes, tied, fixed and dont_touch, placed ahead of the logic.
SPARES_INPUTS := $(B)/2_pdn.odb $(FLOW_SCRIPTS) flow/spares.tcl flow/spare_wiring.tcl flow/checks.tcl
$(B)/spares.stamp: $(SPARES_INPUTS) FORCE
	$(call stamp,$(SPARES_INPUTS),$(SPARE_COLUMNS) $(SPARE_ROWS) $(SPARE_INSET) $(SPARE_CLUSTER_ROWS) $(SPARE_CLUSTER_FLAVOUR) \
	  $(SPARE_CLUSTER_MIX) $(SPARE_GATE_FLAVOUR) $(SPARE_GATE_MIX) $(SPARE_GATE_CELLS) $(SPARE_BAND_CLUSTERS) $(SPARE_TIE_LOADS))

$(B)/2_1_spares.odb: $(B)/spares.stamp
	STAGE_INPUT=$(B)/2_pdn.odb STAGE_OUTPUT=$@ $(call layout,flow/spares.tcl,$(B)/spares.log)

spares: $(B)/2_1_spares.odb

# BUMPS
# Sign-off's feed points are the bump pads that the power grid stage models, as points on the M9 straps. The file of
# each outline is committed, and make bumps writes the one of the outline in use again.
.PHONY: bumps
bumps: $(B)/2_pdn.odb
	{ echo "# Bump pads of each supply on the $(OUTLINE) outline, $(BUMP_PITCH) um apart along both axes and $(BUMP_SIZE) um wide, as"; \
	  echo "# points on the M9 straps under each pad. Generated by make bumps from the power grid stage's report."; \
	  echo "[power]"; cat $(REPORTS)/power_sources.toml; } > signoff/aoa_bumps_$(OUTLINE).toml

# GLOBAL PLACEMENT
PLACE_GLOBAL_INPUTS := $(B)/2_1_spares.odb $(FLOW_SCRIPTS) flow/place_global.tcl flow/padding.tcl flow/checks.tcl
$(B)/place_global.stamp: $(PLACE_GLOBAL_INPUTS) FORCE
	$(call stamp,$(PLACE_GLOBAL_INPUTS),$(PLACE_DENSITY) $(PORT_REGISTER_DEPTH) $(PORT_REGISTER_GAP))

$(B)/3_place_global.odb: $(B)/place_global.stamp
	STAGE_INPUT=$(B)/2_1_spares.odb STAGE_OUTPUT=$@ $(call layout,flow/place_global.tcl,$(B)/place_global.log)

place_global: $(B)/3_place_global.odb

# SCAN STITCHING
SCAN_INPUTS := $(B)/3_place_global.odb $(FLOW_SCRIPTS) flow/scan_stitch.tcl flow/checks.tcl
$(B)/scan.stamp: $(SCAN_INPUTS) FORCE
	$(call stamp,$(SCAN_INPUTS),$(OUTLINE) $(SCAN_CHAINS) $(SCAN_MAX_LENGTH) $(RING_SCAN_CHAINS))

$(B)/4_scan.odb: $(B)/scan.stamp
	STAGE_INPUT=$(B)/3_place_global.odb STAGE_OUTPUT=$@ $(call layout,flow/scan_stitch.tcl,$(B)/scan.log)

scan: $(B)/4_scan.odb

# DETAILED PLACEMENT AND REPAIR
PLACE_DETAIL_INPUTS := $(B)/4_scan.odb $(FLOW_SCRIPTS) flow/place_detail.tcl flow/padding.tcl flow/report.tcl \
  flow/ir.tcl flow/checks.tcl
$(B)/place_detail.stamp: $(PLACE_DETAIL_INPUTS) FORCE
	$(call stamp,$(PLACE_DETAIL_INPUTS),)

$(B)/5_place_detail.odb: $(B)/place_detail.stamp
	STAGE_INPUT=$(B)/4_scan.odb STAGE_OUTPUT=$@ $(call layout,flow/place_detail.tcl,$(B)/place_detail.log)

place_detail: $(B)/5_place_detail.odb

# CLOCK TREE
CTS_INPUTS := $(B)/5_place_detail.odb $(FLOW_SCRIPTS) flow/cts.tcl flow/clock_nets.tcl flow/padding.tcl flow/report.tcl \
  flow/checks.tcl tools/tools.mk tools/layout_hooks.tcl
$(B)/cts.stamp: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS),$(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_LEAF_BUFFER) $(CTS_CLUSTER_SIZE) $(CTS_LIMITS) $(CTS_BALANCE) $(CTS_BALANCE_BUFFERS) $(CTS_LEAF_SIZES) $(CTS_LEAF_TOLERANCE) $(CTS_LEAF_SLEW) \
	  $(SRAM_CLOCK_OFFSET) $(SRAM_LEAF_EARLY) $(SRAM_DELAY_BUFFERS) $(SRAM_LEAF_BUFFER) $(SRAM_LEAF_LAYERS) $(REGISTER_CLOCK_DELAY) $(CTS_LATE_BUFFERS))

$(B)/6_cts.odb: $(B)/cts.stamp
	STAGE_INPUT=$(B)/5_place_detail.odb STAGE_OUTPUT=$@ $(call layout,flow/cts.tcl,$(B)/cts.log)

cts: $(B)/6_cts.odb

# SCAN ORDER
# The chains are stitched again on the built tree, with their hops' hold slack before and after.
SCAN_ORDER_INPUTS := $(B)/6_cts.odb $(FLOW_SCRIPTS) flow/scan_order.tcl flow/report.tcl flow/checks.tcl
$(B)/scan_order.stamp: $(SCAN_ORDER_INPUTS) FORCE
	$(call stamp,$(SCAN_ORDER_INPUTS),$(OUTLINE) $(SCAN_CHAINS) $(SCAN_MAX_LENGTH) $(RING_SCAN_CHAINS) $(ECO_HOLD_MARGIN) $(LOCKUP_MISS))

$(B)/6_1_scan.odb: $(B)/scan_order.stamp
	STAGE_INPUT=$(B)/6_cts.odb STAGE_OUTPUT=$@ $(call layout,flow/scan_order.tcl,$(B)/scan_order.log)

scan_order: $(B)/6_1_scan.odb

# REPAIR BEHIND THE TREE
CTS_REPAIR_INPUTS := $(B)/6_1_scan.odb $(FLOW_SCRIPTS) flow/cts_repair.tcl flow/spare_wiring.tcl flow/padding.tcl flow/report.tcl flow/checks.tcl
$(B)/cts_repair.stamp: $(CTS_REPAIR_INPUTS) FORCE
	$(call stamp,$(CTS_REPAIR_INPUTS),$(CTS_SETUP_MARGIN) $(CTS_HOLD_MARGIN) $(MAX_WIRE_LENGTH) $(SCAN_WIRE_BUFFER) $(SLEW_MARGIN) \
	  $(CAP_MARGIN))

$(B)/6_2_repair.odb: $(B)/cts_repair.stamp
	STAGE_INPUT=$(B)/6_1_scan.odb STAGE_OUTPUT=$@ $(call layout,flow/cts_repair.tcl,$(B)/cts_repair.log)

cts_repair: $(B)/6_2_repair.odb

# GLOBAL ROUTE
ROUTE_GLOBAL_INPUTS := $(B)/6_2_repair.odb $(FLOW_SCRIPTS) flow/route_global.tcl flow/clock_nets.tcl flow/padding.tcl \
  flow/report.tcl flow/checks.tcl tools/tools.mk tools/layout_hooks.tcl
$(B)/route_global.stamp: $(ROUTE_GLOBAL_INPUTS) FORCE
	$(call stamp,$(ROUTE_GLOBAL_INPUTS),$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(SETUP_SLACK_MARGIN))

$(B)/7_route_global.odb: $(B)/route_global.stamp
	STAGE_INPUT=$(B)/6_2_repair.odb STAGE_OUTPUT=$@ $(call layout,flow/route_global.tcl,$(B)/route_global.log)

route_global: $(B)/7_route_global.odb

# CONGESTION MAP
# The global routes' demand against the plain track capacity of each gcell, as a picture with north up and the
# fuller direction shown, and the figures of the die and of the south band below the macro columns. The capacity
# leaves out supply straps, pins and blockages, so the map reads low beside them; the router's own overflow stands in
# route_global_congestion.txt.
CONGESTION_BAND := 18.63
$(REPORTS)/congestion_map.txt $(B)/congestion_map.png &: $(B)/7_route_global.odb scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py --def $(B)/7_route_global.def --guides $(B)/7_route_global.guide \
	  --summary $(REPORTS)/route_global_congestion.txt --band $(CONGESTION_BAND) --png $(B)/congestion_map.png > $(REPORTS)/congestion_map.txt
	@cat $(REPORTS)/congestion_map.txt

.PHONY: congestion-map
congestion-map: $(REPORTS)/congestion_map.txt

# DETAILED ROUTE AND EXTRACTION
ROUTE_DETAIL_INPUTS := $(B)/7_route_global.odb $(FLOW_SCRIPTS) flow/route_detail.tcl flow/report.tcl tools/tools.mk \
  tools/layout_hooks.tcl
$(B)/route_detail.stamp: $(ROUTE_DETAIL_INPUTS) FORCE
	$(call stamp,$(ROUTE_DETAIL_INPUTS),)

$(B)/8_route_detail.odb: $(B)/route_detail.stamp
	STAGE_INPUT=$(B)/7_route_global.odb STAGE_OUTPUT=$@ $(call layout,flow/route_detail.tcl,$(B)/route_detail.log)

route_detail: $(B)/8_route_detail.odb

# ECO
# The last repair on the routed and extracted database, its incremental route, fill and the final extraction. It
# writes final.*, which every later step reads, and lists what it changed in eco_changes.txt.
ECO_INPUTS := $(B)/8_route_detail.odb $(FLOW_SCRIPTS) flow/eco.tcl flow/changes.tcl flow/padding.tcl flow/report.tcl flow/ir.tcl \
  tools/tools.mk tools/layout_hooks.tcl
$(B)/eco.stamp: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS),$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(SLEW_MARGIN) $(CAP_MARGIN) $(RESERVED_LAYERS) \
	  $(RESERVED_EVERY) $(FILL_CELLS) $(BUMP_PITCH) $(BUMP_SIZE) $(SRAM_POWER_MW) $(IR_VOLTAGE))

# Release 1.7.1's folder takes its final layout from the metal-only ECO instead.
ifneq ($(B),$(METAL_B))
$(B)/final.odb: $(B)/eco.stamp
	STAGE_INPUT=$(B)/8_route_detail.odb STAGE_OUTPUT=$@ $(call layout,flow/eco.tcl,$(B)/eco.log)
	@cat $(REPORTS)/eco_changes.txt
endif

eco: $(B)/final.odb

# RELEASE 1.7.1: METAL-ONLY ECO
# Release 1.7's routed database, rebuilt by the stages above, takes the five-bit status hold-off and metal revision 1
# on its spares.
METAL_START_DEF := 0517bff4f2780db5f1ebd0bec47af13a90d03a116cc6605193c7c3ab628cbd86
METAL_EDIT      := flow/metal_holdoff.tcl
METAL_SRC       := $(ECO171_SRC)
METAL_RTL       := $(ECO171_RTL)
METAL_NAME      := release 1.7.1
include flow/metal.mk

# DRC DRAWS
# Sign-off's DRC reads a draw of 60 of the die's 300 windows a run. Seeded draws of DRC alone are run side by side,
# and the window script counts the windows that the draws have read and lists those that none has.
DRC_SEEDS ?= 2 3 4 5 6 7 8 9
DRC_JOBS  ?= 3
DRC_CORES ?= 4

# Both read the final layout and remake nothing, so that draws can run beside other work.
.PHONY: drc-draws drc-windows
drc-draws:
	@ls $(B)/final.gds $(B)/final.def > /dev/null
	printf '%s\n' $(DRC_SEEDS) | xargs -P $(DRC_JOBS) -I SEED sh -c '$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(DRC_CORES) --only drc --seed SEED \
	  --out build/signoff/drc_seed_SEED > build/signoff/drc_seed_SEED.log 2>&1; tail -3 build/signoff/drc_seed_SEED.log'

drc-windows:
	@mkdir -p $(REPORTS)
	$(PYTHON_EXE) scripts/drc_windows.py --total 300 --list-unread --draw signoff=$(SIGNOFF_RUN)/drc \
	  $(foreach seed,$(shell printf '%s\n' $(patsubst build/signoff/drc_seed_%/drc,%,$(wildcard build/signoff/drc_seed_*/drc)) | sort -n),\
	  --draw seed-$(seed)=build/signoff/drc_seed_$(seed)/drc) | tee $(REPORTS)/drc_windows.txt

# GDS
# The routed DEF with the cells' layouts, in KLayout with the platform's technology and layer map.
$(B)/final.gds: $(B)/final.odb scripts/def_to_gds.py
	$(PYTHON_EXE) scripts/def_to_gds.py --def $(B)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $(B)/final_new.gds > $(B)/gds.log 2>&1 || { tail -5 $(B)/gds.log; exit 1; }
	mv $(B)/final_new.gds $@
	@tail -1 $(B)/gds.log

gds: $(B)/final.gds

# TECHNOLOGY RULES
# Clock trunk layers, padding and the reserved tracks, on the routed DEF, with the SLVT share and utilization. The
# report shows 20 faults of a check, rule_faults.txt all of them.
$(REPORTS)/rule_check.txt: $(B)/final.odb scripts/check_rules.py scripts/check_layout.py flow/config.mk
	openroad -python -exit scripts/check_rules.py --def $(B)/final.def --faults $(REPORTS)/rule_faults.txt > $@.new 2>&1 || \
	  { grep -v "^\[" $@.new; exit 1; }
	mv $@.new $@
	@grep -v "^\[" $@

check-rules: $(REPORTS)/rule_check.txt

# CLOCK FIGURES
# Insertion delay, skew and the SRAMs' offset at SS, TT and FF in each mode, in OpenROAD sessions of their own. A
# session fails when a register has no clock arrival or an SRAM clock lies outside the offset window of SS or FF.
CLOCK_DEF    ?= $(B)/final.def
CLOCK_SPEF   ?= $(B)/final.spef
CLOCK_WINDOW  = SRAM_OFFSET_MIN_SS=$(SRAM_OFFSET_MIN_SS) SRAM_OFFSET_MAX_SS=$(SRAM_OFFSET_MAX_SS) \
  SRAM_OFFSET_MIN_FF=$(SRAM_OFFSET_MIN_FF) SRAM_OFFSET_MAX_FF=$(SRAM_OFFSET_MAX_FF) SKEW_MAX_SS=$(CLK_SKEW_MAX_SS) \
  SRAM_SLEW_MAX=$(SRAM_SLEW_MAX)
CLOCK_LIBS_ss := $(SLOW_LIBS)
CLOCK_LIBS_tt := $(call corner_libs,TT) $(MACRO_LIBS)
CLOCK_LIBS_ff := $(FAST_LIBS)
export CLOCK_LIBS_ss CLOCK_LIBS_tt CLOCK_LIBS_ff
$(REPORTS)/clock_figures.txt: $(CLOCK_DEF) scripts/clock_report.tcl flow/spare_wiring.tcl $(SDC_FUNC) $(SDC_SHIFT) flow/config.mk
	@mkdir -p $(REPORTS)
	@sessions=""; for mode in func shift; do for corner in ss tt ff; do \
	  eval CLOCK_LIBS=\"\$$CLOCK_LIBS_$$corner\"; export CLOCK_LIBS; \
	  CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_DEF=$(CLOCK_DEF) CLOCK_REPORT=$(REPORTS)/clock_$${mode}_$${corner}.txt \
	  CLOCK_SPEF=$(if $(CLOCK_SPEF),$(subst @CORNER@,$$corner,$(CLOCK_SPEF))) $(CLOCK_WINDOW) \
	  openroad -threads 1 -exit scripts/clock_report.tcl > $(REPORTS)/clock_$${mode}_$${corner}.log 2>&1 & \
	  sessions="$$sessions $$!:$${mode}_$${corner}"; done; done; \
	failed=0; for session in $$sessions; do wait $${session%%:*} || \
	  { tail -5 $(REPORTS)/clock_$${session#*:}.log; failed=1; }; done; exit $$failed
	cat $(foreach mode,func shift,$(foreach corner,ss tt ff,$(REPORTS)/clock_$(mode)_$(corner).txt)) > $@

clock-figures: $(REPORTS)/clock_figures.txt
	@cat $<

# A shift session at SS on a damaged layout and constraints, with a narrowed window, must fail with each fault: the
# solver's clock gate cut from the clock in the DEF, the covariance gate's enable held at 1, and SRAM clocks outside
# the window.
.PHONY: clock-figures-fault
clock-figures-fault: $(CLOCK_DEF) scripts/clock_report.tcl $(SDC_SHIFT)
	sed 's/ ( u_angle_solver.u_clock_gate.u_icg CLK )//' $(CLOCK_DEF) > $(B)/clock_damaged.def
	sed '$$a set_case_analysis 1 [get_pins u_covariance.u_clock_gate.u_icg/ENA]' $(SDC_SHIFT) > $(B)/clock_damaged.sdc
	! CLOCK_MODE=shift CLOCK_CORNER=ss CLOCK_LIBS="$(CLOCK_LIBS_ss)" CLOCK_DEF=$(B)/clock_damaged.def SDC_SHIFT=$(B)/clock_damaged.sdc \
	  CLOCK_SPEF=$(if $(CLOCK_SPEF),$(subst @CORNER@,ss,$(CLOCK_SPEF))) CLOCK_REPORT=$(B)/clock_damaged.txt \
	  $(CLOCK_WINDOW) SRAM_OFFSET_MAX_SS=50 SRAM_SLEW_MAX=20 openroad -threads 1 -exit scripts/clock_report.tcl \
	  > $(B)/clock_damaged.log 2>&1
	grep -q "registers are reached by no clock, the first u_angle_solver\." $(B)/clock_damaged.log
	grep -q "registers of clk have no clock arrival, the first u_covariance\." $(B)/clock_damaged.log
	grep -q "SRAM clocks lie outside the offset window of .* to 50 ps" $(B)/clock_damaged.log
	grep -q "SRAM clock pins have a slew over 20 ps" $(B)/clock_damaged.log
	! CLOCK_MODE=func CLOCK_CORNER=ss CLOCK_LIBS="$(CLOCK_LIBS_ss)" CLOCK_DEF=$(CLOCK_DEF) \
	  CLOCK_SPEF=$(if $(CLOCK_SPEF),$(subst @CORNER@,ss,$(CLOCK_SPEF))) CLOCK_REPORT=$(B)/clock_skew_damaged.txt \
	  $(CLOCK_WINDOW) SKEW_MAX_SS=5 openroad -threads 1 -exit scripts/clock_report.tcl > $(B)/clock_skew_damaged.log 2>&1
	grep -q "the skew of clk over all registers is .* ps, over the bound of 5 ps" $(B)/clock_skew_damaged.log
	@echo "the clock figures failed on the damaged layout, constraints, window, SRAM slew and skew bound"

check-tests: clock-figures-fault

# SRAM CLOCK OFFSET WINDOW
# The terms of the SRAM paths on the routed layout at SS and FF in function mode, the window that they give at the
# period of the SDC, and the clock figures' offsets of each corner held to it. The clock figures' reports are read as
# they stand, so that a missing one fails here instead of being rebuilt.
WINDOW_DEF  ?= $(B)/final.def
WINDOW_SPEF ?= $(B)/final.spef
SRAM_WINDOW_SESSION = openroad -threads 1 -exit scripts/sram_window.tcl
$(REPORTS)/sram_window.txt: $(WINDOW_DEF) $(WINDOW_SPEF) scripts/sram_window.tcl $(SDC_FUNC) $(SDC_PERIOD) flow/config.mk \
  $(REPORTS)/clock_figures.txt
	@mkdir -p $(REPORTS)
	@sessions=""; for corner in ss ff; do \
	  eval CLOCK_LIBS=\"\$$CLOCK_LIBS_$$corner\"; export CLOCK_LIBS; \
	  WINDOW_CORNER=$$corner WINDOW_DEF=$(WINDOW_DEF) WINDOW_SPEF=$(WINDOW_SPEF) \
	  WINDOW_FIGURES=$(REPORTS)/clock_func_$$corner.txt WINDOW_REPORT=$(REPORTS)/sram_window_$$corner.txt $(CLOCK_WINDOW) \
	  $(SRAM_WINDOW_SESSION) > $(REPORTS)/sram_window_$$corner.log 2>&1 & sessions="$$sessions $$!:$$corner"; done; \
	failed=0; for session in $$sessions; do corner=$${session#*:}; wait $${session%%:*} && continue; failed=1; \
	  grep -h "^FAIL:" $(REPORTS)/sram_window_$$corner.txt 2>/dev/null || \
	  { echo "FAIL: the session at $$corner ended without a verdict"; tail -5 $(REPORTS)/sram_window_$$corner.log; }; \
	  done; exit $$failed
	cat $(REPORTS)/sram_window_ss.txt $(REPORTS)/sram_window_ff.txt > $@

sram-window: $(REPORTS)/sram_window.txt
	@cat $<

# A session at SS on a copy of the layout with one SRAM's ce_in and another SRAM's gate enable cut from their nets, and
# on a copy of the clock figures
# with one SRAM moved to 200 ps before the mean, must fail on the unmeasured input and on the offset outside the
# window. A session at FF on the first half of the parasitics must fail on the nets it lacks.
.PHONY: sram-window sram-window-fault
sram-window-fault: $(WINDOW_DEF) $(WINDOW_SPEF) scripts/sram_window.tcl $(SDC_FUNC) $(REPORTS)/clock_figures.txt
	sed 's/ ( u_tap_store.u_sram_b0_a0.u_macro ce_in )//; s/ ( u_tap_store.u_clock_gate_b1_a2.u_icg ENA )//' $(WINDOW_DEF) \
	  > $(B)/sram_damaged.def
	awk '$$1 == "u_tap_store.u_sram_b1_a3.u_macro/clk" { $$5 = "200.0" } { print }' $(REPORTS)/clock_func_ss.txt \
	  > $(B)/sram_damaged_figures.txt
	head -n $$(( $$(wc -l < $(WINDOW_SPEF)) / 2 )) $(WINDOW_SPEF) > $(B)/sram_damaged.spef
	WINDOW_CORNER=ss WINDOW_DEF=$(B)/sram_damaged.def WINDOW_SPEF=$(WINDOW_SPEF) CLOCK_LIBS="$(CLOCK_LIBS_ss)" \
	  WINDOW_FIGURES=$(B)/sram_damaged_figures.txt WINDOW_REPORT=$(B)/sram_damaged.txt $(CLOCK_WINDOW) \
	  $(SRAM_WINDOW_SESSION) > $(B)/sram_damaged.log 2>&1 & layout=$$!; \
	WINDOW_CORNER=ff WINDOW_DEF=$(WINDOW_DEF) WINDOW_SPEF=$(B)/sram_damaged.spef CLOCK_LIBS="$(CLOCK_LIBS_ff)" \
	  WINDOW_FIGURES=$(REPORTS)/clock_func_ff.txt WINDOW_REPORT=$(B)/sram_damaged_spef.txt $(CLOCK_WINDOW) \
	  $(SRAM_WINDOW_SESSION) > $(B)/sram_damaged_spef.log 2>&1 & parasitics=$$!; \
	! wait $$layout && ! wait $$parasitics
	grep -q "^FAIL: no register of clk reaches u_tap_store.u_sram_b0_a0.u_macro/ce_in" $(B)/sram_damaged.txt
	grep -q "^FAIL: no register of clk reaches u_tap_store.u_clock_gate_b1_a2.u_icg/ENA" $(B)/sram_damaged.txt
	grep -q "^FAIL: u_tap_store.u_sram_b1_a3.u_macro/clk lies 200.0 ps before the mean, outside the window" \
	  $(B)/sram_damaged.txt
	grep -q "^FAIL: .*parasitics" $(B)/sram_damaged_spef.txt
	@grep "^FAIL:" $(B)/sram_damaged.txt
	@grep -m 3 "^FAIL:" $(B)/sram_damaged_spef.txt
	@echo "the SRAM window failed on the cut SRAM input and gate enable, on the offset outside it and on the missing parasitics"

check-tests: sram-window-fault

# EQUIVALENCE
# The last netlist of the placement flow, stitched and repaired, is proved equal register by register to the RTL as
# synthesis read it, with scan_en held low and the scan outputs left out of both.
$(B)/eq/pass: $(B)/5_place_detail.odb tools/equivalence.yaml
	@mkdir -p $(B)/eq
	$(PYTHON) flow/strip_ports.py $(B)/synth/words.v $(B)/eq/words.v scan_out
	$(PYTHON) flow/strip_ports.py $(B)/5_place_detail.v $(B)/eq/netlist.v scan_out
	$(call prove,$(B),$(SLOW_LIBS))
	touch $@

equivalence: $(B)/eq/pass

# CONTINUOUS INTEGRATION
# Sign-off's source checks on release 1.7.1's patched copy, the flow of release 1.7's layout to a placed design with
# scan, its equivalence with release 1.7's RTL, the early sign-off run on the placed DEF, the layout check, then the
# rest of the flow for the checks seen failing, and the layout check of the routed layout and its chains; each step
# fails the run. The pictures in runs/ are release 1.7.1's, which make signoff draws, so CI draws none.
ci:
	$(MAKE) eco17-src eco171-src
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) place_detail
	$(MAKE) equivalence
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(B)/5_place_detail.def
	$(MAKE) check-layout check-tests check-layout-final

# PICTURE
# Cells need 0.2 um a pixel to show, and a palette keeps the file small.
runs/layout.png: $(B)/final.odb flow/image.tcl scripts/png_palette.py
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(B)/final.def IMAGE_FILE=$(abspath $(B))/layout.png IMAGE_RESOLUTION=0.2 \
	  openroad -exit flow/image.tcl > $(B)/image.log 2>&1 || { tail -20 $(B)/image.log; exit 1; }
	$(PYTHON_EXE) scripts/png_palette.py $(B)/layout.png $@

# The spares alone, with the macros and taps, to show where they stand.
runs/spares.png: $(B)/final.odb flow/image.tcl flow/spare_wiring.tcl scripts/png_palette.py
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(B)/final.def IMAGE_FILE=$(abspath $(B))/spares.png IMAGE_RESOLUTION=0.2 IMAGE_SPARES=1 \
	  openroad -exit flow/image.tcl > $(B)/image_spares.log 2>&1 || { tail -20 $(B)/image_spares.log; exit 1; }
	$(PYTHON_EXE) scripts/png_palette.py $(B)/spares.png $@

# The congestion map of the global routes, as make congestion-map draws it.
runs/congestion.png: $(B)/congestion_map.png scripts/png_palette.py
	$(PYTHON_EXE) scripts/png_palette.py $(B)/congestion_map.png $@

image: runs/layout.png runs/spares.png runs/congestion.png

# A picture of any stage's DEF beside it, for study: make stage-image STAGE_DEF=$(B)/3_place_global.def
STAGE_DEF ?= $(B)/1_floorplan.def
.PHONY: stage-image
stage-image:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(STAGE_DEF) IMAGE_FILE=$(abspath $(basename $(STAGE_DEF))).png IMAGE_RESOLUTION=0.2 \
	  openroad -exit flow/image.tcl > $(basename $(STAGE_DEF))_image.log 2>&1 || { tail -20 $(basename $(STAGE_DEF))_image.log; exit 1; }

# LAYOUT CHECK
# The placed design and the flow's settings against the floorplan and scan targets of the outline in use.
$(REPORTS)/layout_check.txt: $(B)/5_place_detail.odb scripts/check_layout.py flow/pin_list.py doc/pin_list.rst flow/config.mk \
  $(SIGNOFF_CONFIG) signoff/aoa_common.toml signoff/aoa_bumps_$(OUTLINE).toml
	openroad -python -exit scripts/check_layout.py --def $(B)/5_place_detail.def --floorplan-def $(B)/1_floorplan.def \
	  --chains $(REPORTS)/scan_chains.tsv --signoff $(SIGNOFF_CONFIG) --outline $(OUTLINE) > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@
	@grep -v "^\[" $@

check-layout: $(REPORTS)/layout_check.txt

# CHECKS SEEN FAILING
# Each own check runs once on a damaged input and must fail with the fault it was given. The layout check must also
# fail on the real layout against the other outline's figures. The faults that name the outline's figures are listed
# for each outline, split at '|'.
LAYOUT_FAULTS_wide := row STRIP_ROW reaches into the macro strip|die 198.234 x 142.560 um, not the frozen 198.234 x 142.290 um|core 520 rows high, not 519
LAYOUT_FAULTS_tall := row STRIP_ROW reaches into the east column|die 142.290 x 198.506 um, not the frozen 142.290 x 198.236 um|core 727 rows high, not 726
OTHER_OUTLINE_wide := tall
OTHER_OUTLINE_tall := wide
OTHER_FAULTS_wide  := die 198.234 x 142.290 um, not the frozen 142.290 x 198.236 um|core 519 rows high, not 726|macro u_tap_store.u_sram_b0_a2.u_macro of bank 0 is MY, not R0|the west column has a gap of|port scan_en is on the west edge, not north|port ring_clk is on the west edge, not north
OTHER_FAULTS_tall  := die 142.290 x 198.236 um, not the frozen 198.234 x 142.290 um|core 726 rows high, not 519|macro u_tap_store.u_sram_b0_a2.u_macro of bank 0 is R0, not MY|row ROW_[0-9]* reaches into the macro strip|port scan_en is on the north edge, not west|port ring_clk is on the north edge, not west
# $(call expect_faults,LIST,REPORT)
expect_faults = set -f; faults='$(1)'; IFS='|'; for fault in $$faults; do \
  grep -q "$$fault" $(2) || { echo "$(2) lacks the fault: $$fault"; exit 1; }; done

check-tests: $(B)/5_place_detail.odb $(B)/3_place_global.odb $(B)/final.odb
	$(PYTHON) scripts/damage_layout.py $(B)/5_place_detail.def $(B)/damaged.def
	! openroad -python -exit scripts/check_layout.py --def $(B)/damaged.def --outline $(OUTLINE) > $(B)/damaged_check.txt 2>&1
	grep -q "u_sram_b1_a2.*turned MX" $(B)/damaged_check.txt
	grep -q "south edge out of order at cir_data" $(B)/damaged_check.txt
	grep -q "clk is on M4, not on the clock layers M5-M7" $(B)/damaged_check.txt
	grep -q "reserved M6 tracks have no obstruction" $(B)/damaged_check.txt
	$(call expect_faults,$(LAYOUT_FAULTS_$(OUTLINE)),$(B)/damaged_check.txt)
	! openroad -python -exit scripts/check_layout.py --def $(B)/5_place_detail.def --floorplan-def $(B)/1_floorplan.def \
	  --chains $(REPORTS)/scan_chains.tsv --outline $(OTHER_OUTLINE_$(OUTLINE)) --all > $(B)/other_outline_check.txt 2>&1
	$(call expect_faults,$(OTHER_FAULTS_$(OUTLINE)),$(B)/other_outline_check.txt)
	sed 's/^set_load 4 \[all_outputs\]$$/&\nset_load 4 [get_ports no_such_port]/' $(SDC_FUNC) > $(B)/damaged.sdc
	! STAGE_OUTPUT=$(B)/run.odb STAGE_INPUT=$(B)/2_pdn.odb SDC_FUNC=$(B)/damaged.sdc $(call layout,flow/load.tcl,$(B)/damaged_sdc.log)
	grep -q "constraints:.*no_such_port" $(B)/damaged_sdc.log
	printf 'source flow/load.tcl\nset block [ord::get_db_block]\nset chains_open 0\nsource flow/checks.tcl\n' > $(B)/unstitched.tcl
	! STAGE_OUTPUT=$(B)/run.odb STAGE_INPUT=$(B)/3_place_global.odb $(call layout,$(B)/unstitched.tcl,$(B)/unstitched.log)
	grep -q "unconstrained or unclocked: .*/SI" $(B)/unstitched.log
	$(PYTHON) scripts/damage_rules.py $(B)/final.def $(B)/damaged_route.def
	! openroad -python -exit scripts/check_rules.py --def $(B)/damaged_route.def > $(B)/damaged_rules.txt 2>&1
	grep -q "clock trunk net clk has M4 at (19" $(B)/damaged_rules.txt
	grep -q "wire shapes on reserved tracks, the first of clk on M6" $(B)/damaged_rules.txt
	grep -q "supply of VDD on M6 at .*, 21 nm from the wire on the reserved track at y = .*, where the spacing rule asks 72 nm" \
	  $(B)/damaged_rules.txt
	grep -q "wire shapes within spacing of reserved tracks, the first of clk on M7" $(B)/damaged_rules.txt
	grep -q "SDFH.*has 0 dbu free on its left" $(B)/damaged_rules.txt
	@echo "every own check failed on its damaged input"

# A script of one's own in the setting of a stage, for study: make run SCRIPT=x.tcl STAGE_INPUT=$(B)/2_pdn.odb
run:
	STAGE_OUTPUT=$(B)/run.odb $(call layout,$(SCRIPT),$(B)/run.log)

clean:
	rm -rf $(B)

FORCE:

# MUTANT PROOFS
# The frozen RTL, or release 1.5's source for the mutants of release 1.4's logic, or release 1.7's for the protocol
# lemmas and the mutants that assume them, against copies mutated by the recipes in tests/proofs. Each proof setup
# also runs on a mutant that changes its outputs, and the proof that holds only from the reset with the reset free,
# and both must fail. Mutants without a proof are listed as undecided and fail nothing.
.PHONY: proofs
proofs: $(ECO15_SRC)/patched $(ECO17_SRC)/patched
	$(PYTHON) tests/proofs/prove.py --build build/proofs --jobs 4

# RELEASES
# A release is rebuilt from its own commit, checked out in a build folder of its own, by make signoff as that
# commit runs it. Release 1.6.1's commit lies on a branch from release 1.6's, whose flow it keeps.
# The routed DEF must come out as the released one, at the thread count that the flow pins.
RELEASES            := 1.0 1.1 1.2 1.3 1.4 1.5 1.6 1.7 1.6.1 1.7.1
RELEASE_COMMIT_1.0  := a54137097834531b5a6766252119b7b3a0c32e79
RELEASE_COMMIT_1.1  := 87f996306f5b1c6fcb3c6b8f239ada17763ed9e3
RELEASE_COMMIT_1.2  := 5fcfc31513c5998c39434bb812dd5472a647e876
RELEASE_COMMIT_1.3  := f0c45a3291fab83673d6c626273af6611fd79d13
RELEASE_COMMIT_1.4  := cab535706c3d0fa7abc04dc246d4a036bb645117
RELEASE_COMMIT_1.5  := 70b69bb24d3eba77b3b7fda92b918f670f4eed6d
RELEASE_COMMIT_1.6  := f28736106582ea0aaebf3dad840cbe7baed06245
RELEASE_COMMIT_1.7  := 07c2df16169654c690776aa52fdedb95abc4943c
RELEASE_COMMIT_1.6.1 := 92bc6897fe7193d954ce74adb95b63b3db5410f3
RELEASE_COMMIT_1.7.1 := 825431d6bbed6e7d4eab86552a34b7fc028d3bb0
RELEASE_DEFS_1.0    := build/flow/final.def:9f47717e4f380ffecf0cec15fd9ed4e387b5eb84dfd1434acf66fdb6ea7eaa67
RELEASE_DEFS_1.1    := $(RELEASE_DEFS_1.0) \
  build/eco/flow/final.def:7576216cd7e2d2ba4cc97bc1c548083f3fa75283f74177aefe22b830b2b54da6
RELEASE_DEFS_1.2    := build/flow/final.def:6efe64b34cbe12734985d8e3e46a1d7f74fbe28090429d35d61c592ff9147c4b
RELEASE_DEFS_1.3    := build/flow/final.def:88d86f77d6134e7918f51bc376fe6260fb8d9213a702c5593d4244bf4fe59c0e
RELEASE_DEFS_1.4    := $(RELEASE_DEFS_1.3) \
  build/eco14/flow/final.def:828a423479613dd1e29832ca29792618f6ac70f103cec2dac70ac14520b17473
RELEASE_DEFS_1.5    := build/flow/final.def:8f94c01c8558ee8f531a6e4cad4d2db7b4b152b5ba3fa4ab40d6cb9e9bc757ca
RELEASE_DEFS_1.6    := build/flow/final.def:78817a4ea1bbfd2b274af164b1073fc2631cc0dbb2a35fc1d5c67d8eb2b25e88
RELEASE_DEFS_1.7    := build/flow/final.def:0517bff4f2780db5f1ebd0bec47af13a90d03a116cc6605193c7c3ab628cbd86
RELEASE_DEFS_1.6.1  := $(RELEASE_DEFS_1.6) \
  build/eco161/flow/final.def:6e0f4fd0d3e0518a2bef29a0359bd94f16e5997a2dbdb4d9dd807a0f3f00eee5
RELEASE_DEFS_1.7.1  := $(RELEASE_DEFS_1.7) \
  build/eco171/flow/final.def:966177f114fc912f2fb6d1bebaf415faa1b821f9dad77841fe11d77d554157cf
RELEASE            ?=
RELEASE_B           = build/release-$(RELEASE)
# The release's own make must read its own settings. This file exports the flow's settings, and a release's setting
# with ?= would take main's value from the environment: release 1.6's OUTLINE ?= tall came out wide.
RELEASE_UNSET       = $(foreach name,$(.VARIABLES),$(if $(filter file,$(origin $(name))),$(name)))

.PHONY: release
release:
	@test -n "$(RELEASE_COMMIT_$(RELEASE))" || { echo "name a release: make release RELEASE=<$(RELEASES)>"; exit 1; }
	git worktree remove --force $(RELEASE_B)/src 2> /dev/null || true
	rm -rf $(RELEASE_B)
	mkdir -p $(RELEASE_B)
	git worktree add --detach $(RELEASE_B)/src $(RELEASE_COMMIT_$(RELEASE))
	mkdir $(RELEASE_B)/src/build
	env $(addprefix -u ,$(RELEASE_UNSET)) $(MAKE) -C $(RELEASE_B)/src signoff > $(RELEASE_B)/signoff.log 2>&1 || \
	  { tail -40 $(RELEASE_B)/signoff.log; exit 1; }
	@grep "^SIGNOFF" $(RELEASE_B)/signoff.log
	@for entry in $(RELEASE_DEFS_$(RELEASE)); do \
	  file=$${entry%%:*}; hash=$$(sha256sum $(RELEASE_B)/src/$$file | cut -d' ' -f1); \
	  if [ "$$hash" = "$${entry#*:}" ]; then echo "$$file is the released layout, sha256 $$hash"; \
	  else echo "$$file differs from the released layout: sha256 $$hash"; exit 1; fi; done
	@echo "release $(RELEASE) rebuilt from $(RELEASE_COMMIT_$(RELEASE)) in $(RELEASE_B)"

# HOLD REPAIR CELLS
# The hold repair's cells in each stage's netlist, by the end that each string of them leads to, with lockup latches
# beside them. The final netlist must keep to the bounds that the specification derives for release 1.2.
HOLD_CELLS_MAX := 1500
HOLD_SCAN_MAX  := 600
HOLD_LEFS      := $(CELL_LEFS) $(MACRO_LEFS)
hold_cells = $(PYTHON) scripts/hold_cells.py --lef $(HOLD_LEFS)

$(REPORTS)/hold_cells.txt: $(B)/final.odb $(B)/6_1_scan.odb $(B)/6_2_repair.odb $(B)/7_route_global.odb scripts/hold_cells.py
	@rm -f $@.new
	$(hold_cells) --netlist $(B)/6_2_repair.v --before $(B)/6_1_scan.v >> $@.new
	$(hold_cells) --netlist $(B)/7_route_global.v --before $(B)/6_2_repair.v >> $@.new
	$(hold_cells) --netlist $(B)/8_route_detail.v --before $(B)/7_route_global.v >> $@.new
	$(hold_cells) --netlist $(B)/final.v --before $(B)/8_route_detail.v --max-total $(HOLD_CELLS_MAX) \
	  --max-scan $(HOLD_SCAN_MAX) >> $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

hold-cells: $(REPORTS)/hold_cells.txt
	@cat $<

# The count must fail on a copy of the final netlist with hold cells strung in front of scan inputs until it passes
# both bounds, and on a netlist with a cell that no LEF describes.
.PHONY: hold-cells-fault
hold-cells-fault: $(B)/final.odb scripts/hold_cells.py scripts/damage_hold.py
	$(PYTHON) scripts/damage_hold.py --netlist $(B)/final.v --add $(HOLD_CELLS_MAX) --out $(B)/hold_damaged.v
	! $(hold_cells) --netlist $(B)/hold_damaged.v --max-total $(HOLD_CELLS_MAX) --max-scan $(HOLD_SCAN_MAX) \
	  > $(B)/hold_damaged.txt 2>&1
	grep -q "^FAIL: [0-9]* hold cells, over the bound of $(HOLD_CELLS_MAX)" $(B)/hold_damaged.txt
	grep -q "^FAIL: [0-9]* hold cells lead to scan inputs, over the bound of $(HOLD_SCAN_MAX)" $(B)/hold_damaged.txt
	sed '0,/ BUFx2_ASAP7_75t_R hold/s// BUFx2_NO_SUCH_CELL hold/' $(B)/final.v > $(B)/hold_unknown.v
	! $(hold_cells) --netlist $(B)/hold_unknown.v > $(B)/hold_unknown.txt 2>&1
	grep -q "^cannot read the netlist: .* is a BUFx2_NO_SUCH_CELL, which no LEF describes" $(B)/hold_unknown.txt
	@grep "^FAIL\|^cannot" $(B)/hold_damaged.txt $(B)/hold_unknown.txt
	@echo "the hold cell count failed on the padded and on the unreadable netlist"

check-tests: hold-cells-fault

# HOLD SLACK FROM ESTIMATE TO EXTRACTION
# Each end's hold slack as the repair behind the tree saw it, on placement estimates, against the routed extraction.
# The margin of that repair over the post-route one must cover the worst fall among the ends that come near it.
HOLD_NEAR := 30
end_slacks = STAGE_INPUT=$(1) SLACK_SPEF=$(2) SLACK_TABLE=$(3) SLACK_LIMIT=100 STAGE_OUTPUT=$(B)/drop/run.odb \
  $(call layout,flow/end_slacks.tcl,$(basename $(3)).log)

$(REPORTS)/hold_drop.txt: $(B)/6_2_repair.odb $(B)/8_route_detail.odb flow/end_slacks.tcl scripts/hold_drop.py
	@mkdir -p $(B)/drop
	$(call end_slacks,$(B)/6_2_repair.odb,,$(B)/drop/estimate.tsv)
	$(call end_slacks,$(B)/8_route_detail.odb,$(B)/8_route_detail.spef,$(B)/drop/routed.tsv)
	$(PYTHON) scripts/hold_drop.py --estimate $(B)/drop/estimate.tsv --routed $(B)/drop/routed.tsv --near $(HOLD_NEAR) \
	  --limit $$(($(CTS_HOLD_MARGIN) - $(ECO_HOLD_MARGIN))) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

hold-drop: $(REPORTS)/hold_drop.txt
	@cat $<

# The comparison must fail where the margin leaves nothing for the fall.
.PHONY: hold-drop-fault
hold-drop-fault: $(REPORTS)/hold_drop.txt
	! $(PYTHON) scripts/hold_drop.py --estimate $(B)/drop/estimate.tsv --routed $(B)/drop/routed.tsv --near $(HOLD_NEAR) \
	  --limit 0 > $(B)/drop/damaged.txt
	grep -q "^FAIL: the worst fall, .* ps, is over the .* ps that the margin leaves" $(B)/drop/damaged.txt
	@grep "^FAIL" $(B)/drop/damaged.txt
	@echo "the hold fall check failed with no margin left, as it must"

check-tests: hold-drop-fault

# SLACK BY MODE
# Worst setup and hold of the final layout at SS and FF in both modes, each in a session of its own.
SLACK_SESSION = sta -no_splash -threads 1 -exit flow/mode_slack.tcl
$(REPORTS)/mode_slack.txt: $(B)/final.odb flow/mode_slack.tcl $(SDC_FUNC) $(SDC_SHIFT)
	@rm -f $@.new
	@for mode in func shift; do for corner in ss ff; do \
	  eval SLACK_LIBS=\"\$$CLOCK_LIBS_$$corner\"; export SLACK_LIBS; \
	  sdc=$(SDC_FUNC); [ $$mode = shift ] && sdc=$(SDC_SHIFT); \
	  SLACK_MODE=$$mode SLACK_CORNER=$$corner SLACK_NETLIST=$(B)/final.v SLACK_SPEF=$(B)/final.spef \
	  SLACK_SDC=$$sdc $(SLACK_SESSION) > $(REPORTS)/slack_$${mode}_$${corner}.log 2>&1 || \
	  { tail -5 $(REPORTS)/slack_$${mode}_$${corner}.log; exit 1; }; \
	  grep "^slack " $(REPORTS)/slack_$${mode}_$${corner}.log >> $@.new || exit 1; \
	  done; done
	mv $@.new $@

mode-slack: $(REPORTS)/mode_slack.txt
	@cat $<

# FINAL CHAINS
# The routed layout against the floorplan and scan targets, with the chains of the second stitch.
$(REPORTS)/layout_check_final.txt: $(B)/final.odb scripts/check_layout.py flow/pin_list.py doc/pin_list.rst flow/config.mk \
  $(SIGNOFF_CONFIG) signoff/aoa_common.toml signoff/aoa_bumps_$(OUTLINE).toml
	openroad -python -exit scripts/check_layout.py --def $(B)/final.def --floorplan-def $(FLOORPLAN_DEF) \
	  --chains $(REPORTS)/scan_chains_cts.tsv --signoff $(SIGNOFF_CONFIG) --outline $(OUTLINE) > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

check-layout-final: $(REPORTS)/layout_check_final.txt
	@grep -v "^\[" $<

# SPARE REACH
# The delay of one spare stage wired at a distance from a data input, the endpoints at SS whose slack is under it,
# and the lattice cells that hold most of them, on a routed layout. The specification derives the spares from
# release 1.2's layout: make spare-reach REACH_B=build/release-1.2/src/build/flow
REACH_B ?= $(B)
.PHONY: spare-reach
spare-reach:
	@mkdir -p $(B)/reach
	REACH_SPEF=$(REACH_B)/final.spef REACH_EVERY=100 REACH_GATES="NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_L" \
	  REACH_DISTANCES="5 10 15 20 25" REACH_REPORT=$(B)/reach/spare_reach.txt REACH_TIGHT=$(B)/reach/spare_tight.tsv \
	  REACH_ROWS=$(B)/reach/rows.txt STAGE_INPUT=$(REACH_B)/final.odb STAGE_OUTPUT=$(B)/reach/run.odb \
	  $(call layout,flow/spare_reach.tcl,$(B)/reach/reach.log)
	$(PYTHON) scripts/spare_grid.py --tight $(B)/reach/spare_tight.tsv --rows $$(cat $(B)/reach/rows.txt) \
	  --columns $(SPARE_COLUMNS) --lattice-rows $(SPARE_ROWS) --inset $(SPARE_INSET) --delay $(REACH_DELAY) \
	  --min-ends $(REACH_MIN_ENDS) > $(B)/reach/spare_grid.txt
	cat $(B)/reach/spare_reach.txt $(B)/reach/spare_grid.txt

# SPARE LEAVES
# The clock leaves within reach of each full cluster, by branch, for the specification.
.PHONY: spare-leaves
spare-leaves: $(B)/final.odb flow/spare_leaves.tcl flow/clock_nets.tcl
	LEAVES_SPARES=$(REPORTS)/spares.tsv LEAVES_TABLE=$(B)/spare_leaves.rst STAGE_INPUT=$(B)/final.odb \
	  STAGE_OUTPUT=$(B)/run.odb $(call layout,flow/spare_leaves.tcl,$(B)/spare_leaves.log)
	cp $(B)/spare_leaves.rst doc/spare_leaves.rst

# SPARE CELLS
# The spares of the final layout by cell type, threshold voltage, cluster and state, with their reach and cost. The
# check fails when a bound that the specification derives is missed.
check_spares = $(PYTHON) scripts/check_spares.py --lef $(CELL_LEFS) $(MACRO_LEFS) --liberty $(call corner_libs,TT) \
  --mix "$(SPARE_CLUSTER_MIX)" --reach $(SPARE_REACH) --min-flops $(SPARE_MIN_FLOPS) --min-gates $(SPARE_MIN_GATES)

# After a metal-only change, the reach and the spares within it are figures of the spares that remain.
SPARE_CHECK_ARGS ?=
$(REPORTS)/spare_check.txt: $(B)/final.odb scripts/check_spares.py flow/config.mk FORCE
	$(check_spares) --def $(B)/final.def --netlist $(B)/final.v $(SPARE_CHECK_ARGS) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

spare-check: $(REPORTS)/spare_check.txt
	@cat $<

# The check must fail on a copy of the final netlist in which one spare flip-flop is wired in as a register off every
# chain, as a metal-only change that forgot the stitch would leave it.
.PHONY: spare-check spare-check-fault
spare-check-fault: $(B)/final.odb scripts/check_spares.py scripts/damage_spares.py
	$(PYTHON) scripts/damage_spares.py --netlist $(B)/final.v --out $(B)/spares_damaged.v --spare spare_c00_dff0
	! $(check_spares) --def $(B)/final.def --netlist $(B)/spares_damaged.v > $(B)/spares_damaged.txt 2>&1
	grep -q "^FAIL: used spare flip-flop spare_c00_dff0 is on no scan chain" $(B)/spares_damaged.txt
	@grep "^FAIL: used spare flip-flop" $(B)/spares_damaged.txt
	@echo "the spare check failed on the copy with a spare flip-flop wired in off every chain"

check-tests: spare-check-fault

# SRAM CLOCK ACTIVITY
# In sign-off's workload activity every SRAM's clock pin must toggle at twice the clock rate times its chip enable's
# duty, within 1%, so a gate held open or dropped by the flow fails here. Both read sign-off's run folder, so they
# follow the sign-off command. The power table takes release 1.5's rebuilt run as its first column where the build
# folder holds one.
SRAM_ACTIVITY = $(SIGNOFF_RUN)/activity/activity.tcl
sram_activity = $(PYTHON) scripts/sram_activity.py --def $(B)/final.def --activity

$(REPORTS)/sram_activity.txt: $(SRAM_ACTIVITY) $(B)/final.def scripts/sram_activity.py FORCE
	@mkdir -p $(REPORTS)
	$(sram_activity) $(SRAM_ACTIVITY) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

.PHONY: sram-activity sram-activity-fault power-groups
sram-activity: $(REPORTS)/sram_activity.txt
	@cat $<

# The check must fail on a copy in which one macro's clock pin toggles at the clock port's rate, as behind a gate
# held open, and on a copy without that pin's line.
SRAM_FAULT_MACRO := u_tap_store.u_sram_b0_a0.u_macro
SRAM_FAULT_KEY   := "::so::activity($(SRAM_FAULT_MACRO).clk)"
sram-activity-fault: $(SRAM_ACTIVITY) $(B)/final.def scripts/sram_activity.py
	awk -v key='$(SRAM_FAULT_KEY)' 'NR == FNR { if ($$2 == "\"::so::activity(clk)\"") rate = $$3; next } \
	  $$2 == key { $$3 = rate } { print }' $(SRAM_ACTIVITY) $(SRAM_ACTIVITY) > $(B)/activity_open.tcl
	! $(sram_activity) $(B)/activity_open.tcl > $(B)/activity_open.txt
	grep "^FAIL: $(SRAM_FAULT_MACRO): clock net .* toggles +[0-9.]*% off" $(B)/activity_open.txt
	awk -v key='$(SRAM_FAULT_KEY)' '$$2 != key' $(SRAM_ACTIVITY) > $(B)/activity_no_clock.tcl
	! $(sram_activity) $(B)/activity_no_clock.tcl > $(B)/activity_no_clock.txt
	grep "^FAIL: $(SRAM_FAULT_MACRO): the activity gives no rate for its clk pin" $(B)/activity_no_clock.txt
	grep "^FAIL: .*, 1 undecided$$" $(B)/activity_no_clock.txt
	@echo "the activity check failed with $(SRAM_FAULT_MACRO)'s gate held open and without its clock line, as it must"

POWER_LABEL      ?= release 1.7
POWER_BEFORE     ?= build/release-1.5/src/build
POWER_BEFORE_RUN  = release 1.5=$(POWER_BEFORE)/signoff/aoa_1_5,$(POWER_BEFORE)/flow/final.def
power_before      = $(if $(wildcard $(POWER_BEFORE)/signoff/aoa_1_5/report.json),--run "$(POWER_BEFORE_RUN)")

$(REPORTS)/power_groups.rst: $(SIGNOFF_RUN)/report.json $(B)/final.def scripts/power_groups.py FORCE
	@mkdir -p $(REPORTS)
	$(PYTHON) scripts/power_groups.py --lef $(CELL_LEFS) $(MACRO_LEFS) $(power_before) \
	  --run "$(POWER_LABEL)=$(SIGNOFF_RUN),$(B)/final.def" > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

power-groups: $(REPORTS)/power_groups.rst
	@cat $<

# SIGN-OFF
# Release 1.7's layout from whatever the build folder lacks, with the project's own checks that only it can take and
# the fault run of each, then release 1.7.1's metal-only change on it with the checks of the change. The project's own
# checks of the routed layout and of the source then run on release 1.7.1's layout and sources, with its drop at the
# workload's power, then the sign-off command on every check, the SRAM clock activity and the power table read from
# its run, and release 1.7.1's views, which record the run that judged their layout. An empty build folder rebuilds
# everything from the committed files.
METAL_CHECKS := B=$(METAL_B) FLOORPLAN_DEF=$(START_B)/1_floorplan.def RTL_FILES="$(ECO171_RTL)" RTL_DIR=$(ECO171_SRC)/rtl \
  RTL_INCLUDE=$(ECO171_SRC)/rtl TB_DIR=$(ECO171_SRC)/tb SIM_DIR=$(ECO171_B)/sim VIEWS=$(ECO171_B)/views \
  SPARE_CHECK_ARGS=--bounds-as-figures

signoff:
	$(MAKE) eco17-src eco171-src
	$(MAKE) gds check-layout check-tests hold-cells hold-drop congestion-map runs/congestion.png
	$(MAKE) metal-eco metal-eco-fault metal-synth hold-cells-eco masks masks-fault
	$(MAKE) $(METAL_CHECKS) runs/layout.png runs/spares.png check-layout-final check-rules clock-figures sram-window \
	  mode-slack spare-check ir-workload ir-workload-fault
	$(MAKE) $(METAL_CHECKS) scan-sim scan-sim-fault reset-sim reset-sim-fault random-start random-start-fault
	$(SIGNOFF) run $(SIGNOFF_CONFIG)
	$(MAKE) $(METAL_CHECKS) sram-activity sram-activity-fault power-groups
	$(MAKE) $(METAL_CHECKS) views check-views-lef-fault check-views-timing-fault check-views-timing

# The chains of the routed netlist are those of the second stitch, which the shift simulation reads.
SCAN_RECORD ?= $(if $(wildcard $(B)/final.v),$(REPORTS)/scan_chains_cts.tsv,$(REPORTS)/scan_chains.tsv)

include tools/sim.mk
include tools/views.mk
include tools/power.mk

# WORKLOAD DROP
# The flow's own static drop at the workload's power. The routed netlist's activity is taken over eight back-to-back
# measurements of the workload run from its third frame on, and each SRAM draws SRAM_WORKLOAD_MW. The check fails
# above the specification's 2% on either rail, and where a rail, a power figure or the activity cannot be read.
IR_DROP_MAX          := 2
ACTIVITY_FIRST_FRAME := 2
ACTIVITY_FRAMES      := 8
POWER_DIR             = $(B)/power
CLK_PERIOD_NS        := $(shell awk '$$1 == "set" && $$2 == "clk_period" { print $$3 / 1000 }' $(SDC_PERIOD))
# $(call ir_workload,NAME,SRAM_MW,REPORT)
ir_workload = STAGE_INPUT=$(B)/final.odb STAGE_OUTPUT=$(POWER_DIR)/$(1).odb REPORTS=$(POWER_DIR) SRAM_POWER_MW=$(2) \
  IR_SPEF=$(B)/final.spef IR_ACTIVITY=$(POWER_DIR)/workload.vcd IR_SCOPE=aoa_tb/dut IR_REPORT=$(3) \
  $(call layout,flow/ir_workload.tcl,$(POWER_DIR)/ir_$(1).log)
check_drop = $(PYTHON) scripts/check_drop.py --max-drop $(IR_DROP_MAX) --report

$(POWER_DIR)/workload.vcd: $(B)/final.odb $(TB_DIR)/aoa_tb.sv $(SIM_DIR)/cell_flavours.v \
  $(ACTIVITY_WINDOW) tb/fakeram_256x64.v tools/power.mk tools/sim.mk $(SDC_PERIOD)
	@mkdir -p $(POWER_DIR)
	$(call workload_activity,$(B)/final.v,$@,$(POWER_DIR)/workload_sim.log) || { tail -20 $(POWER_DIR)/workload_sim.log; exit 1; }
	@! grep -m10 "ERROR" $(POWER_DIR)/workload_sim.log
	@grep "^WINDOW" $(POWER_DIR)/workload_sim.log
	@grep -q "^WINDOW end" $(POWER_DIR)/workload_sim.log

$(REPORTS)/ir_workload.txt: $(POWER_DIR)/workload.vcd $(FLOW_SCRIPTS) flow/ir_workload.tcl flow/ir.tcl scripts/check_drop.py
	$(call ir_workload,workload,$(SRAM_WORKLOAD_MW),$@.new)
	$(check_drop) $@.new > $(POWER_DIR)/check.txt || { cat $(POWER_DIR)/check.txt; exit 1; }
	mv $@.new $@

.PHONY: ir-workload ir-workload-fault
ir-workload: $(REPORTS)/ir_workload.txt
	@cat $(POWER_DIR)/check.txt

# The check must fail on the same analysis with each SRAM at IR_FAULT_SRAM_MW, and on the report without its VSS
# block.
IR_FAULT_SRAM_MW := 30
ir-workload-fault: $(REPORTS)/ir_workload.txt
	$(call ir_workload,fault,$(IR_FAULT_SRAM_MW),$(POWER_DIR)/fault.txt)
	! $(check_drop) $(POWER_DIR)/fault.txt > $(POWER_DIR)/fault_check.txt
	grep "^FAIL: VDD drops .*, over the bound of $(IR_DROP_MAX)%" $(POWER_DIR)/fault_check.txt
	sed '/^Net *: VSS$$/,/^Percentage drop/d' $< > $(POWER_DIR)/no_vss.txt
	! $(check_drop) $(POWER_DIR)/no_vss.txt > $(POWER_DIR)/no_vss_check.txt
	grep "^FAIL: the report gives no drop for VSS$$" $(POWER_DIR)/no_vss_check.txt
	@echo "the drop check failed with each SRAM at $(IR_FAULT_SRAM_MW) mW and on the report without VSS, as it must"
