# METAL-ONLY ECO
# The start's routed database, rebuilt by the flow and checked against the released DEF, takes the change in its
# wiring alone. The edit wires spares in and lists the nets whose pins change, the router routes those nets in a
# scratch copy where every other net is held, and their wiring is spliced into the edited DEF. The including file sets
# START_B (the start's build folder), METAL_B (this change's), METAL_START_DEF (the released DEF's sha256),
# METAL_EDIT (the edit script), METAL_SRC and METAL_RTL (the patched sources) and METAL_NAME.
METAL_REPORTS   := $(METAL_B)/reports
ECO_LAYERS      := M2-M4
eco_nets         = $(PYTHON) scripts/eco_nets.py

METAL_ECO_INPUTS := $(START_B)/final.odb $(METAL_EDIT) flow/spare_edit.tcl flow/metal_route.tcl flow/spare_wiring.tcl \
  $(FLOW_SCRIPTS) scripts/eco_nets.py tools/layout_hooks.tcl tools/tools.mk
$(METAL_B)/metal_eco.stamp: $(METAL_ECO_INPUTS) FORCE
	@mkdir -p $(METAL_REPORTS)
	$(call stamp,$(METAL_ECO_INPUTS),$(ECO_LAYERS) $(SIGNAL_LAYERS) $(SCAN_MAX_LENGTH))

$(METAL_B)/4_spliced.def: $(METAL_B)/metal_eco.stamp
	@hash=$$(sha256sum $(START_B)/final.def | cut -d' ' -f1); if [ "$$hash" != "$(METAL_START_DEF)" ]; then \
	  echo "the start is not the released layout: $(START_B)/final.def has sha256 $$hash"; exit 1; fi
	$(eco_nets) high --start $(START_B)/final.def --out $(METAL_B)/high_nets.txt
	STAGE_INPUT=$(START_B)/final.odb STAGE_OUTPUT=$(METAL_B)/run.odb REPORTS=$(METAL_REPORTS) \
	  ECO_REPORT=$(METAL_REPORTS)/metal_eco.txt ECO_CHAINS_IN=$(START_B)/reports/scan_chains_cts.tsv \
	  ECO_CHAINS_OUT=$(METAL_REPORTS)/scan_chains_cts.tsv ECO_HIGH_NETS=$(METAL_B)/high_nets.txt \
	  ECO_NETS=$(METAL_B)/eco_nets.tsv ECO_SPARES=$(METAL_B)/eco_spares.txt ECO_DEF=$(METAL_B)/1_edit.def \
	  ECO_VERILOG=$(METAL_B)/1_edit.v $(call layout,$(METAL_EDIT),$(METAL_B)/metal_eco.log)
	$(eco_nets) check --start $(START_B)/final.def --changed $(METAL_B)/eco_nets.tsv > $(METAL_REPORTS)/eco_nets.txt || \
	  { cat $(METAL_REPORTS)/eco_nets.txt; exit 1; }
	$(eco_nets) scratch --patched $(METAL_B)/1_edit.def --changed $(METAL_B)/eco_nets.tsv --out $(METAL_B)/2_scratch.def
	ROUTE_INPUT=$(METAL_B)/2_scratch.def ROUTE_OUTPUT=$(METAL_B)/3_routed.def ROUTE_DRC=$(METAL_REPORTS)/metal_route_drc.rpt \
	  ECO_NETS=$(METAL_B)/eco_nets.tsv ECO_LAYERS=$(ECO_LAYERS) $(call layout,flow/metal_route.tcl,$(METAL_B)/metal_route.log)
	$(eco_nets) splice --patched $(METAL_B)/1_edit.def --routed $(METAL_B)/3_routed.def --start $(START_B)/final.def \
	  --changed $(METAL_B)/eco_nets.tsv --out $@.new > $(METAL_REPORTS)/splice.txt || { cat $(METAL_REPORTS)/splice.txt; exit 1; }
	mv $@.new $@
	@tail -1 $(METAL_REPORTS)/eco_nets.txt

METAL_FINAL_INPUTS := $(METAL_B)/4_spliced.def flow/metal_final.tcl flow/checks.tcl flow/spare_wiring.tcl flow/report.tcl \
  flow/ir.tcl flow/config.mk $(SDC_FUNC) $(START_B)/reports/spares.tsv tools/layout_hooks.tcl tools/tools.mk
$(METAL_B)/final.stamp: $(METAL_FINAL_INPUTS) FORCE
	@mkdir -p $(METAL_REPORTS)
	$(call stamp,$(METAL_FINAL_INPUTS),$(BUMP_PITCH) $(BUMP_SIZE) $(SRAM_POWER_MW) $(IR_VOLTAGE))

$(METAL_B)/final.odb: $(METAL_B)/final.stamp
	cp $(START_B)/reports/spares.tsv $(METAL_REPORTS)/spares.tsv
	cp $(START_B)/reports/power_sources.toml $(METAL_REPORTS)/power_sources.toml
	FINAL_INPUT=$(METAL_B)/4_spliced.def STAGE_OUTPUT=$@ REPORTS=$(METAL_REPORTS) ECO_SPARES=$(METAL_B)/eco_spares.txt \
	  $(call layout,flow/metal_final.tcl,$(METAL_B)/metal_final.log)

ifneq ($(B),$(METAL_B))
$(METAL_B)/final.gds: $(METAL_B)/final.odb scripts/def_to_gds.py
	$(PYTHON_EXE) scripts/def_to_gds.py --def $(METAL_B)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $(METAL_B)/final_new.gds > $(METAL_B)/gds.log 2>&1 || { tail -5 $(METAL_B)/gds.log; exit 1; }
	mv $(METAL_B)/final_new.gds $@
	@tail -1 $(METAL_B)/gds.log
endif

.PHONY: metal-eco metal-eco-fault
metal-eco: $(METAL_B)/final.gds

# The net check must fail where a held net would be routed anew: the first held net that the change leaves alone,
# added to the changed nets as a net to route.
metal-eco-fault: $(METAL_B)/4_spliced.def
	cut -f1 $(METAL_B)/eco_nets.tsv > $(METAL_B)/eco_net_names.txt
	net=$$(grep -vxFf $(METAL_B)/eco_net_names.txt $(METAL_B)/high_nets.txt | grep -v '^clk\|^ring_clk\|^VDD\|^VSS' | head -1); \
	test -n "$$net" || { echo "no held net to route anew"; exit 1; }; \
	{ cat $(METAL_B)/eco_nets.tsv; printf '%s\troute\n' $$net; } > $(METAL_B)/eco_nets_damaged.tsv; \
	! $(eco_nets) check --start $(START_B)/final.def --changed $(METAL_B)/eco_nets_damaged.tsv > $(METAL_B)/eco_nets_damaged.txt; \
	grep "^FAIL: $$net is routed anew but its wiring reaches V4" $(METAL_B)/eco_nets_damaged.txt
	@echo "the net check failed on a held net routed anew, as it must"

# HOLD CELLS OF THE METAL-ONLY CHANGE
# The change adds no cell, so its netlist keeps the start's hold cells within release 1.2's bounds.
$(METAL_REPORTS)/hold_cells_eco.txt: $(METAL_B)/final.odb scripts/hold_cells.py
	$(hold_cells) --netlist $(METAL_B)/final.v --before $(START_B)/final.v --max-total $(HOLD_CELLS_MAX) \
	  --max-scan $(HOLD_SCAN_MAX) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

.PHONY: hold-cells-eco
hold-cells-eco: $(METAL_REPORTS)/hold_cells_eco.txt
	@cat $<

# MASKS
# The change's GDS against the start's, layer by layer. The layers from V4 up that sign-off's [frozen] table holds
# must not change, and the comparison fails on a routing layer that it cannot read.
HELD_LAYERS := V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
compare_masks = $(PYTHON_EXE) scripts/compare_masks.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --held $(HELD_LAYERS)

$(METAL_REPORTS)/masks.txt: $(METAL_B)/final.gds $(START_B)/final.gds scripts/compare_masks.py
	$(compare_masks) --before $(START_B)/final.gds --after $(METAL_B)/final.gds > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

.PHONY: masks masks-fault
masks: $(METAL_REPORTS)/masks.txt
	@tail -2 $<

# The comparison must fail on a copy of the change's GDS without its V3 shapes.
masks-fault: $(METAL_B)/final.gds scripts/compare_masks.py
	$(PYTHON_EXE) -c "import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.delete_layer(layout.find_layer(35, 0)); layout.write(sys.argv[2])" $(METAL_B)/final.gds $(METAL_B)/masks_damaged.gds
	! $(compare_masks) --before $(START_B)/final.gds --after $(METAL_B)/masks_damaged.gds > $(METAL_B)/masks_damaged.txt
	grep "^FAIL: layer V3 cannot be read from the second layout" $(METAL_B)/masks_damaged.txt
	@echo "the mask comparison failed on the GDS without V3, as it must"

# CHANGED WIRING
# Every shape that the change adds, for the DRC windows that must be read.
$(METAL_REPORTS)/changed_wiring.tsv: $(METAL_B)/final.def $(METAL_B)/eco_nets.tsv scripts/eco_nets.py
	$(eco_nets) wiring --final $(METAL_B)/final.def --start $(START_B)/final.def --changed $(METAL_B)/eco_nets.tsv --out $@

# NETLIST OF THE PATCHED RTL
# The patched RTL as synthesis maps it, which sign-off's equivalence check holds the layout's netlist to. The layout
# takes its change from the edit above, never from this netlist.
METAL_SYNTH_B      := $(dir $(METAL_B))synth
METAL_SYNTH_INPUTS := $(METAL_RTL) tools/synth.tcl $(SDC_FUNC) $(SDC_PERIOD) tools/tools.mk flow/config.mk
$(METAL_SYNTH_B)/synth.stamp: $(METAL_SRC)/patched $(METAL_SYNTH_INPUTS) FORCE
	@mkdir -p $(METAL_SYNTH_B)
	@{ cat $(METAL_SYNTH_INPUTS) | sha256sum; echo '$(TOP) $(SYNTH_LIBS) $(DONT_USE_CELLS) $(SYNTH_EFFORT)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(METAL_NAME)'s synthesis changed"; fi

$(METAL_SYNTH_B)/$(TOP).v: $(METAL_SYNTH_B)/synth.stamp
	@mkdir -p $(METAL_SYNTH_B)/stages
	RTL_FILES="$(METAL_RTL)" RTL_INCLUDE=$(METAL_SRC)/rtl SYNTH_UNITS=0 SYNTH_NETLIST=$@ SYNTH_STAGES=$(METAL_SYNTH_B)/stages \
	  SYNTH_WORDS=$(METAL_SYNTH_B)/words.v SYNTH_REPORTS=$(METAL_SYNTH_B) $(call synthesize,$(METAL_SYNTH_B)/synth.log)

.PHONY: metal-synth
metal-synth: $(METAL_SYNTH_B)/$(TOP).v
