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

.PHONY: views views-lef views-liberty views-copies check-views-lef check-views-lef-fault check-views-timing \
  check-views-timing-fault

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
# The layout tool's timer otherwise times inputs that carry one signal as switching together, which the sign-off
# timer does not.
export VIEW_TIMER_SETTINGS := set_joint_inputs 0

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

# TIMING VIEW CHECK
# Each corner's model, in a wrapper of its own, against the flat routed netlist with its parasitics, one session a
# side. Every port's setup and hold requirement and clock-to-output delay must agree within VIEW_TIMING_LIMIT ps.
VIEW_TIMING_CORNERS := ss ff
VIEW_TIMING_LIMIT   := 5
# Only ring_rst_n keeps a set_max_delay bound, which no Liberty model carries; rst_n is timed as a core input from
# release 1.6 on, and its model is compared like any other port's.
VIEW_RESET_PORTS    := ring_rst_n
VIEW_TIMING_SESSION := sta -no_splash -threads 1 -exit scripts/compare_views.tcl

# $(call view_figures,SIDE,LIBERTY,NETLIST,TOP,SPEF,FIGURES). The SRAM's Liberty is read beside a model only so that
# the constraints' derate on its cells names something.
view_figures = COMPARE_SIDE=$(1) COMPARE_LIBS="$(2)" COMPARE_NETLIST=$(3) COMPARE_TOP=$(4) COMPARE_SPEF=$(5) \
  COMPARE_SDC=$(VIEW_WORK)/$(TOP)_func_undriven.sdc COMPARE_FIGURES=$(6) $(VIEW_TIMING_SESSION) \
  > $(basename $(6)).log 2>&1 || { tail -20 $(basename $(6)).log; exit 1; }

$(VIEW_WORK)/$(TOP)_model_%.v: $(VIEWS)/$(TOP)_%.lib scripts/compare_views.py
	$(PYTHON) scripts/compare_views.py wrapper --liberty $< --top $(TOP)_model --out $@

$(VIEW_WORK)/timing_model_%.txt: $(VIEW_WORK)/$(TOP)_model_%.v $(VIEWS)/$(TOP)_%.lib \
  $(VIEW_WORK)/$(TOP)_func_undriven.sdc scripts/compare_views.tcl
	$(call view_figures,model,$(VIEWS)/$(TOP)_$*.lib $(MACRO_LIBS),$<,$(TOP)_model,,$@)

$(VIEW_WORK)/timing_flat_%.txt: $(VIEWS)/$(TOP)_routed.v $(VIEWS)/$(TOP)_nominal.spef \
  $(VIEW_WORK)/$(TOP)_func_undriven.sdc scripts/compare_views.tcl
	$(call view_figures,flat,$(VIEW_LIBS_$*),$(VIEWS)/$(TOP)_routed.v,$(TOP),$(VIEWS)/$(TOP)_nominal.spef,$@)

check-views-timing: $(foreach corner,$(VIEW_TIMING_CORNERS),$(VIEW_WORK)/timing_flat_$(corner).txt \
  $(VIEW_WORK)/timing_model_$(corner).txt)
	@failed=0; for corner in $(VIEW_TIMING_CORNERS); do \
	  $(PYTHON) scripts/compare_views.py compare --corner $$corner --limit $(VIEW_TIMING_LIMIT) \
	    --reset-ports $(VIEW_RESET_PORTS) --flat $(VIEW_WORK)/timing_flat_$$corner.txt \
	    --model $(VIEW_WORK)/timing_model_$$corner.txt || failed=1; \
	done; exit $$failed

# The check must fail on a copy of the SS model with 20 ps more on the setup of cir_valid and on the late
# clock-to-output delay of rpt_valid, and name both. The delay arcs are derated in the wrapper too, so rpt_valid
# moves by about 21 ps. It must also fail on the resets' setup once they are not named as reset ports, as on any
# other port that set_max_delay bounds.
DAMAGED_FIGURES := $(VIEW_WORK)/damaged_timing_ss.txt
check-views-timing-fault: $(VIEWS)/$(TOP)_ss.lib $(VIEW_WORK)/timing_flat_ss.txt $(VIEW_WORK)/timing_model_ss.txt \
  scripts/compare_views.py scripts/compare_views.tcl
	$(PYTHON) scripts/compare_views.py damage --liberty $(VIEWS)/$(TOP)_ss.lib --out $(VIEW_WORK)/damaged_ss.lib \
	  --setup-port cir_valid --delay-port rpt_valid --add 20
	$(PYTHON) scripts/compare_views.py wrapper --liberty $(VIEW_WORK)/damaged_ss.lib --top $(TOP)_model \
	  --out $(VIEW_WORK)/damaged_model_ss.v
	$(call view_figures,model,$(VIEW_WORK)/damaged_ss.lib $(MACRO_LIBS),$(VIEW_WORK)/damaged_model_ss.v,$(TOP)_model,,$(DAMAGED_FIGURES))
	! $(PYTHON) scripts/compare_views.py compare --corner ss --limit $(VIEW_TIMING_LIMIT) \
	  --reset-ports $(VIEW_RESET_PORTS) --flat $(VIEW_WORK)/timing_flat_ss.txt --model $(VIEW_WORK)/damaged_timing_ss.txt \
	  > $(VIEW_WORK)/damaged_timing_check.txt
	grep -q "^FAIL: ss: input cir_valid rise setup: model .*, difference -\(19\|20\)\.[0-9]* ps" $(VIEW_WORK)/damaged_timing_check.txt
	grep -q "^FAIL: ss: input cir_valid fall setup: model .*, difference -\(19\|20\)\.[0-9]* ps" $(VIEW_WORK)/damaged_timing_check.txt
	grep -q "^FAIL: ss: output rpt_valid rise max: model .*, difference +2[0-2]\.[0-9]* ps" $(VIEW_WORK)/damaged_timing_check.txt
	grep -q "^FAIL: ss: output rpt_valid fall max: model .*, difference +2[0-2]\.[0-9]* ps" $(VIEW_WORK)/damaged_timing_check.txt
	! $(PYTHON) scripts/compare_views.py compare --corner ss --limit $(VIEW_TIMING_LIMIT) \
	  --flat $(VIEW_WORK)/timing_flat_ss.txt --model $(VIEW_WORK)/timing_model_ss.txt > $(VIEW_WORK)/unnamed_reset_check.txt
	for port in $(VIEW_RESET_PORTS); do for edge in rise fall; do \
	  grep -q "^FAIL: ss: input $$port $$edge setup is bounded by set_max_delay" $(VIEW_WORK)/unnamed_reset_check.txt \
	    || exit 1; done; done
	@grep "cir_valid\|rpt_valid" $(VIEW_WORK)/damaged_timing_check.txt
	@grep "set_max_delay" $(VIEW_WORK)/unnamed_reset_check.txt
	@echo "the timing view check failed on the damaged SS model and on the resets left unnamed"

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
# One layout session at a time, each with VIEW_THREADS, also under make -j. The record names the commit and the
# layout that the views come from, and the sign-off run that judged that layout, if SIGNOFF_RUN holds one.
SIGNOFF_RUN  ?= build/signoff/aoa
VIEW_RECORD  := $(VIEWS)/$(TOP)_views.txt
.NOTPARALLEL: views $(VIEW_WORK)/liberty_figures.txt

views: views-lef views-liberty views-copies check-views-lef
	@{ cat $(VIEW_HASHED) | sha256sum; echo '$(VIEW_SETTINGS)'; } | sha256sum | cmp -s - $(VIEW_WORK)/sources.stamp \
	  || { echo "the flow's results changed while the views were made: make the views again"; exit 1; }
	@{ echo "source commit $$(git rev-parse HEAD)$$(git status --porcelain | grep -q . && echo ', with uncommitted changes in the checkout')"; \
	  for file in $(VIEW_SOURCES); do echo "sha256 $$(sha256sum $$file | cut -d' ' -f1) $$file"; done; \
	  def=$$(sha256sum $(B)/final.def | cut -d' ' -f1); gds=$$(sha256sum $(B)/final.gds | cut -d' ' -f1); \
	  if grep -q "final.def\": \"$$def\"" $(SIGNOFF_RUN)/report.json 2>/dev/null && \
	    ! grep "final.gds\": \"" $(SIGNOFF_RUN)/report.json | grep -qv "$$gds"; then \
	    echo "sign-off run $(SIGNOFF_RUN), verdict $$(sed -n 's/^ *"verdict": "\([A-Z]*\)".*/\1/p' $(SIGNOFF_RUN)/report.json)"; \
	  else echo "sign-off run none: $(SIGNOFF_RUN)/report.json is missing or judged another layout"; fi; } > $(VIEW_RECORD)
	@echo "hand-off views in $(VIEWS): $(notdir $(VIEW_LEF) $(VIEW_LIBERTY) $(VIEW_COPIES) $(VIEW_RECORD))"

.DEFAULT_GOAL := $(VIEWS_GOAL)
