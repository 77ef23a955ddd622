# ==============================================================================
# views.mk : recipe of the view stages, included by the Makefile
# ==============================================================================

# RUN_VIEW_STAGE: the script flow/$(1).tcl in the router, for the corner $(2)
# where one is given, log in $(FLOW)/logs
define RUN_VIEW_STAGE
	@mkdir -p $(FLOW)/logs
	@start=$$(date +%s); log=$(FLOW)/logs/$(1)$(if $(2),_$(2)).log; \
	FLOW_RESULTS=$(FLOW) FLOW_NETLIST=$(LAYOUT_NETLIST) FLOW_SDC=$(FLOW_SDC) VIEW_CORNER=$(2) \
	$(ROUTER) -exit -no_splash -threads $(THREADS) flow/$(1).tcl > $$log 2>&1 \
	  || { grep -E 'Error|ERROR' $$log | tail -5; exit 1; }; \
	echo "$(1)$(if $(2),_$(2)) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW)/logs/times.txt
endef
