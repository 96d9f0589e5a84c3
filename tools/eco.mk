# ECO ON A ROUTED DATABASE
# The ECO script runs in the router on the base's own database. The flow's
# final report and GDS merge then run as a variant of their own under
# ECO_DIR, so that the base is only read.
ECO_THREADS      ?= 4
ECO_SETUP_MARGIN ?= 10
ECO_VARIANT      := b0_eco
ECO_BASE_RESULTS  = $(ECO_BASE)/pnr/results/asap7/$(DESIGN)/base
ECO_PNR           = $(ECO_DIR)/pnr
ECO_RESULTS       = $(ECO_PNR)/results/asap7/$(DESIGN)/$(ECO_VARIANT)
ECO_VARS          = $(ECO_PNR)/objects/asap7/$(DESIGN)/$(ECO_VARIANT)/vars.tcl
ECO_ORFS          = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
    WORK_HOME=$(ECO_PNR) BUILD_DIR=$(ECO_BASE) FLOW_VARIANT=$(ECO_VARIANT) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO_THREADS)

ECO_SCRIPT_ENV    = VARS_TCL=$(ECO_VARS) ECO_EDITS=$(ECO_EDITS) ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_DIR)/reports \
    ECO_SUMMARY=$(ECO_DIR)/layout_summary.txt ECO_NEW_CELLS=$(ECO_DIR)/new_cells.txt ECO_TAPPED=$(ECO_DIR)/tapped_nets.txt \
    ECO_GLOBAL_ROUTE_TCL=flow/global_route.tcl ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)

# The edits, legalization, repair of the new logic and routing, up to the
# filled database and its extracted parasitics.
define eco_layout
	rm -rf $(ECO_PNR) && mkdir -p $(ECO_RESULTS) $(ECO_DIR)/reports
	$(ECO_ORFS) vars > $(ECO_DIR)/vars.log 2>&1 || { tail -5 $(ECO_DIR)/vars.log; exit 1; }
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_SCRIPT_ENV) ECO_BASE_DB=$(ECO_BASE_RESULTS)/6_final.odb ECO_BASE_SDC=$(ECO_BASE_RESULTS)/6_final.sdc \
	  /usr/bin/time -v -o $(ECO_DIR)/layout_time.txt \
	  $(LAYPNR) -threads $(ECO_THREADS) -exit -no_splash eco/b0_eco.tcl > $(ECO_DIR)/layout.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/layout.log; exit 1; }
	@grep -h "DRT-0199" $(ECO_DIR)/layout.log | tail -1
	$(ECO_ORFS) do-6_report > $(ECO_DIR)/extract.log 2>&1 || { tail -20 $(ECO_DIR)/extract.log; exit 1; }
endef

# A second round on the extracted parasitics, for paths through new cells
# that still fail.
define eco_timing_round
	$(ECO_SCRIPT_ENV) ECO_SDC=constraints/flow$(GRADE_SUFFIX).sdc ECO_SPEF=$(ECO_RESULTS)/6_final.spef \
	  /usr/bin/time -v -o $(ECO_DIR)/timing_round_time.txt \
	  $(LAYPNR) -threads $(ECO_THREADS) -exit -no_splash eco/b0_timing.tcl > $(ECO_DIR)/timing_round.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/timing_round.log; exit 1; }
	@grep -h "^ECO timing round" $(ECO_DIR)/timing_round.log
endef

# The flow's own final report (extraction, drop analysis) and GDS merge on the
# filled database, then the DEF and netlist as the flow exports them.
define eco_finish
	/usr/bin/time -v -o $(ECO_DIR)/finish_time.txt $(ECO_ORFS) do-6_report > $(ECO_DIR)/finish.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/finish.log; exit 1; }
	$(ECO_ORFS) do-gds > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	EXPORT_DB=$(ECO_RESULTS)/6_final.odb EXPORT_TO=$(ECO_DIR)/final \
	  $(LAYPNR) -exit -no_splash flow/export.tcl > $(ECO_DIR)/final_export.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/final_export.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.spef $(ECO_DIR)/final.spef
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final.gds
endef

# Routed timing of a DEF and its SPEF at every corner: eco_timing,DEF,SPEF,LOG.
define eco_timing
	CHECK_SDC=constraints/flow$(GRADE_SUFFIX).sdc VARS_TCL=$(ECO_VARS) CHECK_DEF=$(1) CHECK_CLOCKS=propagated CHECK_SPEF=$(2) \
	  $(LAYPNR) -threads $(ECO_THREADS) -exit -no_splash flow/report_timing.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# The clock check of the final step, one corner a session: eco_clocks,DEF,SPEF,CORNER,LOG.
define eco_clocks
	CLOCK_DEF=$(1) CLOCK_SPEF=$(2) CLOCK_CORNER=$(3) CLOCK_ENFORCE=1 CHECK_SDC=constraints/func$(GRADE_SUFFIX).sdc VARS_TCL=$(ECO_VARS) \
	  CLOCK_PORT_SKEW_PS=$(CLOCK_PORT_SKEW_PS) CLOCK_SLEW_PS=$(CLOCK_SLEW_PS) \
	  $(LAYPNR) -threads $(ECO_THREADS) -exit -no_splash flow/clock_report.tcl > $(4) 2>&1 \
	  || { grep -h "^CLOCK" $(4); tail -3 $(4); exit 1; }
endef

# Slack at each new cell, and the new flops' leaves.
define eco_cells_report
	VARS_TCL=$(ECO_VARS) REPORT_DEF=$(ECO_DIR)/final.def REPORT_SPEF=$(ECO_DIR)/final.spef REPORT_SDC=constraints/flow$(GRADE_SUFFIX).sdc \
	  ECO_EDITS=$(ECO_EDITS) $(LAYPNR) -threads $(ECO_THREADS) -exit -no_splash eco/b0_report.tcl > $(1) 2>&1 \
	  || { tail -20 $(1); exit 1; }
endef

