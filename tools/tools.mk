# ==============================================================================
# tools.mk : tool commands and recipes, included by the Makefile
# ==============================================================================
#
# Synthesis   gatesyn   tools/synth.tcl
# Layout      laypnr    flow/*.tcl, OpenROAD commands
# Simulation  poppy     (benches)
# Equivalence eqcheck   netlist of the layout against the RTL, RTL against the frozen RTL

THREADS      ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

SYNTHESIS    = gatesyn
ROUTER       = laypnr
SIMULATOR    = poppy
EQUIVALENCE  = eqcheck

# Slow-corner views that the reference and the equivalence job read
CELL_LIBS    = $(foreach vt,RVT LVT SLVT, \
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MEMORY_LIBS  = $(foreach m,fakeram_256x128 fakeregfile_64x64 fakeram7_128x64,$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# RUN_SYNTHESIS: $(SYNTH_DIR)/$(TOP).v from $(SYNTH_RTL), stages and hints
# beside it
SYNTH_RTL ?= $(RTL)

define RUN_SYNTHESIS
	@mkdir -p $(SYNTH_DIR)
	@SYNTH_TOP=$(TOP) SYNTH_FILES="$(SYNTH_RTL)" SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_PERIOD=$(SYNTH_PERIOD) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	$(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|clock gates kept' $(SYNTH_DIR)/synth.log
endef

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# RUN_STAGE: one stage script of flow/, named by $*, log in $(FLOW)/logs, with
# the router's own repair options in tools/router_options.tcl. The floorplan
# stage reads the netlist $(LAYOUT_NETLIST).
LAYOUT_NETLIST ?= $(SYNTH_DIR)/$(TOP).v

define RUN_STAGE
	@mkdir -p $(FLOW)/logs
	@start=$$(date +%s); \
	FLOW_RESULTS=$(FLOW) FLOW_NETLIST=$(LAYOUT_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_ROUTER_OPTIONS=tools/router_options.tcl \
	$(ROUTER) -exit -no_splash -threads $(THREADS) flow/$*.tcl > $(FLOW)/logs/$*.log 2>&1 \
	  || { grep -E 'Error|ERROR' $(FLOW)/logs/$*.log | tail -5; exit 1; }; \
	echo "$* $$(( $$(date +%s) - start )) s" | tee -a $(FLOW)/logs/times.txt
endef

# RUN_REPORT: timing and area of the stage $*
define RUN_REPORT
	@mkdir -p $(FLOW)/logs
	@FLOW_RESULTS=$(FLOW) FLOW_NETLIST=$(LAYOUT_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_REPORT_STAGE=$* \
	$(ROUTER) -exit -no_splash -threads $(THREADS) flow/report.tcl > $(FLOW)/logs/report_$*.log 2>&1 \
	  || { tail -20 $(FLOW)/logs/report_$*.log; exit 1; }
	@grep '^summary:' $(FLOW)/logs/report_$*.log
endef

# RUN_CLOCK_REPORT: clock latency and skew at the port registers of the stage $*
define RUN_CLOCK_REPORT
	@mkdir -p $(FLOW)/logs
	@FLOW_RESULTS=$(FLOW) FLOW_NETLIST=$(LAYOUT_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_REPORT_STAGE=$* \
	$(ROUTER) -exit -no_splash -threads $(THREADS) flow/clock_report.tcl > $(FLOW)/logs/clock_report_$*.log 2>&1 \
	  || { tail -20 $(FLOW)/logs/clock_report_$*.log; exit 1; }
	@grep -E '^(port registers|memory clock):' $(FLOW)/logs/clock_report_$*.log
endef

# RUN_HOLD_BUFFERS: the hold buffer chains of the stage $(1) from the database
# $(2) and the SPEF $(3) (none: estimates), written to $@; with pairs of load
# and activity file in $(4), their power at the typical corner instead
define RUN_HOLD_BUFFERS
	@mkdir -p $(FLOW)/logs $(dir $@)
	@start=$$(date +%s); log=$(FLOW)/logs/$(basename $(notdir $@)).log; \
	FLOW_RESULTS=$(FLOW) FLOW_NETLIST=$(LAYOUT_NETLIST) FLOW_SDC=$(HOLD_SDC) POWER_SCOPE=$(POWER_SCOPE) \
	HOLD_STAGE=$(1) HOLD_DATABASE=$(2) HOLD_SPEF="$(3)" HOLD_ACTIVITY="$(4)" HOLD_OUTPUT=$@ \
	$(ROUTER) -exit -no_splash -threads $(THREADS) flow/hold_buffers.tcl > $$log 2>&1 \
	  || { grep -E 'Error|ERROR' $$log | tail -5; rm -f $@; exit 1; }; \
	grep '^hold buffers:' $$log; \
	echo "hold_buffers $(notdir $@) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW)/logs/times.txt
endef

# RUN_HOLD_SLACKS: hold slack of every endpoint of the stage $(1) at the fast
# corner, with wires $(2) (placement, global or a SPEF), written to $@
define RUN_HOLD_SLACKS
	@mkdir -p $(FLOW)/logs $(dir $@)
	@log=$(FLOW)/logs/hold_slacks_$(1).log; \
	FLOW_RESULTS=$(FLOW) FLOW_NETLIST=$(LAYOUT_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	SLACK_STAGE=$(1) SLACK_WIRES=$(2) SLACK_OUT=$@ \
	$(ROUTER) -exit -no_splash -threads $(THREADS) flow/hold_slacks.tcl > $$log 2>&1 \
	  || { grep -E 'Error|ERROR' $$log | tail -5; rm -f $@; exit 1; }; \
	grep '^hold slacks:' $$log
endef

# RUN_SETUP_PATHS: worst setup path of each endpoint of the stage $(1) under
# $(2) ps at the slow corner, written to $@
define RUN_SETUP_PATHS
	@mkdir -p $(FLOW)/logs $(dir $@)
	@log=$(FLOW)/logs/setup_paths_$(1).log; \
	FLOW_RESULTS=$(FLOW) FLOW_NETLIST=$(LAYOUT_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	PATHS_STAGE=$(1) PATHS_SLACK_BELOW=$(2) PATHS_OUT=$@ \
	$(ROUTER) -exit -no_splash -threads $(THREADS) flow/setup_paths.tcl > $$log 2>&1 \
	  || { grep -E 'Error|ERROR' $$log | tail -5; rm -f $@; exit 1; }; \
	grep '^setup paths:' $$log
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The reference is the RTL as written, and the candidate the last netlist of the
# layout. Scan is compared in functional mode: scan_en held at 0, scan_out off
# both sides. The job runs in the real folder with its inputs one folder below.
EQUIV_WALL ?= 1200

# RUN_EQUIVALENCE: $(EQUIV_NETLIST) against $(EQUIV_RTL), in $(EQUIV_DIR), with
# the synthesis stages in $(EQUIV_STAGES) as hints
EQUIV_RTL    ?= $(RTL)
EQUIV_STAGES ?= $(SYNTH_DIR)/stages

define RUN_EQUIVALENCE
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@$(SYNTHESIS) ref --top $(TOP) $(foreach l,$(CELL_LIBS) $(MEMORY_LIBS),--lib $(l)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@python3 tools/equiv_netlist.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	@cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach l,$(CELL_LIBS) $(MEMORY_LIBS),'$(l)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; \
	} > $(EQUIV_DIR)/job.yaml
	@cd $$(realpath $(EQUIV_DIR)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status
endef

space := $(subst ,, )
comma := ,

# ------------------------------------------------------------------------------
# Equivalence of the RTL with the frozen RTL
# ------------------------------------------------------------------------------

# eqcheck takes only a netlist as the second design, so the RTL under test is
# synthesized with its stages, and that netlist is proved against the RTL of
# the frozen commit and against the RTL under test in two jobs. Both must pass.
# The first design is the RTL under test with EQUIV_RTL_FILES taken from the
# frozen commit, because other files carry changes of their own since the
# freeze. EQUIV_RTL_SOURCE names another folder of RTL, such as a faulty copy.
RTL_FREEZE        ?= 7b047e7
EQUIV_RTL_FILES   ?= intra_pred.sv nbr_store.sv
EQUIV_RTL_SOURCE  ?= rtl
EQUIV_RTL_DIR     ?= $(BUILD)/equiv-rtl

.PHONY: equiv-rtl equiv-rtl-synth equiv-rtl-job

equiv-rtl:
	@rm -rf $(EQUIV_RTL_DIR) && mkdir -p $(EQUIV_RTL_DIR)/frozen_rtl
	@cp $(EQUIV_RTL_SOURCE)/*.sv $(EQUIV_RTL_DIR)/frozen_rtl
	@git archive $(RTL_FREEZE) $(addprefix rtl/,$(EQUIV_RTL_FILES)) \
	  | tar -x -C $(EQUIV_RTL_DIR)/frozen_rtl --strip-components=1
	@$(MAKE) --no-print-directory equiv-rtl-synth SYNTH_DIR=$(EQUIV_RTL_DIR)/synth \
	  RTL="$$(echo $(EQUIV_RTL_SOURCE)/*.sv)"
	@failed=""; \
	for side in frozen current; do \
	  if [ $$side = frozen ]; then files="$$(echo $(EQUIV_RTL_DIR)/frozen_rtl/*.sv)"; \
	  else files="$$(echo $(EQUIV_RTL_SOURCE)/*.sv)"; fi; \
	  echo "=== $$side RTL against the netlist of $(EQUIV_RTL_SOURCE)"; \
	  $(MAKE) --no-print-directory equiv-rtl-job RTL="$$files" SYNTH_DIR=$(EQUIV_RTL_DIR)/synth \
	    EQUIV_NETLIST=$(EQUIV_RTL_DIR)/synth/$(TOP).v EQUIV_DIR=$(EQUIV_RTL_DIR)/$$side || failed="$$failed $$side"; \
	done; \
	if [ -n "$$failed" ]; then echo "equiv-rtl: not proved:$$failed"; exit 1; fi; \
	echo "equiv-rtl: $(EQUIV_RTL_FILES) of $(EQUIV_RTL_SOURCE) equivalent to those of $(RTL_FREEZE)"

equiv-rtl-synth:
	$(RUN_SYNTHESIS)

equiv-rtl-job:
	$(RUN_EQUIVALENCE)

# These are the first rules that the Makefile reads; clearing the default goal
# leaves it to the Makefile's own first target.
.DEFAULT_GOAL :=

# ------------------------------------------------------------------------------
# Four-state bench
# ------------------------------------------------------------------------------

# Every bench run that design.json lists, in poppy from an all-X start, one
# thread each and $(THREADS) runs at a time. The bench files carry no time
# unit, so design.json's bench timescale is passed with --timescale: poppy's
# default of 1ns/1ns rounds the 0.472 ns half period of clk to 0, and the clock
# then toggles at time 0 without end. The only kit cell in the RTL, the clock
# gate, takes the kit's own model. A run passes when poppy exits 0 (no $error
# and no failed assertion), no line says BENCH FAIL, and the last line of the
# bench, after poppy's own notes, is BENCH PASS. A time-out is a failure.
# BENCH_4STATE_FLAGS adds options to every run, for instance
#   --two-state=random:1 --two-state-module reset_bridge
# which starts that module from random ones and zeros instead of X.
BENCH_4STATE_DIR      = $(BUILD)/bench-4state
BENCH_4STATE_CELLS    = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_4STATE_FLAGS   ?=
BENCH_4STATE_TIMEOUT ?= 600

# RUN_BENCH_4STATE: runs, logs and results in $(BENCH_4STATE_DIR), a line a run
define RUN_BENCH_4STATE
	@rm -rf $(BENCH_4STATE_DIR) && mkdir -p $(BENCH_4STATE_DIR)
	@python3 -c 'import glob, json; \
	  d = json.load(open("design.json")); b = d["bench"]; \
	  files = [f for p in d["files"] + b["files"] for f in sorted(glob.glob(p))]; \
	  dirs = ["+incdir+" + i for i in d["inc"] + b["inc"]]; \
	  defs = ["+define+" + m for m in d.get("defines", []) + b.get("defines", [])]; \
	  open("$(BENCH_4STATE_DIR)/files.f", "w").write("\n".join(dirs + defs + files + ["-v $(BENCH_4STATE_CELLS)"]) + "\n"); \
	  open("$(BENCH_4STATE_DIR)/runs.txt", "w").write("\n".join(b["plusargs"]) + "\n"); \
	  open("$(BENCH_4STATE_DIR)/settings.sh", "w").write("TOP=%s\nTIMESCALE=%s\nPERIOD=%s\n" % \
	    (b["top"], b.get("timescale") or "1ns/1ps", d["clocks"][0]["period_ns"]))'
	@start=$$(date +%s); \
	. $(BENCH_4STATE_DIR)/settings.sh; \
	export TOP TIMESCALE PERIOD DIR=$(BENCH_4STATE_DIR) FLAGS="$(BENCH_4STATE_FLAGS)" LIMIT=$(BENCH_4STATE_TIMEOUT); \
	tr '\n' '\0' < $(BENCH_4STATE_DIR)/runs.txt | xargs -0 -P $(THREADS) -n 1 sh -c ' \
	  name=$$(echo "$$1" | sed "s/^+//; s/ +/,/g"); log="$$DIR/$$name.log"; \
	  t0=$$(date +%s%N); \
	  timeout $$LIMIT $(SIMULATOR) sim -f $$DIR/files.f --top $$TOP --timescale $$TIMESCALE \
	    --threads 1 --build-threads 1 $$FLAGS $$1 +period_ns=$$PERIOD > "$$log" 2>&1; status=$$?; \
	  tenths=$$(( ($$(date +%s%N) - t0) / 100000000 )); \
	  last=$$(grep -v "^poppy: " "$$log" | tail -n 1); \
	  verdict=FAIL; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$$log"; then verdict=PASS; fi; \
	  printf "%-5s %-22s %4d.%d s  exit %d\n" $$verdict "$$name" $$((tenths / 10)) $$((tenths % 10)) $$status \
	    | tee "$$log.result"' sh; \
	runs=$$(grep -c . $(BENCH_4STATE_DIR)/runs.txt); \
	passed=$$(cat $(BENCH_4STATE_DIR)/*.result 2>/dev/null | grep -c "^PASS"); \
	echo "bench-4state: $$passed of $$runs runs passed in $$(( $$(date +%s) - start )) s"; \
	$(BENCH_4STATE_MISSES)
endef

# BENCH_4STATE_MISSES: every run passes, but for the runs that the pending list
# names as listed misses of the bench (rqt:bench:run/NAME), which must fail
define BENCH_4STATE_MISSES
	listed=$$(sed -n 's|^[^: ]*:bench:run/\([^ ]*\).*|\1|p' signoff/pending); \
	status=0; \
	for result in $(BENCH_4STATE_DIR)/*.result; do \
	  name=$$(basename $$result .log.result); verdict=$$(cut -d' ' -f1 $$result); \
	  if echo "$$listed" | grep -qxF "$$name"; then \
	    if [ "$$verdict" = FAIL ]; then echo "bench-4state: $$name fails, a listed miss"; \
	    else echo "bench-4state: $$name passes, but the pending list names it as a miss"; status=1; fi; \
	  elif [ "$$verdict" != PASS ]; then status=1; fi; \
	done; \
	count=$$(ls $(BENCH_4STATE_DIR)/*.result 2>/dev/null | wc -l); \
	if [ "$$count" -ne "$$runs" ]; then echo "bench-4state: $$count results for $$runs runs"; status=1; fi; \
	exit $$status
endef

# ------------------------------------------------------------------------------
# Holds of every sink across seeds and periods
# ------------------------------------------------------------------------------

# The stalls run at each seed of $(HOLD_SEEDS) and clk period of
# $(HOLD_PERIODS) in poppy, with the files, top and timescale of design.json as
# in RUN_BENCH_4STATE, which gives the reason for --timescale; one thread each
# and $(THREADS) runs at a time. A time-out ends a run without its last line,
# and checks/hold_table.py then fails it.
HOLD_SEEDS_DIR = $(BUILD)/hold-seeds

# With $(HOLD_PATCHES) set, the runs take a copy of rtl, models and tb in
# $(HOLD_SEEDS_DIR)/src with each patch applied (patch -p1), for a probe or a
# deliberate fault; a patch that does not apply stops the recipe.
# RUN_HOLD_SEEDS: logs seed=N,period=P.log, exit statuses seed=N,period=P.status
# and the table in $(HOLD_SEEDS_DIR)
define RUN_HOLD_SEEDS
	@rm -rf $(HOLD_SEEDS_DIR) && mkdir -p $(HOLD_SEEDS_DIR)
	@if [ -n "$(strip $(HOLD_PATCHES))" ]; then \
	  mkdir -p $(HOLD_SEEDS_DIR)/src && cp -r rtl models tb $(HOLD_SEEDS_DIR)/src/ && \
	  for p in $(HOLD_PATCHES); do echo "patch $$p"; patch -s -p1 -d $(HOLD_SEEDS_DIR)/src < $$p || exit 1; done; \
	fi
	@python3 -c 'import glob, json, os; \
	  d = json.load(open("design.json")); b = d["bench"]; \
	  src = "$(HOLD_SEEDS_DIR)/src/" if "$(strip $(HOLD_PATCHES))" else ""; \
	  files = [src + f for p in d["files"] + b["files"] for f in sorted(glob.glob(p))]; \
	  dirs = ["+incdir+" + i for i in d["inc"] + b["inc"]]; \
	  defs = ["+define+" + m for m in d.get("defines", []) + b.get("defines", [])]; \
	  open("$(HOLD_SEEDS_DIR)/files.f", "w").write("\n".join(dirs + defs + files + ["-v $(BENCH_4STATE_CELLS)"]) + "\n"); \
	  open("$(HOLD_SEEDS_DIR)/settings.sh", "w").write("TOP=%s\nTIMESCALE=%s\n" % \
	    (b["top"], b.get("timescale") or "1ns/1ps"))'
	@. $(HOLD_SEEDS_DIR)/settings.sh; export TOP TIMESCALE DIR=$(HOLD_SEEDS_DIR) LIMIT=$(BENCH_4STATE_TIMEOUT); \
	for seed in $(HOLD_SEEDS); do for period in $(HOLD_PERIODS); do echo "$$seed $$period"; done; done | \
	  xargs -P $(THREADS) -n 2 sh -c ' \
	    timeout $$LIMIT $(SIMULATOR) sim -f $$DIR/files.f --top $$TOP --timescale $$TIMESCALE \
	      --threads 1 --build-threads 1 +test=stalls +seed=$$0 +period_ns=$$1 > "$$DIR/seed=$$0,period=$$1.log" 2>&1; \
	    status=$$?; echo $$status > "$$DIR/seed=$$0,period=$$1.status"; echo "seed $$0 at $$1 ns: exit $$status"'
	python3 checks/hold_table.py --out $(HOLD_SEEDS_DIR)/table.rst $(HOLD_SEEDS_DIR)/seed=*.log
endef
