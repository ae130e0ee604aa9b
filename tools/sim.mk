SIMULATOR   ?= poppy
SIM_THREADS ?= 4
SIM_DIR     ?= build/sim
TB_DIR      ?= tb
SIM_RUN     := $(SIMULATOR) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

.PHONY: scan-sim scan-sim-fault reset-sim reset-sim-fault random-start random-start-fault

# Included ahead of the first target, this file must not take the default goal.
SIM_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# CELLS
# The kit models RVT cells alone, so the other flavours are wrapped around them at run time. The netlist starts
# from X and runs without delays, which its models give as zero.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS    := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v) $(CELL_MODEL_DIR)/empty.v
SIM_FLOW       := $(or $(B),build/flow)
SIM_NETLIST    ?= $(if $(wildcard $(SIM_FLOW)/final.v),$(SIM_FLOW)/final.v,$(SIM_FLOW)/5_place_detail.v)
SCAN_RECORD    ?= $(SIM_FLOW)/reports/scan_chains.tsv

$(SIM_DIR)/cell_flavours.v: scripts/cell_flavours.py $(CELL_MODELS)
	@mkdir -p $(SIM_DIR)
	$(PYTHON) scripts/cell_flavours.py --out $@ $(CELL_MODELS)

# $(call scan_shift,NETLIST,LOG)
scan_shift = $(SIM_RUN) -nospecify +incdir+$(SIM_DIR) --top aoa_scan_tb $(CELL_MODELS) $(SIM_DIR)/cell_flavours.v \
  tb/fakeram_256x64.v $(1) tb/aoa_scan_tb.sv > $(2) 2>&1

# SCAN SHIFT
$(SIM_DIR)/scan_chains.svh: $(SCAN_RECORD) $(SIM_NETLIST) scripts/scan_table.py flow/config.mk
	@mkdir -p $(SIM_DIR)
	$(PYTHON) scripts/scan_table.py --chains $(SCAN_RECORD) --netlist $(SIM_NETLIST) \
	  --ports $(SCAN_CHAINS) --max-length $(SCAN_MAX_LENGTH) --out $@ > $(SIM_DIR)/scan_chains.txt

scan-sim: $(SIM_DIR)/scan_chains.svh $(SIM_DIR)/cell_flavours.v tb/aoa_scan_tb.sv tb/fakeram_256x64.v
	@echo "shifting through the chains of $(SIM_NETLIST)"
	$(call scan_shift,$(SIM_NETLIST),$(SIM_DIR)/scan.log) || { tail -40 $(SIM_DIR)/scan.log; exit 1; }
	@grep -q "^SCAN PASS" $(SIM_DIR)/scan.log || { tail -40 $(SIM_DIR)/scan.log; exit 1; }
	@grep "^chain\|^COVERED\|^SCAN" $(SIM_DIR)/scan.log

# One stage of a chain takes the scan input of the stage before it, so that chain must come out a stage short and
# of the other polarity, and only that chain may fail.
FAULT_CHAIN    ?= 5
FAULT_POSITION ?= 200

scan-sim-fault: $(SIM_DIR)/scan_chains.svh $(SIM_DIR)/cell_flavours.v tb/aoa_scan_tb.sv tb/fakeram_256x64.v
	$(PYTHON) scripts/damage_scan.py --chains $(SCAN_RECORD) --chain $(FAULT_CHAIN) \
	  --position $(FAULT_POSITION) $(SIM_NETLIST) $(SIM_DIR)/damaged.v
	! $(call scan_shift,$(SIM_DIR)/damaged.v,$(SIM_DIR)/scan_fault.log)
	grep -q "^ERROR .*: chain $(FAULT_CHAIN) has [0-9]* stages, the record" $(SIM_DIR)/scan_fault.log
	grep -q "^ERROR .*: chain $(FAULT_CHAIN) is [a-z-]*, the record makes it" $(SIM_DIR)/scan_fault.log
	test "$$(grep -c ' FAIL$$' $(SIM_DIR)/scan_fault.log)" -eq 1
	@grep "^chain *$(FAULT_CHAIN) \|^SCAN" $(SIM_DIR)/scan_fault.log
	@echo "the scan shift failed on the cut chain, as it must"

# RESET
reset-sim: $(TB_DIR)/aoa_reset_tb.sv tb/asap7_cells.v tb/fakeram_256x64.v $(RTL_FILES)
	@mkdir -p $(SIM_DIR)
	$(SIM_RUN) +incdir+$(RTL_INCLUDE) --top aoa_reset_tb $(RTL_FILES) tb/asap7_cells.v tb/fakeram_256x64.v \
	  $(TB_DIR)/aoa_reset_tb.sv > $(SIM_DIR)/reset.log 2>&1 || { tail -40 $(SIM_DIR)/reset.log; exit 1; }
	@grep -q "^BENCH PASS" $(SIM_DIR)/reset.log || { tail -40 $(SIM_DIR)/reset.log; exit 1; }
	@grep "^COVERED\|^BENCH" $(SIM_DIR)/reset.log

# The report's last flag loses its reset, so it stays unknown after the release until the first word.
reset-sim-fault: $(TB_DIR)/aoa_reset_tb.sv tb/asap7_cells.v tb/fakeram_256x64.v $(RTL_FILES)
	@mkdir -p $(SIM_DIR)/reset_fault
	sed "s/^\( *rpt_last <= \)1'b0;/\1rpt_last;/" $(RTL_DIR)/aoa_report.sv > $(SIM_DIR)/reset_fault/aoa_report.sv
	! cmp -s $(RTL_DIR)/aoa_report.sv $(SIM_DIR)/reset_fault/aoa_report.sv
	! $(SIM_RUN) +incdir+$(RTL_INCLUDE) --top aoa_reset_tb \
	  $(subst $(RTL_DIR)/aoa_report.sv,$(SIM_DIR)/reset_fault/aoa_report.sv,$(RTL_FILES)) tb/asap7_cells.v \
	  tb/fakeram_256x64.v $(TB_DIR)/aoa_reset_tb.sv > $(SIM_DIR)/reset_fault.log 2>&1
	grep -q "^ERROR .*: core control output unknown: .*rpt_last x" $(SIM_DIR)/reset_fault.log
	@grep -m1 "^ERROR" $(SIM_DIR)/reset_fault.log
	@grep "^BENCH" $(SIM_DIR)/reset_fault.log
	@echo "the reset bench failed on the unreset flag, as it must"

# RANDOM START
# The RTL's own checks start at the first reset, so from any start state no check may fire in the workload and in the
# run that resets both domains. Each seed draws another start state of the design.
RANDOM_SEEDS ?= 1 2 3 4 5 6 7 8
RANDOM_TESTS := workload reset_both
# $(call random_run,RTL,SEED,TEST,LOG)
random_run = $(SIM_RUN) +incdir+$(RTL_INCLUDE) --top aoa_tb $(1) tb/asap7_cells.v tb/fakeram_256x64.v $(TB_DIR)/aoa_tb.sv \
  --two-state=random:$(2) --two-state-module $(TOP) +test=$(3) > $(4) 2>&1

random-start: $(TB_DIR)/aoa_tb.sv tb/asap7_cells.v tb/fakeram_256x64.v $(RTL_FILES)
	@mkdir -p $(SIM_DIR)/random
	@for seed in $(RANDOM_SEEDS); do for test in $(RANDOM_TESTS); do \
	  log=$(SIM_DIR)/random/$$test.$$seed.log; \
	  $(call random_run,$(RTL_FILES),$$seed,$$test,$$log) || { grep -m5 "ERROR" $$log; tail -5 $$log; exit 1; }; \
	  grep -q "^BENCH PASS" $$log || { tail -20 $$log; exit 1; }; \
	  ! grep -q "ERROR" $$log || { grep -m5 "ERROR" $$log; exit 1; }; \
	  echo "start state $$seed, $$test: no check fired, BENCH PASS"; done; done

# Two damaged copies: the search stays busy after its first pass, and the ingest port stays ready in reset. The
# start-while-busy check and the ingest check must both fire, after the reset and not before it.
random-start-fault: $(TB_DIR)/aoa_tb.sv tb/asap7_cells.v tb/fakeram_256x64.v $(RTL_FILES)
	@mkdir -p $(SIM_DIR)/random_fault
	sed 's/^\( *end else if (\)finishing\() begin\)$$/\11'"'"'b0\2/' $(RTL_DIR)/aoa_search.sv > $(SIM_DIR)/random_fault/aoa_search.sv
	sed 's/^\(  assign cir_ready = ingest_ready\) & ~core_reset_sync;$$/\1;/' $(RTL_DIR)/aoa.sv > $(SIM_DIR)/random_fault/aoa.sv
	! cmp -s $(RTL_DIR)/aoa_search.sv $(SIM_DIR)/random_fault/aoa_search.sv
	! cmp -s $(RTL_DIR)/aoa.sv $(SIM_DIR)/random_fault/aoa.sv
	! $(call random_run,$(subst $(RTL_DIR)/aoa_search.sv,$(SIM_DIR)/random_fault/aoa_search.sv,$(RTL_FILES)),1,workload,$(SIM_DIR)/random_fault/search.log)
	grep -q "ERROR: .*aoa_search.sv:[0-9]*: .*assertion failed" $(SIM_DIR)/random_fault/search.log
	! $(call random_run,$(subst $(RTL_DIR)/aoa.sv,$(SIM_DIR)/random_fault/aoa.sv,$(RTL_FILES)),1,reset_core +seed=3,$(SIM_DIR)/random_fault/ingest.log)
	grep -A1 "ERROR: .*aoa.sv:[0-9]*: .*assertion failed" $(SIM_DIR)/random_fault/ingest.log | grep -q "a_ingest_quiet_in_reset"
	@grep -m1 "ERROR" $(SIM_DIR)/random_fault/search.log
	@grep -A1 "ERROR: .*assertion failed" $(SIM_DIR)/random_fault/ingest.log | head -2
	@echo "the RTL's checks fired on both damaged copies, as they must"

.DEFAULT_GOAL := $(SIM_DEFAULT_GOAL)
