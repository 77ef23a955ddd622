# ==============================================================================
# power.mk : extraction and power recipes, included by the Makefile
# ==============================================================================
#
# Extraction        laypnr  flow/14_extract.tcl, one SPEF a corner
# Gate-level runs   poppy   final netlist with the bench, one load a folder
# Power             laypnr  flow/power.tcl, typical corner
#
# Needs tools.mk first (THREADS, ROUTER, SIMULATOR, PLATFORM_DIR).

POWER          = $(BUILD)/power
POWER_NETLIST  = $(FLOW)/12_route_eco.v
POWER_SDC      = constraints/rqt_func.sdc
POWER_SCOPE    = rqt_tb/dut
POWER_TIMEOUT ?= 3600

# Each gate-level run and each power run takes one thread, so that make -j
# $(THREADS) holds the three loads within $(THREADS) threads.
POWER_THREADS ?= 1

# The kit's cell models carry the RVT names only; the LVT and SLVT cells of
# the netlist get run-time copies under their own names.
POWER_CELLS        = $(POWER)/cells
POWER_CELL_MODELS  = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, \
                       asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                       asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                       asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
POWER_FLAVOURS     = R L SL

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# RUN_EXTRACT: $(2)_{slow,typical,fast}.spef of the routed stage $(1), log in
# $(FLOW)/logs/14_extract_$(1).log
define RUN_EXTRACT
	@mkdir -p $(FLOW)/logs
	@start=$$(date +%s); log=$(FLOW)/logs/14_extract_$(1).log; \
	FLOW_RESULTS=$(FLOW) FLOW_NETLIST=$(LAYOUT_NETLIST) FLOW_SDC=$(FLOW_SDC) EXTRACT_STAGE=$(1) EXTRACT_SPEF=$(2) \
	$(ROUTER) -exit -no_splash -threads $(THREADS) flow/14_extract.tcl > $$log 2>&1 \
	  || { grep -E 'Error|ERROR' $$log | tail -5; exit 1; }; \
	echo "14_extract $(1) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW)/logs/times.txt
endef

# ------------------------------------------------------------------------------
# Gate-level runs
# ------------------------------------------------------------------------------

# RUN_POWER_FILES: the file list and settings of the gate-level runs, from
# design.json: the final netlist, the memory models, the bench and the cells
define RUN_POWER_FILES
	@rm -rf $(POWER_CELLS) && mkdir -p $(POWER_CELLS)
	@for model in $(POWER_CELL_MODELS); do \
	  for flavour in $(POWER_FLAVOURS); do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavour'/g' $$model \
	      > $(POWER_CELLS)/$$(basename $$model .v)_$$flavour.v || exit 1; \
	  done; \
	done
	@python3 -c 'import glob, json; \
	  d = json.load(open("design.json")); b = d["bench"]; \
	  models = [f for p in d["files"] if p.startswith("models/") for f in sorted(glob.glob(p))]; \
	  cells = ["-v " + f for f in sorted(glob.glob("$(POWER_CELLS)/*.v"))]; \
	  open("$@", "w").write("\n".join(["-nospecify"] + cells + ["$(POWER_NETLIST)"] + models + b["files"]) + "\n"); \
	  open("$(POWER)/settings.sh", "w").write("TOP=%s\nTIMESCALE=%s\nPERIOD=%s\n" % \
	    (b["top"], b.get("timescale") or "1ns/1ps", d["clocks"][0]["period_ns"]))'
endef

# RUN_POWER_BENCH: $(POWER)/$*/bench.log, the whole bench run +test=$* on the
# final netlist from an all-X start. It must exit 0 with BENCH PASS and without
# BENCH FAIL; a time-out is a failure.
define RUN_POWER_BENCH
	@mkdir -p $(POWER)/$*
	@. $(POWER)/settings.sh; start=$$(date +%s); \
	timeout $(POWER_TIMEOUT) $(SIMULATOR) sim -f $(POWER)/files.f --top $$TOP --timescale $$TIMESCALE \
	  --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) +test=$* +period_ns=$$PERIOD \
	  > $(POWER)/$*/bench.run 2>&1; status=$$?; \
	echo "bench $* exit $$status $$(( $$(date +%s) - start )) s" | tee -a $(POWER)/times.txt; \
	if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $(POWER)/$*/bench.run || ! grep -q '^BENCH PASS$$' $(POWER)/$*/bench.run; then \
	  tail -5 $(POWER)/$*/bench.run; exit 1; \
	fi; \
	mv $(POWER)/$*/bench.run $@
endef

# RUN_POWER_WINDOW: $(POWER)/$*/window.saif, the activity of the block from
# the window start of the bench run to its end, in ticks of the bench's
# precision (ps). The run is stopped at the window's end, so it must end by the
# time-out, not by $finish, and print no ERROR or BENCH FAIL up to there.
define RUN_POWER_WINDOW
	@. $(POWER)/settings.sh; \
	window=$$(python3 checks/power_loads.py window $(POWER)/$*/bench.log) || exit 1; \
	set -- $$window; start=$$(date +%s); \
	timeout $(POWER_TIMEOUT) $(SIMULATOR) sim -f $(POWER)/files.f --top $$TOP --timescale $$TIMESCALE \
	  --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) \
	  --activity $(POWER)/$*/window.run --activity-scope $$(echo $(POWER_SCOPE) | tr / .) --activity-from $$1 \
	  -timeout $$2 --status $(POWER)/$*/window.status --status-ended +test=$* +period_ns=$$PERIOD \
	  > $(POWER)/$*/window.log 2>&1; status=$$?; \
	ended=$$(sed -n 2p $(POWER)/$*/window.status 2>/dev/null | cut -d' ' -f1); \
	echo "window $* $$1 to $$2 ps, ended by $$ended, $$(( $$(date +%s) - start )) s" | tee -a $(POWER)/times.txt; \
	if [ "$$ended" != timeout ] || grep -qE 'ERROR|BENCH FAIL' $(POWER)/$*/window.log; then \
	  tail -5 $(POWER)/$*/window.log; exit 1; \
	fi; \
	mv $(POWER)/$*/window.run $@
endef

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# RUN_POWER_REPORT: $(POWER)/$*/power.rpt from $(POWER)/$*/pins.saif
define RUN_POWER_REPORT
	@start=$$(date +%s); \
	FLOW_RESULTS=$(FLOW) FLOW_NETLIST=$(LAYOUT_NETLIST) FLOW_SDC=$(POWER_SDC) \
	POWER_ACTIVITY=$(POWER)/$*/pins.saif POWER_SCOPE=$(POWER_SCOPE) POWER_REPORT=$(POWER)/$*/power.run \
	$(ROUTER) -exit -no_splash -threads $(POWER_THREADS) flow/power.tcl > $(POWER)/$*/power.log 2>&1 \
	  || { grep -E 'Error|ERROR' $(POWER)/$*/power.log | tail -5; exit 1; }; \
	echo "power $* $$(( $$(date +%s) - start )) s" | tee -a $(POWER)/times.txt; \
	mv $(POWER)/$*/power.run $@
endef

# ------------------------------------------------------------------------------
# Multiplier operands
# ------------------------------------------------------------------------------

# RTL runs of the bench at each load, in poppy from an all-X start, one thread
# each. The multiplier operands include unpacked arrays, which poppy's SAIF
# leaves out, so the run is dumped as VCD with +vcd_arrays.
OPERANDS         = $(BUILD)/operand_toggles
OPERAND_CELLS    = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
OPERAND_TIMEOUT ?= 1800

# RUN_OPERAND_FILES: the RTL, memory models and bench of design.json, and the
# kit's model of the clock gate cell
define RUN_OPERAND_FILES
	@mkdir -p $(OPERANDS)
	@python3 -c 'import glob, json; \
	  d = json.load(open("design.json")); b = d["bench"]; \
	  files = [f for p in d["files"] + b["files"] for f in sorted(glob.glob(p))]; \
	  open("$@", "w").write("\n".join(files + ["-v $(OPERAND_CELLS)"]) + "\n"); \
	  open("$(OPERANDS)/settings.sh", "w").write("TOP=%s\nTIMESCALE=%s\nPERIOD=%s\n" % \
	    (b["top"], b.get("timescale") or "1ns/1ps", d["clocks"][0]["period_ns"]))'
endef

# RUN_OPERAND_BENCH: $(OPERANDS)/$*/bench.log, the whole RTL run +test=$*,
# which must pass and gives the window
define RUN_OPERAND_BENCH
	@mkdir -p $(OPERANDS)/$*
	@. $(OPERANDS)/settings.sh; \
	timeout $(OPERAND_TIMEOUT) $(SIMULATOR) sim -f $(OPERANDS)/files.f --top $$TOP --timescale $$TIMESCALE \
	  --threads 1 --build-threads 1 +test=$* +period_ns=$$PERIOD > $(OPERANDS)/$*/bench.run 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $(OPERANDS)/$*/bench.run || ! grep -q '^BENCH PASS$$' $(OPERANDS)/$*/bench.run; then \
	  tail -5 $(OPERANDS)/$*/bench.run; exit 1; \
	fi; \
	mv $(OPERANDS)/$*/bench.run $@
endef

# RUN_OPERAND_DUMP: $(OPERANDS)/$*/run.vcd, the same run dumped up to the end
# of its window, where it is stopped; it must end by the time-out and print no
# ERROR or BENCH FAIL up to there
define RUN_OPERAND_DUMP
	@. $(OPERANDS)/settings.sh; \
	window=$$(python3 checks/power_loads.py window $(OPERANDS)/$*/bench.log) || exit 1; \
	set -- $$window; start=$$(date +%s); \
	timeout $(OPERAND_TIMEOUT) $(SIMULATOR) sim -f $(OPERANDS)/files.f --top $$TOP --timescale $$TIMESCALE \
	  --threads 1 --build-threads 1 -vcd $(OPERANDS)/$*/dump.vcd +vcd_arrays -timeout $$2 \
	  --status $(OPERANDS)/$*/dump.status --status-ended +test=$* +period_ns=$$PERIOD \
	  > $(OPERANDS)/$*/dump.log 2>&1; \
	ended=$$(sed -n 2p $(OPERANDS)/$*/dump.status 2>/dev/null | cut -d' ' -f1); \
	echo "dump $* to $$2 ps, ended by $$ended, $$(( $$(date +%s) - start )) s"; \
	if [ "$$ended" != timeout ] || grep -qE 'ERROR|BENCH FAIL' $(OPERANDS)/$*/dump.log; then \
	  tail -5 $(OPERANDS)/$*/dump.log; exit 1; \
	fi; \
	mv $(OPERANDS)/$*/dump.vcd $@
endef
