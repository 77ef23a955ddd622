# ==============================================================================
# Makefile : rqt synthesis, layout flow and checks
# ==============================================================================

include tools/tools.mk
include tools/gatesim.mk
include tools/power.mk
include tools/views.mk

TOP          = rqt
RTL          = $(sort $(wildcard rtl/*.sv))
RTL_INCLUDES =
BUILD        = build

.PHONY: all synth floorplan place route gds report clock-report picture picture-routed equiv floorplan-check signoff-early gating-check signoff-bench bench-4state signoff-mutants \
        model-check ci-layout ci clean-flow eco unit-ring-faults scan-shift xstate-check scan-shift-faults xstate-faults unit-ring unit-ring-jitter \
        extract power-loads power-report operand-toggles vt-share views views-check signoff signoff-coverage equiv-routed check-faults \
        bench-faults hold-buffers hold-correlation setup-paths hold-seeds
.DELETE_ON_ERROR:

all: place

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

FLOW_SDC   = constraints/rqt_flow.sdc
SYNTH_DIR  = $(BUILD)/flow/synth
SYNTH_BASE = $(BUILD)/flow/synth-base

# Synthesis maps for the 943 ps clock of release 1.1, in ps. Mapped for 833 ps
# the netlist grew by 842 um2 (3.7%), past the floorplan's utilization window;
# threshold swaps in the layout close the 833 ps clock instead.
SYNTH_PERIOD = 943

# Functional ECO. The layout is that of release 1.1's RTL (run route_833_3),
# and the ECO stage gates the drain's valids with the synchronized core reset
# on the routed database (design review R31, run route_833_5). Synthesis maps
# the ECO base: the RTL with release 1.1's drain, flow/eco_base/out_drain.sv.
# flow/functional_eco.py makes the same change in that netlist, which gives the
# synthesized netlist of the RTL as it stands. The sign-off command's rtl check
# had failed on a layout of that RTL synthesized anew (run signoff_full_9).
BASE_RTL      := $(patsubst rtl/out_drain.sv,flow/eco_base/out_drain.sv,$(RTL))
LAYOUT_NETLIST = $(SYNTH_BASE)/$(TOP).v

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_BASE)/$(TOP).v: SYNTH_DIR = $(SYNTH_BASE)
$(SYNTH_BASE)/$(TOP).v: SYNTH_RTL = $(BASE_RTL)
$(SYNTH_BASE)/$(TOP).v: $(BASE_RTL) $(FLOW_SDC) tools/synth.tcl
	$(RUN_SYNTHESIS)

$(SYNTH_DIR)/$(TOP).v: $(LAYOUT_NETLIST) flow/functional_eco.py
	@mkdir -p $(SYNTH_DIR)
	python3 flow/functional_eco.py $< $@
	@rm -rf $(SYNTH_DIR)/stages && cp -r $(SYNTH_BASE)/stages $(SYNTH_DIR)/stages

# ------------------------------------------------------------------------------
# Layout, through the GDS
# ------------------------------------------------------------------------------

# FLOW_TRIAL=1 in the environment lets the floorplan place an unfinished netlist
# that lacks memories; the floorplan check still fails on it.

FLOW         = $(BUILD)/flow
FLOW_SCRIPTS = flow/settings.tcl flow/procs.tcl
STAGES       = 1_floorplan 2_scan_swap 3_pins 4_taps 5_power 6_place_initial \
               7_scan_stitch 8_place_global 9_place_detail 10_cts 11_route_global 12_route_detail 12_route_eco

floorplan: $(FLOW)/5_power.odb
place: $(FLOW)/9_place_detail.odb
route: $(FLOW)/12_route_detail.odb
eco: $(FLOW)/12_route_eco.odb
gds: $(FLOW)/final/$(TOP).gds

$(FLOW)/1_floorplan.odb: $(LAYOUT_NETLIST)
$(FLOW)/2_scan_swap.odb: $(FLOW)/1_floorplan.odb
$(FLOW)/3_pins.odb: $(FLOW)/2_scan_swap.odb
$(FLOW)/4_taps.odb: $(FLOW)/3_pins.odb
$(FLOW)/5_power.odb: $(FLOW)/4_taps.odb
$(FLOW)/6_place_initial.odb: $(FLOW)/5_power.odb
$(FLOW)/7_scan_stitch.odb: $(FLOW)/6_place_initial.odb
$(FLOW)/8_place_global.odb: $(FLOW)/7_scan_stitch.odb tools/router_options.tcl
$(FLOW)/9_place_detail.odb: $(FLOW)/8_place_global.odb
$(FLOW)/10_cts.odb: $(FLOW)/9_place_detail.odb flow/scan_order.tcl tools/router_options.tcl
$(FLOW)/11_route_global.odb: $(FLOW)/10_cts.odb tools/router_options.tcl
$(FLOW)/12_route_detail.odb: $(FLOW)/11_route_global.odb

# The ECO stage makes the functional change, times both modes on the extracted
# wires of the detailed route and writes the final database and DEF.
ROUTED_SPEF_FILES = $(foreach corner,slow typical fast,$(FLOW)/12_route_detail_$(corner).spef)
MODE_SDCS         = constraints/rqt_func.sdc constraints/rqt_shift.sdc

$(ROUTED_SPEF_FILES) &: $(FLOW)/12_route_detail.odb flow/14_extract.tcl $(FLOW_SCRIPTS)
	$(call RUN_EXTRACT,12_route_detail,$(FLOW)/12_route_detail)

$(FLOW)/12_route_eco.odb: $(FLOW)/12_route_detail.odb $(ROUTED_SPEF_FILES) $(MODE_SDCS) tools/router_options.tcl \
                           flow/functional_eco.tcl

$(FLOW)/%.odb: flow/%.tcl $(FLOW_SCRIPTS) $(FLOW_SDC)
	$(RUN_STAGE)

# The final DEF, streamed with the kit's cell layouts into the GDS. The fake
# memories have no layout and stay empty cells.
$(FLOW)/final/$(TOP).gds: $(FLOW)/12_route_eco.odb flow/13_gds.py
	@mkdir -p $(FLOW)/logs
	@start=$$(date +%s); \
	GDS_DEF=$(FLOW)/final/$(TOP).def GDS_OUT=$@ GDS_ALLOW_EMPTY='fake.*' \
	klayout -zz -r flow/13_gds.py > $(FLOW)/logs/13_gds.log 2>&1 || { tail -20 $(FLOW)/logs/13_gds.log; exit 1; }; \
	echo "13_gds $$(( $$(date +%s) - start )) s" | tee -a $(FLOW)/logs/times.txt

# Timing at the slow corner and area, after global and detailed placement
report: $(FLOW)/reports/8_place_global.rpt $(FLOW)/reports/9_place_detail.rpt

$(FLOW)/reports/%.rpt: $(FLOW)/%.odb flow/report.tcl
	$(RUN_REPORT)

# Clock latency and skew at the port registers, and at the memories, behind
# the clock tree and on the routed layout
clock-report: $(FLOW)/reports/10_cts_clocks.rpt $(FLOW)/reports/12_route_eco_clocks.rpt

$(FLOW)/reports/%_clocks.rpt: $(FLOW)/%.odb flow/clock_report.tcl
	$(RUN_CLOCK_REPORT)

# Picture of the placed layout, drawn by OpenROAD from the DEF
picture: $(FLOW)/rqt_placed.jpg

$(FLOW)/rqt_placed.jpg: $(FLOW)/9_place_detail.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(FLOW)/9_place_detail.def) PICTURE_PNG=$(abspath $@) \
	  openroad -exit -no_splash flow/picture.tcl > $(FLOW)/logs/picture.log 2>&1

# Picture of the routed layout, with its signal and clock wires
picture-routed: $(FLOW)/rqt_routed.jpg

$(FLOW)/rqt_routed.jpg: $(FLOW)/12_route_eco.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(FLOW)/final/$(TOP).def) PICTURE_PNG=$(abspath $@) PICTURE_WIRES=1 \
	  openroad -exit -no_splash flow/picture.tcl > $(FLOW)/logs/picture_routed.log 2>&1

# ------------------------------------------------------------------------------
# Extraction, power and hand-off views
# ------------------------------------------------------------------------------

# Extracted wires of the routed layout, one SPEF a corner
SPEF_FILES = $(foreach corner,slow typical fast,$(FLOW)/final/$(TOP)_$(corner).spef)

extract: $(SPEF_FILES)

$(SPEF_FILES) &: $(FLOW)/12_route_eco.odb flow/14_extract.tcl $(FLOW_SCRIPTS)
	$(call RUN_EXTRACT,12_route_eco,$(FLOW)/final/$(TOP))

# Standard-cell power at full, partial and idle load, from gate-level runs of
# the final netlist; the three loads run side by side on one thread each.
POWER_LOADS   = workload partial idle
POWER_REPORTS = $(foreach load,$(POWER_LOADS),$(POWER)/$(load)/power.rpt)

.PRECIOUS: $(POWER)/%/bench.log $(POWER)/%/window.saif $(POWER)/%/pins.saif

$(POWER)/files.f: design.json $(FLOW)/12_route_eco.odb
	$(RUN_POWER_FILES)

$(POWER)/%/bench.log: $(POWER)/files.f $(wildcard tb/*.sv models/*.v tests/cases/*.hex)
	$(RUN_POWER_BENCH)

$(POWER)/%/window.saif: $(POWER)/%/bench.log checks/power_loads.py
	$(RUN_POWER_WINDOW)

$(POWER)/%/pins.saif: $(POWER)/%/window.saif flow/activity_pins.py
	python3 flow/activity_pins.py $(POWER_NETLIST) $< $(POWER_SCOPE) $@ > $(POWER)/$*/pins.log \
	  || { tail -12 $(POWER)/$*/pins.log; exit 1; }

$(POWER)/%/power.rpt: $(POWER)/%/pins.saif $(FLOW)/final/$(TOP)_typical.spef flow/power.tcl $(FLOW_SCRIPTS) $(POWER_SDC)
	$(RUN_POWER_REPORT)

power-loads: $(SPEF_FILES)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(THREADS) $(POWER_REPORTS)
	@python3 checks/power_loads.py check --full $(POWER)/workload --partial $(POWER)/partial --idle $(POWER)/idle \
	  --sdc $(POWER_SDC) > $(POWER)/power_loads.txt; status=$$?; cat $(POWER)/power_loads.txt; exit $$status

# One power report of the three loads from the same runs, written whatever its
# verdict so that the views carry it; the target fails unless it says PASS.
# make -j $(THREADS) power-report runs the three loads side by side.
POWER_REPORT = $(POWER)/power_report.txt

$(POWER_REPORT): $(POWER_REPORTS) checks/power_loads.py $(POWER_SDC)
	python3 checks/power_loads.py report --full $(POWER)/workload --partial $(POWER)/partial --idle $(POWER)/idle \
	  --sdc $(POWER_SDC) --netlist $(POWER_NETLIST) --out $@ > $(POWER)/power_report.log \
	  || { cat $(POWER)/power_report.log; exit 1; }

power-report: $(POWER_REPORT)
	@cat $<; grep -q '^power report: PASS$$' $<

# Toggles of every multiplier's operands in the RTL runs of the three loads,
# which must be none where the load leaves the unit unused; then a copy of the
# idle dump with one operand bit changed, which the check must fail
OPERAND_LOADS  = workload partial idle
OPERAND_DUMPS  = $(foreach load,$(OPERAND_LOADS),$(OPERANDS)/$(load)/run.vcd)
OPERAND_FAULT  = u_inv_xform.u_leaf.middle_reg[1]

.PRECIOUS: $(OPERANDS)/%/bench.log $(OPERANDS)/%/run.vcd

$(OPERANDS)/files.f: design.json $(RTL)
	$(RUN_OPERAND_FILES)

$(OPERANDS)/%/bench.log: $(OPERANDS)/files.f $(wildcard tb/*.sv models/*.v tests/cases/*.hex)
	$(RUN_OPERAND_BENCH)

$(OPERANDS)/%/run.vcd: $(OPERANDS)/%/bench.log checks/power_loads.py
	$(RUN_OPERAND_DUMP)

operand-toggles: $(OPERAND_DUMPS) checks/operand_toggles.py
	@python3 checks/operand_toggles.py check --full $(OPERANDS)/workload --partial $(OPERANDS)/partial \
	  --idle $(OPERANDS)/idle --table $(OPERANDS)/operand_toggles.txt; status=$$?; \
	rm -rf $(OPERANDS)/faulty && mkdir -p $(OPERANDS)/faulty && cp $(OPERANDS)/idle/bench.log $(OPERANDS)/faulty/; \
	window=$$(python3 checks/power_loads.py window $(OPERANDS)/idle/bench.log) && set -- $$window && \
	python3 checks/operand_toggles.py break $(OPERANDS)/idle/run.vcd $(OPERANDS)/faulty/run.vcd \
	  '$(OPERAND_FAULT)' $$(( ($$1 + $$2) / 2 )) || exit 1; \
	python3 checks/operand_toggles.py check --full $(OPERANDS)/workload --partial $(OPERANDS)/partial \
	  --idle $(OPERANDS)/faulty > $(OPERANDS)/faulty/check.txt; faulty=$$?; rm -f $(OPERANDS)/faulty/run.vcd; \
	if [ $$faulty -ne 1 ] || ! grep -qF 'idle: inverse DST rows operand $(OPERAND_FAULT:%[1]=%)' $(OPERANDS)/faulty/check.txt; then \
	  echo "operand-toggles: the faulty idle dump was not caught"; exit 1; \
	fi; \
	grep -F 'idle: inverse DST rows' $(OPERANDS)/faulty/check.txt; \
	echo "operand-toggles: the faulty idle dump fails the check"; exit $$status

# Share of SLVT cells in the final netlist, at most 35%
vt-share: $(FLOW)/12_route_eco.odb
	python3 checks/vt_share.py --most 35 $(FLOW)/12_route_eco.v

# Hand-off views: abstract, netlists, constraints, and a timing view for each
# corner, written one corner a session and one after another
VIEWS        = $(FLOW)/views
VIEW_CORNERS = slow fast typical
VIEW_SDCS    = constraints/rqt_func.sdc constraints/rqt_shift.sdc

views: $(VIEWS)/MANIFEST

$(VIEWS)/$(TOP).lef: $(FLOW)/final/$(TOP).gds flow/15_views.tcl $(FLOW_SCRIPTS) $(VIEW_SDCS)
	$(call RUN_VIEW_STAGE,15_views)

$(VIEWS)/$(TOP)_slow.lib:    $(FLOW)/final/$(TOP)_slow.spef
$(VIEWS)/$(TOP)_fast.lib:    $(FLOW)/final/$(TOP)_fast.spef | $(VIEWS)/$(TOP)_slow.lib
$(VIEWS)/$(TOP)_typical.lib: $(FLOW)/final/$(TOP)_typical.spef | $(VIEWS)/$(TOP)_fast.lib

$(VIEWS)/$(TOP)_%.lib: $(FLOW)/12_route_eco.odb flow/15_views_timing.tcl $(FLOW_SCRIPTS) constraints/rqt_func.sdc
	$(call RUN_VIEW_STAGE,15_views_timing,$*)

# The power report of the three loads, copied beside the other views
$(VIEWS)/$(TOP)_power.rpt: $(POWER_REPORT) | $(VIEWS)/$(TOP).lef
	cp $< $@

$(VIEWS)/MANIFEST: $(VIEWS)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib) $(VIEWS)/$(TOP)_power.rpt \
                   flow/15_views_manifest.tcl
	tclsh flow/15_views_manifest.tcl $(FLOW) $(VIEW_CORNERS)

views-check: views
	python3 checks/views_check.py $(VIEWS) $(FLOW)/final/$(TOP).def

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Equivalence of the placed netlist with the ECO base's RTL, since the
# functional ECO comes in the last stage
EQUIV_NETLIST = $(FLOW)/9_place_detail.v
EQUIV_DIR     = $(FLOW)/equivalence

equiv: EQUIV_RTL    = $(BASE_RTL)
equiv: EQUIV_STAGES = $(SYNTH_BASE)/stages
equiv: $(FLOW)/9_place_detail.odb
	$(RUN_EQUIVALENCE)

# The same proof for the routed netlist, split at the functional ECO: with the
# ECO's three NOR2 gates turned back into inverters, the routed netlist is
# proved against the ECO base's RTL. Against the RTL as it stands the job ends
# inconclusive, because its hints follow the base synthesis (run route_833_5);
# the sign-off command's rtl check compares the final netlist, gates included,
# with the RTL.
equiv-routed: $(FLOW)/12_route_eco.odb flow/functional_eco.py
	python3 flow/functional_eco.py --revert $(FLOW)/12_route_eco.v $(FLOW)/12_route_eco_base.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FLOW)/12_route_eco_base.v EQUIV_DIR=$(FLOW)/equivalence-routed

# Floorplan, pins, macros, layers and scan chains of the placed layout
floorplan-check: $(FLOW)/9_place_detail.odb
	python3 checks/floorplan_check.py $(FLOW)/1_floorplan.def $(FLOW)/9_place_detail.def

# Share of flops behind clock gates in the placed netlist, at least 92%
gating-check: $(FLOW)/9_place_detail.odb
	python3 checks/gating_share.py --least 92 $(FLOW)/9_place_detail.v

# Hold buffer chains of one stage database at the fast corner, classed by the
# pin that each pads, with their power at the three loads on the final layout.
# HOLD_STAGE names another stage (10_cts and 11_route_global are timed on
# estimates) and HOLD_FLOW a folder of another build. Copies of the chain table
# with a chain of an unknown class, a chain that pads no pin and a column left
# out must each fail the check.
HOLD_STAGE    ?= 12_route_eco
HOLD_FLOW     ?= $(FLOW)
HOLD_ACTIVITY ?= $(POWER)
HOLD_SDC       = constraints/rqt_func.sdc
HOLD_DATABASE  = $(HOLD_FLOW)/$(HOLD_STAGE).odb
HOLD_SPEF_12_route_eco    = $(HOLD_FLOW)/final/$(TOP)_fast.spef
HOLD_SPEF_12_route_detail = $(HOLD_FLOW)/12_route_detail_fast.spef
HOLD_SPEF     ?= $(HOLD_SPEF_$(HOLD_STAGE))
HOLD_TABLE     = $(FLOW)/reports/hold_buffers_$(HOLD_STAGE).tsv
HOLD_POWER     = $(FLOW)/reports/hold_buffers_power.tsv
HOLD_SAIFS     = $(foreach load,$(POWER_LOADS),$(HOLD_ACTIVITY)/$(load)/pins.saif)
HOLD_FAULTS    = $(FAULTS)/hold_buffers

$(HOLD_TABLE): $(HOLD_DATABASE) $(HOLD_SPEF) flow/hold_buffers.tcl $(FLOW_SCRIPTS) $(HOLD_SDC)
	$(call RUN_HOLD_BUFFERS,$(HOLD_STAGE),$(HOLD_DATABASE),$(HOLD_SPEF))

$(HOLD_POWER): $(HOLD_FLOW)/12_route_eco.odb $(HOLD_FLOW)/final/$(TOP)_typical.spef $(HOLD_SAIFS) \
               flow/hold_buffers.tcl $(FLOW_SCRIPTS) $(HOLD_SDC)
	$(call RUN_HOLD_BUFFERS,12_route_eco,$(HOLD_FLOW)/12_route_eco.odb,$(HOLD_FLOW)/final/$(TOP)_typical.spef,\
	  $(foreach load,$(POWER_LOADS),$(load) $(HOLD_ACTIVITY)/$(load)/pins.saif))

# The activity belongs to the final layout, so only its table carries power.
HOLD_POWER_ARGS = $(if $(filter 12_route_eco,$(HOLD_STAGE)),--power $(HOLD_POWER))

hold-buffers: $(HOLD_TABLE) $(if $(HOLD_POWER_ARGS),$(HOLD_POWER)) checks/hold_buffers.py
	@python3 checks/hold_buffers.py $(HOLD_TABLE) $(HOLD_POWER_ARGS) --out $(FLOW)/reports/hold_buffers_$(HOLD_STAGE).txt; \
	status=$$?; rm -rf $(HOLD_FAULTS) && mkdir -p $(HOLD_FAULTS); failed=""; \
	for fault in class:6:unknown:"unknown class" pin:7:-:"no padded pin" column:18::"missing columns shared"; do \
	  name=$${fault%%:*}; rest=$${fault#*:}; column=$${rest%%:*}; rest=$${rest#*:}; value=$${rest%%:*}; expect=$${rest#*:}; \
	  if [ -n "$$value" ]; then \
	    awk -F'\t' -v OFS='\t' -v column=$$column -v value="$$value" 'NR == 2 { $$column = value } { print }' \
	      $(HOLD_TABLE) > $(HOLD_FAULTS)/$$name.tsv; \
	  else \
	    cut --complement -f$$column $(HOLD_TABLE) > $(HOLD_FAULTS)/$$name.tsv; \
	  fi; \
	  python3 checks/hold_buffers.py $(HOLD_FAULTS)/$$name.tsv --design $(HOLD_TABLE:.tsv=_design.tsv) \
	    > $(HOLD_FAULTS)/$$name.txt; faulty=$$?; \
	  if [ $$faulty -eq 1 ] && grep -qF "$$expect" $(HOLD_FAULTS)/$$name.txt; then \
	    grep FAIL $(HOLD_FAULTS)/$$name.txt; \
	  else \
	    failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "hold-buffers: faulty copies not caught:$$failed"; exit 1; fi; \
	echo "hold-buffers: every faulty copy fails the check"; exit $$status

# Hold slack at the fast corner as the tree and global-route stages estimate
# it, against the extracted wires of the detailed route: the stages' hold
# margins in flow/settings.tcl come from this. A copy of a list with one
# unreadable line must fail the comparison.
SLACKS = $(FLOW)/reports/hold_slacks

$(SLACKS)/10_cts.txt: $(FLOW)/10_cts.odb flow/hold_slacks.tcl $(FLOW_SCRIPTS)
	$(call RUN_HOLD_SLACKS,10_cts,placement)

$(SLACKS)/11_route_global.txt: $(FLOW)/11_route_global.odb flow/hold_slacks.tcl $(FLOW_SCRIPTS)
	$(call RUN_HOLD_SLACKS,11_route_global,global)

$(SLACKS)/12_route_detail.txt: $(FLOW)/12_route_detail.odb $(FLOW)/12_route_detail_fast.spef flow/hold_slacks.tcl $(FLOW_SCRIPTS)
	$(call RUN_HOLD_SLACKS,12_route_detail,$(FLOW)/12_route_detail_fast.spef)

hold-correlation: $(foreach stage,10_cts 11_route_global 12_route_detail,$(SLACKS)/$(stage).txt) checks/hold_correlation.py
	@python3 checks/hold_correlation.py $(SLACKS)/10_cts.txt $(SLACKS)/12_route_detail.txt \
	  && python3 checks/hold_correlation.py $(SLACKS)/11_route_global.txt $(SLACKS)/12_route_detail.txt \
	  || exit 1; \
	sed '2s/ [-0-9.]*$$/ unread/' $(SLACKS)/10_cts.txt > $(SLACKS)/faulty.txt; \
	if python3 checks/hold_correlation.py $(SLACKS)/faulty.txt $(SLACKS)/12_route_detail.txt > /dev/null 2>&1; then \
	  echo "hold-correlation: the faulty list was not caught"; exit 1; \
	fi; echo "hold-correlation: the faulty list fails the comparison"

# Setup endpoints of one stage under PATHS_BELOW ps at the slow corner, tabled
# by unit, kind and register pair against PATHS_TARGET; a faulty copy of the
# list must fail the table
PATHS_STAGE  ?= 10_cts
PATHS_BELOW  ?= 40
PATHS_TARGET ?= 0
PATHS = $(FLOW)/reports/setup_paths

$(PATHS)/%.txt: $(FLOW)/%.odb flow/setup_paths.tcl $(FLOW_SCRIPTS)
	$(call RUN_SETUP_PATHS,$*,$(PATHS_BELOW))

setup-paths: $(PATHS)/$(PATHS_STAGE).txt checks/setup_paths.py
	@python3 checks/setup_paths.py --target $(PATHS_TARGET) $< > $(PATHS)/$(PATHS_STAGE).table; \
	status=$$?; cat $(PATHS)/$(PATHS_STAGE).table; exit $$status
	@sed '/^# worst slack/d' $< > $(PATHS)/faulty.txt; \
	if python3 checks/setup_paths.py $(PATHS)/faulty.txt > /dev/null 2>&1; then \
	  echo "setup-paths: the faulty list was not caught"; exit 1; \
	fi; echo "setup-paths: the faulty list fails the table"

# Constraints and taps of the placed layout, by the sign-off command
signoff-early: $(FLOW)/9_place_detail.odb
	signoff run signoff/rqt.toml -j $(THREADS) --early $(FLOW)/9_place_detail.def --out $(BUILD)/signoff-ci-early

# Scan shift through every chain of the routed netlist; GATE_NETLIST=path for
# another netlist, whose scan_chains.rpt beside it is read
scan-shift: $(FLOW)/12_route_eco.odb
	$(RUN_SCAN_SHIFT)

# Control outputs known after reset, from an all-X start
xstate-check: $(FLOW)/12_route_eco.odb
	$(RUN_XSTATE_CHECK)

# Broken copies of the netlist, each of which must fail its check
scan-shift-faults: $(FLOW)/12_route_eco.odb
	$(RUN_SCAN_SHIFT_FAULTS)

xstate-faults: $(FLOW)/12_route_eco.odb
	$(RUN_XSTATE_FAULTS)

# Unit benches of the ring node and crossing: windows with equal synchronizer
# delays, and resets of one domain with unequal crossing delays
unit-ring:
	sh tests/unit/ring/run.sh

unit-ring-jitter:
	sh tests/unit/ring/run_jitter.sh

# Faulty copies of the crossing FIFO, each of which the ring bench must fail
unit-ring-faults:
	sh tests/unit/ring/run_faults.sh

# Coverage of the RTL by every bench run, by the sign-off command
signoff-coverage:
	signoff run signoff/rqt.toml -j $(THREADS) --only coverage --out $(BUILD)/signoff-ci-coverage

# The whole sign-off from the sources: the layout to the GDS, the extracted
# wires, the project's own checks, then every check of the sign-off command in
# both modes at every corner. Each step runs; the target fails if any failed.
SIGNOFF_THREADS ?= 8
OWN_CHECKS       = floorplan-check gating-check clock-report equiv-routed scan-shift xstate-check vt-share power-loads power-report \
                   hold-buffers hold-correlation \
                   operand-toggles views-check unit-ring unit-ring-jitter unit-ring-faults check-faults scan-shift-faults xstate-faults

signoff:
	@failed=""; \
	$(MAKE) --no-print-directory synth gds picture-routed extract || failed="$$failed layout"; \
	for step in $(OWN_CHECKS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "=== signoff run"; \
	signoff run signoff/rqt.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step ran; the sign-off verdict is the line SIGNOFF above"

# Faulty copies that the floorplan, gating and SLVT checks must each fail: two
# pins exchanged, every flop clocked straight from clk, and every RVT cell
# renamed to SLVT
FAULTS = $(BUILD)/faults

check-faults: $(FLOW)/9_place_detail.odb $(FLOW)/12_route_eco.odb
	@mkdir -p $(FAULTS); failed=""; \
	python3 checks/broken_copy.py pin_swap $(FLOW)/9_place_detail.def $(FAULTS)/pin_swap.def 'desc_data[0]' 'desc_data[1]' \
	  && { python3 checks/floorplan_check.py $(FLOW)/1_floorplan.def $(FAULTS)/pin_swap.def > $(FAULTS)/floorplan.txt \
	       && failed="$$failed floorplan"; grep FAIL $(FAULTS)/floorplan.txt; } || failed="$$failed floorplan-copy"; \
	python3 checks/broken_copy.py ungated $(FLOW)/9_place_detail.v $(FAULTS)/ungated.v \
	  && { python3 checks/gating_share.py --least 92 $(FAULTS)/ungated.v > $(FAULTS)/gating.txt \
	       && failed="$$failed gating"; grep 'gating share:' $(FAULTS)/gating.txt; } || failed="$$failed gating-copy"; \
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(FLOW)/12_route_eco.v > $(FAULTS)/slvt.v; \
	python3 checks/vt_share.py --most 35 $(FAULTS)/slvt.v > $(FAULTS)/vt.txt && failed="$$failed vt-share"; tail -1 $(FAULTS)/vt.txt; \
	if [ -n "$$failed" ]; then echo "check-faults: not detected:$$failed"; exit 1; fi; \
	echo "check-faults: every faulty copy failed its check"

# Faulty copies of the RTL that the bench's own checks must each fail, one run
# each with the message that the check gives: the ring reset asserted two ring
# cycles late and at once, a read into a full request FIFO not refused,
# crossing FIFOs that never fill, one descriptor queued at a time, and a CU
# decided while the result before it waits
BENCH_FAULT_RUNS  = 'ring_reset_late|+test=ring_window|ring fall: a write taken at edge 2 of the fall was applied' \
                    'ring_reset_late|+test=ring_window|ring: ring_out_valid while the ring node is in reset' \
                    'ring_reset_early|+test=ring_window|ring fall: a write taken at edge 0 of the fall or earlier was not applied' \
                    'request_full_unflagged|+test=idle|FIFO full: a read behind four requests got no response' \
                    'fifo_never_full|+test=idle|FIFO full: a read behind four requests got no response' \
                    'desc_queue_single|+test=stalls +seed=1|stalls: descriptors ran at most 2 ahead of the results' \
                    'decision_before_result|+test=stalls +seed=1|results sent since the reset, more than three ahead'
BENCH_FAULT_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FAULT_FILES = models/*.v tb/rqt_tb.sv tb/ring_master.sv tb/stream_source.sv tb/stream_sink.sv

bench-faults:
	@mkdir -p $(FAULTS)/bench; failed=""; built=""; \
	period=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
	for entry in $(BENCH_FAULT_RUNS); do \
	  fault=$${entry%%|*}; rest=$${entry#*|}; run=$${rest%%|*}; expect=$${rest#*|}; dir=$(FAULTS)/bench/$$fault; \
	  case " $$built " in *" $$fault "*) ;; *) \
	    rm -rf $$dir; python3 checks/broken_copy.py rtl $$fault rtl $$dir/rtl || { failed="$$failed $$fault-copy"; continue; }; \
	    verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	      --x-initial unique --x-assign unique -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' --top-module rqt_tb -Mdir $$dir/obj -o bench \
	      $$dir/rtl/*.sv $(BENCH_FAULT_FILES) $(BENCH_FAULT_CELLS) > $$dir/build.log 2>&1 \
	      || { tail -20 $$dir/build.log; failed="$$failed $$fault-build"; continue; }; \
	    built="$$built $$fault";; \
	  esac; \
	  log=$$dir/$$(echo $$run | sed 's/^+//; s/ +/,/g').log; \
	  timeout 600 $$dir/obj/bench $$run +period_ns=$$period > $$log 2>&1; \
	  if grep -q '^BENCH FAIL$$' $$log && grep -F "$$expect" $$log | grep -q ERROR; then \
	    echo "$$fault $$run: $$(grep -F "$$expect" $$log | grep -m 1 ERROR)"; \
	  else \
	    echo "$$fault $$run: not detected, see $$log"; failed="$$failed $$fault"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-faults: not detected:$$failed"; exit 1; fi; \
	echo "bench-faults: every faulty copy failed its check"

# Every hold of every sink in the stalls run at each seed of HOLD_SEEDS (the
# seeds that are 1 modulo 3 hold every sink) and each clk period of
# HOLD_PERIODS, in the four-state simulator: checks/hold_table.py tables the
# bench's line for each hold and fails on a run without BENCH PASS or without
# that line. The table is in $(HOLD_SEEDS_DIR)/table.rst.
# HOLD_PATCHES names patches (patch -p1) that the runs take on a copy of the
# sources: a probe such as tests/probes/off_boundary_hold.patch, or a fault.
HOLD_SEEDS   ?= 1 4 7 10 13 16 19 22 25 28 31
HOLD_PERIODS ?= 0.833 0.943
HOLD_PATCHES ?=

hold-seeds: checks/hold_table.py $(HOLD_PATCHES)
	$(RUN_HOLD_SEEDS)

# Design and bench by the sign-off command
signoff-bench:
	signoff run signoff/rqt.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff-ci-func

# Every bench run in the four-state simulator, from an all-X start; not part of
# CI. One line a run, and the target fails on any run without BENCH PASS.
bench-4state:
	$(RUN_BENCH_4STATE)

# Mutants of the RTL against the bench, on their own threads
MUTANT_THREADS ?= 6

signoff-mutants:
	signoff run signoff/rqt.toml -j $(MUTANT_THREADS) --only mutants --out $(BUILD)/signoff-ci-mutants

# Reference model self-test and freshness of the committed vectors
model-check:
	python3 model/selftest.py

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The layout steps of CI, in order; the equivalence check and the early sign-off
# run side by side, each on $(THREADS) threads.
ci-layout:
	@failed=""; \
	for step in place report floorplan-check gating-check; do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "=== equiv signoff-early"; \
	$(MAKE) --no-print-directory -j2 -k -O equiv signoff-early || failed="$$failed equiv/signoff-early"; \
	if [ -n "$$failed" ]; then echo "ci-layout: failed:$$failed"; exit 1; fi

# Every step runs; the target fails if any of them failed. The mutants run
# beside the layout steps.
ci:
	@failed=""; \
	for step in model-check signoff-bench signoff-coverage bench-4state unit-ring unit-ring-jitter; do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "=== signoff-mutants ci-layout"; \
	$(MAKE) --no-print-directory -j2 -k -O signoff-mutants ci-layout || failed="$$failed mutants/layout"; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: passed"

clean-flow:
	rm -rf $(FLOW)
