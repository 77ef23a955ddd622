# ==============================================================================
# tools.mk : tool commands and recipes, included by the Makefile
# ==============================================================================
#
# Synthesis   gatesyn   tools/synth.tcl
# Layout      laypnr    flow/*.tcl, OpenROAD commands
# Simulation  poppy     (benches)
# Equivalence eqcheck   netlist of the layout against the RTL

THREADS      ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

SYNTHESIS    = gatesyn
ROUTER       = laypnr
SIMULATOR    = poppy
EQUIVALENCE  = eqcheck

# Slow-corner views that the reference and the equivalence job read
CELL_LIBS    = $(foreach vt,RVT LVT, \
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MEMORY_LIBS  = $(foreach m,fakeram_256x128 fakeregfile_64x64 fakeram7_128x64,$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# RUN_SYNTHESIS: $(SYNTH_DIR)/$(TOP).v from $(RTL), stages and hints beside it
define RUN_SYNTHESIS
	@mkdir -p $(SYNTH_DIR)
	@SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL)" SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	$(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|clock gates kept' $(SYNTH_DIR)/synth.log
endef

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# RUN_STAGE: one stage script of flow/, named by $*, log in $(FLOW)/logs
define RUN_STAGE
	@mkdir -p $(FLOW)/logs
	@start=$$(date +%s); \
	FLOW_RESULTS=$(FLOW) FLOW_NETLIST=$(SYNTH_DIR)/$(TOP).v FLOW_SDC=$(FLOW_SDC) \
	$(ROUTER) -exit -no_splash -threads $(THREADS) flow/$*.tcl > $(FLOW)/logs/$*.log 2>&1 \
	  || { grep -E 'Error|ERROR' $(FLOW)/logs/$*.log | tail -5; exit 1; }; \
	echo "$* $$(( $$(date +%s) - start )) s" | tee -a $(FLOW)/logs/times.txt
endef

# RUN_REPORT: timing and area of the stage $*
define RUN_REPORT
	@mkdir -p $(FLOW)/logs
	@FLOW_RESULTS=$(FLOW) FLOW_NETLIST=$(SYNTH_DIR)/$(TOP).v FLOW_SDC=$(FLOW_SDC) FLOW_REPORT_STAGE=$* \
	$(ROUTER) -exit -no_splash -threads $(THREADS) flow/report.tcl > $(FLOW)/logs/report_$*.log 2>&1 \
	  || { tail -20 $(FLOW)/logs/report_$*.log; exit 1; }
	@grep '^summary:' $(FLOW)/logs/report_$*.log
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The reference is the RTL as written, and the candidate the last netlist of the
# layout. Scan is compared in functional mode: scan_en held at 0, scan_out off
# both sides. The job runs in the real folder with its inputs one folder below.
EQUIV_WALL ?= 1200

# RUN_EQUIVALENCE: $(EQUIV_NETLIST) against $(RTL), in $(EQUIV_DIR)
define RUN_EQUIVALENCE
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@$(SYNTHESIS) ref --top $(TOP) $(foreach l,$(CELL_LIBS) $(MEMORY_LIBS),--lib $(l)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@python3 tools/equiv_netlist.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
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
