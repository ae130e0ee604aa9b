# WORKLOAD ACTIVITY
# The routed netlist runs the bench's workload from X and without delays, with the kit's cell models as in the scan
# shift. The window module beside the bench dumps the netlist's top-level nets over back-to-back measurements and
# ends the run behind them.
ACTIVITY_WINDOW := tests/power/aoa_activity_window.sv

# $(call workload_activity,NETLIST,DUMP,LOG)
workload_activity = $(SIM_RUN) -nospecify --top aoa_tb --top aoa_activity_window $(CELL_MODELS) $(SIM_DIR)/cell_flavours.v \
  tb/fakeram_256x64.v $(1) $(TB_DIR)/aoa_tb.sv $(ACTIVITY_WINDOW) +test=workload +period_ns=$(CLK_PERIOD_NS) \
  +window_first=$(ACTIVITY_FIRST_FRAME) +window_frames=$(ACTIVITY_FRAMES) +window_dump=$(2) > $(3) 2>&1
