# HAND-OFF VIEWS
# The routed block as the chip takes it over, made from the flow's results in build/flow by the layout tool, one
# session a view. The include may stand anywhere in the Makefile, since it leaves the default goal as it found it.
VIEWS_GOAL   := $(.DEFAULT_GOAL)

VIEWS        ?= build/views
VIEW_WORK    := $(VIEWS)/work
VIEW_THREADS ?= 4
VIEW_CORNERS := ss tt ff
VIEW_LIBS_ss := $(call corner_libs,SS) $(MACRO_LIBS)
VIEW_LIBS_tt := $(call corner_libs,TT) $(MACRO_LIBS)
VIEW_LIBS_ff := $(call corner_libs,FF) $(MACRO_LIBS)

VIEW_LEF     := $(VIEWS)/$(TOP).lef
VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
VIEW_COPIES  := $(VIEWS)/$(TOP)_routed.v $(VIEWS)/$(TOP)_nominal.spef $(VIEWS)/$(TOP)_func.sdc \
  $(VIEWS)/$(TOP)_shift.sdc $(VIEWS)/$(TOP).gds

.PHONY: views views-lef views-liberty views-copies check-views-lef check-views-lef-fault

# SOURCES
# The flow's results are read and never remade from here. The views follow their content, as the stages do, and
# make views hashes them again at its end to find a flow run that overlapped it.
VIEW_SOURCES   = $(B)/final.odb $(B)/final.def $(B)/final.v $(B)/final.spef $(B)/final.gds
VIEW_HASHED    = $(VIEW_SOURCES) tools/views.mk tools/tools.mk
VIEW_SETTINGS := $(TOP) $(RESERVED_LAYERS) $(RESERVED_EVERY) $(VIEW_CORNERS)
$(VIEW_WORK)/sources.stamp: FORCE
	@mkdir -p $(VIEW_WORK)
	@ls $(VIEW_SOURCES) > /dev/null
	$(call stamp,$(VIEW_HASHED),$(VIEW_SETTINGS))

# ABSTRACT
# The layout tool writes the abstract and lists the reserved tracks. M6 and M7 are then written again, open on those
# tracks, and the result must pass the track check before it stands in the hand-off folder.
$(VIEW_WORK)/$(TOP)_abstract.lef $(VIEW_WORK)/reserved_tracks.txt &: $(VIEW_WORK)/sources.stamp flow/abstract.tcl
	THREADS=$(VIEW_THREADS) VIEW_DB=$(B)/final.odb VIEW_ABSTRACT=$(VIEW_WORK)/$(TOP)_abstract.lef \
	  VIEW_TRACKS=$(VIEW_WORK)/reserved_tracks.txt $(call layout,flow/abstract.tcl,$(VIEW_WORK)/abstract.log)

$(VIEW_LEF): $(VIEW_WORK)/$(TOP)_abstract.lef $(VIEW_WORK)/reserved_tracks.txt scripts/reserved_lef.py \
  scripts/check_reserved_lef.py
	$(PYTHON) scripts/reserved_lef.py --abstract $(VIEW_WORK)/$(TOP)_abstract.lef \
	  --tracks $(VIEW_WORK)/reserved_tracks.txt --tech-lef $(TECH_LEF) --supply-layers M9 \
	  --out $(VIEW_WORK)/$(TOP)_reserved.lef
	$(PYTHON) scripts/check_reserved_lef.py --lef $(VIEW_WORK)/$(TOP)_reserved.lef --def $(B)/final.def \
	  --tech-lef $(TECH_LEF) --layers $(RESERVED_LAYERS) --every $(RESERVED_EVERY) --supply-layers M9 \
	  > $(VIEW_WORK)/lef_check.txt || { cat $(VIEW_WORK)/lef_check.txt; exit 1; }
	cp $(VIEW_WORK)/$(TOP)_reserved.lef $@

views-lef: $(VIEW_LEF)

# The check of the hand-off abstract, shown on the screen
check-views-lef: $(VIEW_LEF)
	$(PYTHON) scripts/check_reserved_lef.py --lef $(VIEW_LEF) --def $(B)/final.def --tech-lef $(TECH_LEF) \
	  --layers $(RESERVED_LAYERS) --every $(RESERVED_EVERY) --supply-layers M9

# The check must fail on a damaged copy of the hand-off abstract, and on the abstract as the layout tool wrote it,
# whose M6 and M7 are obstructed whole and whose M9 obstruction covers the supply pins.
check-views-lef-fault: $(VIEW_LEF) $(VIEW_WORK)/$(TOP)_abstract.lef
	$(PYTHON) scripts/damage_lef.py $(VIEW_LEF) $(VIEW_WORK)/damaged.lef
	! $(PYTHON) scripts/check_reserved_lef.py --lef $(VIEW_WORK)/damaged.lef --def $(B)/final.def \
	  --tech-lef $(TECH_LEF) --layers $(RESERVED_LAYERS) --every $(RESERVED_EVERY) --supply-layers M9 \
	  > $(VIEW_WORK)/damaged_lef_check.txt
	grep -q "FAIL: M7: obstructed reserved tracks: 1, the first at x=" $(VIEW_WORK)/damaged_lef_check.txt
	grep -q "FAIL: M6: .* um2 off the reserved tracks not obstructed" $(VIEW_WORK)/damaged_lef_check.txt
	grep -q "FAIL: M9: pin shapes under an obstruction: 1 of [0-9]*, the first VDD at" $(VIEW_WORK)/damaged_lef_check.txt
	grep -q "FAIL: M9: pin shapes with an obstruction nearer than 0.04 um: 1 of [0-9]*, the first VSS at" \
	  $(VIEW_WORK)/damaged_lef_check.txt
	! $(PYTHON) scripts/check_reserved_lef.py --lef $(VIEW_WORK)/$(TOP)_abstract.lef --def $(B)/final.def \
	  --tech-lef $(TECH_LEF) --layers $(RESERVED_LAYERS) --every $(RESERVED_EVERY) --supply-layers M9 \
	  > $(VIEW_WORK)/stock_lef_check.txt
	grep -q "^M6: 0 of [0-9]* reserved tracks free" $(VIEW_WORK)/stock_lef_check.txt
	grep -q "^M7: 0 of [0-9]* reserved tracks free" $(VIEW_WORK)/stock_lef_check.txt
	grep -q "^FAIL: M9: pin shapes under an obstruction: \([0-9]*\) of \1, the first" $(VIEW_WORK)/stock_lef_check.txt
	@grep "^FAIL" $(VIEW_WORK)/damaged_lef_check.txt $(VIEW_WORK)/stock_lef_check.txt
	@echo "the abstract check failed on the damaged and on the unedited abstract"

# TIMING VIEWS
# Each corner in a session of its own, from a copy of the functional constraints without set_driving_cell.
$(VIEW_WORK)/$(TOP)_func_undriven.sdc: $(SDC_FUNC)
	@mkdir -p $(VIEW_WORK)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@.new
	! grep -n "set_driving_cell" $@.new
	mv $@.new $@

$(VIEWS)/$(TOP)_%.lib: $(VIEW_WORK)/sources.stamp $(VIEW_WORK)/$(TOP)_func_undriven.sdc flow/timing_view.tcl
	THREADS=$(VIEW_THREADS) VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_DB=$(B)/final.odb \
	  VIEW_SPEF=$(B)/final.spef VIEW_SDC=$(VIEW_WORK)/$(TOP)_func_undriven.sdc VIEW_LIBRARY=$(TOP)_$* \
	  VIEW_OUTPUT=$(VIEW_WORK)/$(TOP)_$*.lib $(call layout,flow/timing_view.tcl,$(VIEW_WORK)/timing_$*.log)
	mv $(VIEW_WORK)/$(TOP)_$*.lib $@

$(VIEW_WORK)/liberty_figures.txt: $(VIEW_LIBERTY) scripts/liberty_figures.py
	$(PYTHON) scripts/liberty_figures.py $(VIEW_LIBERTY) > $@.new
	mv $@.new $@

views-liberty: $(VIEW_WORK)/liberty_figures.txt
	@cat $<

# NETLIST, PARASITICS, CONSTRAINTS AND LAYOUT
# The extraction rules hold one model, the nominal one, which the three timing views share.
$(VIEWS)/$(TOP)_routed.v: $(VIEW_WORK)/sources.stamp
	cp $(B)/final.v $@

$(VIEWS)/$(TOP)_nominal.spef: $(VIEW_WORK)/sources.stamp
	cp $(B)/final.spef $@

$(VIEWS)/$(TOP).gds: $(VIEW_WORK)/sources.stamp
	cp $(B)/final.gds $@

$(VIEWS)/$(TOP)_func.sdc: $(SDC_FUNC)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP)_shift.sdc: $(SDC_SHIFT)
	@mkdir -p $(VIEWS)
	cp $< $@

views-copies: $(VIEW_COPIES)

# ALL VIEWS
# One layout session at a time, each with VIEW_THREADS, also under make -j
.NOTPARALLEL: views $(VIEW_WORK)/liberty_figures.txt

views: views-lef views-liberty views-copies check-views-lef
	@{ cat $(VIEW_HASHED) | sha256sum; echo '$(VIEW_SETTINGS)'; } | sha256sum | cmp -s - $(VIEW_WORK)/sources.stamp \
	  || { echo "the flow's results changed while the views were made: make the views again"; exit 1; }
	@echo "hand-off views in $(VIEWS): $(notdir $(VIEW_LEF) $(VIEW_LIBERTY) $(VIEW_COPIES))"

.DEFAULT_GOAL := $(VIEWS_GOAL)
