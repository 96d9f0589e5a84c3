# HAND-OFF VIEWS
# The machine is shared with layout runs, so the router gets two threads.
HANDOFF_THREADS ?= 2
HANDOFF_ROUTER = VARS_TCL=$(HANDOFF_VARS_TCL) $(LAYPNR) -threads $(HANDOFF_THREADS) -exit -no_splash

# Database from a DEF: $(1) DEF, $(2) database, $(3) log
define handoff_database
	HANDOFF_DEF=$(1) HANDOFF_DB=$(2) $(HANDOFF_ROUTER) flow/handoff/handoff_db.tcl > $(3) 2>&1 || { tail -10 $(3); exit 1; }
endef

# Stand-alone SDC: $(1) database, $(2) constraints, $(3) SDC, $(4) log, $(5) corners
define handoff_sdc
	HANDOFF_SDC_CORNERS="$(5)" HANDOFF_DB=$(1) HANDOFF_MODE_SDC=$(2) HANDOFF_SDC=$(3) $(HANDOFF_ROUTER) flow/handoff/handoff_sdc.tcl > $(4) 2>&1 \
	  || { tail -10 $(4); exit 1; }
endef

# Stand-alone SDC on the hand-off netlist and SPEF: $(1) views folder, $(2) constraints, $(3) SDC, $(4) log, $(5) corners
define handoff_view_sdc
	HANDOFF_SDC_CORNERS="$(5)" HANDOFF_NETLIST=$(1)/$(DESIGN).v HANDOFF_SPEF_STEM=$(1)/$(DESIGN) HANDOFF_MODE_SDC=$(2) HANDOFF_SDC=$(3) \
	  $(HANDOFF_ROUTER) flow/handoff/handoff_sdc.tcl > $(4) 2>&1 || { tail -10 $(4); exit 1; }
endef

# Liberty, SPEF, abstract and netlist, one corner a session: $(1) database, $(2) SDC, $(3) folder, $(4) log folder
define handoff_views
	@set -e; for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEW_DB=$(1) VIEW_SDC=$(2) VIEW_DIR=$(3) $(HANDOFF_ROUTER) flow/views.tcl > $(4)/views_$$corner.log 2>&1 \
	    || { tail -10 $(4)/views_$$corner.log; exit 1; }; \
	  echo "handoff: $$corner views written"; \
	done
endef

# Timing of an SDC on the hand-off netlist and SPEF: $(1) corners, $(2) reference or alone, $(3) SDC, $(4) result stem, $(5) views folder
# A warning that a constraint matched nothing fails the session.
define handoff_timing
	HANDOFF_CORNERS="$(1)" HANDOFF_ROLE=$(2) HANDOFF_CHECK_SDC=$(3) HANDOFF_RESULT=$(4) \
	  HANDOFF_NETLIST=$(5)/$(DESIGN).v HANDOFF_SPEF_STEM=$(5)/$(DESIGN) $(HANDOFF_ROUTER) flow/handoff/handoff_check.tcl > $(4).log 2>&1 \
	  || { tail -10 $(4).log; exit 1; }
	@! grep -h "STA-0\(3[0-9][0-9]\).*not found\|^\[ERROR" $(4).log
endef
