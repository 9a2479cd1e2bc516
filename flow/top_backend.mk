# SETTINGS
# Driven alone with 'make -f flow/top_backend.mk top-route', or included by the main Makefile. The tree stage
# reads TOP_CTS_IN, so that a stage can be put in front of it. The back end runs on 14 threads unless
# TOP_BACKEND_THREADS says otherwise.
BUILD ?= build
T ?= $(BUILD)/top
S ?= $(BUILD)/slice
OPENROAD ?= openroad -exit -no_init
KLAYOUT ?= klayout -zz
FLOW_COMMON ?= flow/platform.tcl flow/open.tcl
TOP_SDC ?= constraints/srx_top.func.sdc
TOP_SDC_FILES ?= $(TOP_SDC) constraints/srx_top.common.sdc
TOP_SHIFT_SDC := constraints/srx_top.shift.sdc
TOP_CTS_IN ?= $(T)/trunk.odb
TOP_BACKEND_THREADS ?= 14
TOP_BACKEND_COMMON := $(FLOW_COMMON) flow/slice/corners.tcl flow/top/corners.tcl flow/top/tree_report.tcl flow/gated_liberty.tcl \
  flow/top/tree_build.tcl

# The slice as the top sees it: its routed views and its GDS
TOP_SLICE_VIEW_DIR ?= $(T)/slice_views
TOP_SLICE_VIEW_FILES ?= $(or $(TOP_SLICE_VIEWS),$(wildcard $(TOP_SLICE_VIEW_DIR)/srx_slice*))
TOP_SLICE_TT_VIEW ?= $(firstword $(wildcard $(TOP_SLICE_VIEW_DIR)/srx_slice_tt.lib) $(TOP_SLICE_VIEW_DIR)/srx_slice_TT.lib)
TOP_SLICE_GDS ?= $(BUILD)/slice/final.gds

# Early derate of the slices' delays in the hold repair. Release 1.0 needed 0.78 for the views' optimism on the
# paths that slices launch; the constraints' view derates now cover it, so the repair takes their early value.
TOP_SLICE_HOLD_DERATE ?= 0.895

TOP_BACKEND_ENV = DESIGN=srx_top OUT=$(T) THREADS=$(TOP_BACKEND_THREADS) TOP_LAYER=M7 SDC=$(TOP_SDC) \
  SLICE_VIEWS=$(TOP_SLICE_VIEW_DIR) SLICE_HOLD_DERATE=$(TOP_SLICE_HOLD_DERATE)

# Global route must end without overflow and within this setup slack (ps) before detailed routing starts.
TOP_ROUTE_WNS_FLOOR ?= -20

.PHONY: FORCE

include flow/stages.mk

# CLOCK TREE
$(T)/cts.hash: private VARS = in $(TOP_CTS_IN) slice_hold $(TOP_SLICE_HOLD_DERATE)
$(T)/cts.hash: $(TOP_CTS_IN) $(TOP_SLICE_VIEW_FILES) flow/top/cts.tcl $(TOP_BACKEND_COMMON) $(TOP_SDC_FILES) FORCE
	$(hash)
$(T)/cts.odb: $(T)/cts.hash
	$(call run_log,$(TOP_BACKEND_ENV) IN=$(TOP_CTS_IN) $(OPENROAD) flow/top/cts.tcl,$(T)/cts.log)

# HOLD IN SHIFT MODE
$(T)/shift_hold.hash: $(T)/cts.odb flow/top/shift_hold.tcl $(TOP_BACKEND_COMMON) $(TOP_SHIFT_SDC) $(TOP_SDC_FILES) FORCE
	$(hash)
$(T)/shift_hold.odb: $(T)/shift_hold.hash
	$(call run_log,$(TOP_BACKEND_ENV) SDC=$(TOP_SHIFT_SDC) IN=$(T)/cts.odb $(OPENROAD) flow/top/shift_hold.tcl,$(T)/shift_hold.log)

# ROUTING
$(T)/route.hash: private VARS = wns_floor $(TOP_ROUTE_WNS_FLOOR) slice_hold $(TOP_SLICE_HOLD_DERATE)
$(T)/route.hash: $(T)/shift_hold.odb flow/top/route.tcl $(TOP_BACKEND_COMMON) $(TOP_SDC_FILES) FORCE
	$(hash)
$(T)/route.odb: $(T)/route.hash
	$(call run_log,$(TOP_BACKEND_ENV) IN=$(T)/shift_hold.odb WNS_FLOOR=$(TOP_ROUTE_WNS_FLOOR) $(OPENROAD) flow/top/route.tcl,$(T)/route.log)

# FILL AND STREAM
# The layer file names the LEFs relative to the DEF's folder, so it is written for the folder of final.def.
# The SRAM has no layout in the kit, so its cell stays empty in the GDS.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOP_GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TOP_SLICE_VIEW_DIR)/srx_slice.lef
# The SPEF carries its date, so the finish stage hashes the extraction's inputs instead of the SPEF.
$(T)/route_extract.hash: $(T)/route.odb flow/slice/extract.tcl FORCE
	$(hash)
$(T)/route.spef: $(T)/route_extract.hash
	$(call run_log,$(TOP_BACKEND_ENV) IN=$(T)/route.odb SPEF=$@ $(OPENROAD) flow/slice/extract.tcl,$(T)/route_extract.log)
$(T)/finish.hash: $(T)/route.odb $(T)/route_extract.hash flow/top/finish.tcl flow/route_retry.tcl $(TOP_BACKEND_COMMON) $(TOP_SDC_FILES) FORCE
	$(hash)
$(T)/finish.odb $(T)/finish.spef &: $(T)/finish.hash | $(T)/route.spef
	$(call run_log,$(TOP_BACKEND_ENV) IN=$(T)/route.odb SPEF=$(T)/route.spef $(OPENROAD) flow/top/finish.tcl,$(T)/finish.log)

# ECO ON THE ROUTED DATABASE
# Net names, slew on the nets that the resizer skipped, and the last hold misses on extracted parasitics: shift
# mode first, then functional mode, one session each
$(T)/eco_shift.hash: private VARS = slice_hold $(TOP_SLICE_HOLD_DERATE)
$(T)/eco_shift.hash: $(T)/finish.odb $(T)/finish.spef flow/top/eco.tcl flow/top/port_references.tcl flow/route_retry.tcl $(TOP_BACKEND_COMMON) $(TOP_SHIFT_SDC) $(TOP_SDC_FILES) FORCE
	$(hash)
$(T)/eco_shift.odb $(T)/eco_shift.spef &: $(T)/eco_shift.hash
	$(call run_log,$(TOP_BACKEND_ENV) SDC=$(TOP_SHIFT_SDC) MODE=shift IN=$(T)/finish.odb SPEF=$(T)/finish.spef \
	  $(OPENROAD) flow/top/eco.tcl,$(T)/eco_shift.log)
$(T)/eco_func.hash: private VARS = slice_hold $(TOP_SLICE_HOLD_DERATE)
$(T)/eco_func.hash: $(T)/eco_shift.odb $(T)/eco_shift.spef flow/top/eco.tcl flow/top/port_references.tcl flow/route_retry.tcl $(TOP_BACKEND_COMMON) $(TOP_SDC_FILES) FORCE
	$(hash)
$(T)/final.odb $(T)/final.def $(T)/final.v $(T)/final.spef &: $(T)/eco_func.hash
	$(call run_log,$(TOP_BACKEND_ENV) MODE=func IN=$(T)/eco_shift.odb SPEF=$(T)/eco_shift.spef $(OPENROAD) flow/top/eco.tcl,$(T)/eco_func.log)

# The recipe takes the folder of final.def, so that an ECO layout is streamed as the release's is.
define stream_top_gds
	$(call run_log,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(1),$(1)/klayout_tech.log)
	$(call run_log,GDS_ALLOW_EMPTY=fakeregfile_128x64 $(KLAYOUT) -rd design_name=srx_top -rd in_def=$(1)/final.def \
	  -rd in_files="$(TOP_GDS_CELLS) $(TOP_SLICE_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(1)/final.gds \
	  -rd tech_file=$(1)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py,$(1)/gds.log)
endef

$(T)/final.gds: $(T)/final.def $(TOP_SLICE_GDS)
	$(call stream_top_gds,$(T))

# VIEWS FOR INTEGRATION
# The abstract comes from the final database. Each corner's Liberty is written in an sta session of its own from
# flat timing of both levels (the top's final netlist and SPEF, and the slice's in each copy), because a model
# written with the slices' views carries their optimism into every arc that passes through a slice, and with
# several corners loaded the fast model takes the slow clock-to-output. The inputs can be named apart from the
# flow's, so that the views can be written from kept layouts.
TV ?= $(T)/views
TOP_VIEWS_FINAL ?= $(T)/final
TOP_VIEWS_SLICE_FINAL ?= $(S)/final
TOP_LIBERTY_THREADS ?= 4
TOP_LIBERTY_SLICE_SDC := constraints/srx_slice.func.sdc constraints/srx_slice.common.sdc
TOP_LIBERTY_SCRIPTS := flow/top/flat_liberty.tcl flow/checks/spef_join.tcl flow/checks/flat_setup.tcl \
  flow/gated_liberty.tcl flow/platform.tcl
TOP_LIBERTY_CORNERS := ss tt ff
TOP_LIBERTIES := $(foreach corner,$(TOP_LIBERTY_CORNERS),$(TV)/srx_top_$(corner).lib)
TOP_EARLY_LIBERTY_NAMES := $(foreach corner,$(TOP_LIBERTY_CORNERS),srx_top_$(corner)_early.lib)
TOP_LIBERTY_HASHES := $(foreach corner,$(TOP_LIBERTY_CORNERS),$(TV)/liberty_$(corner).hash)
TOP_VIEWS := $(TV)/srx_top.lef $(TOP_LIBERTIES) $(addprefix $(TV)/,$(TOP_EARLY_LIBERTY_NAMES))

$(TV)/lef.hash: $(TOP_VIEWS_FINAL).odb flow/top/views.tcl $(FLOW_COMMON) FORCE
	$(hash)
$(TV)/srx_top.lef: $(TV)/lef.hash
	$(call run_log,$(TOP_BACKEND_ENV) OUT=$(TV) IN=$(TOP_VIEWS_FINAL).odb $(OPENROAD) flow/top/views.tcl,$(TV)/views.log)

$(TV)/liberty_%.hash: $(TOP_VIEWS_FINAL).v $(TOP_VIEWS_FINAL).spef $(TOP_VIEWS_SLICE_FINAL).v $(TOP_VIEWS_SLICE_FINAL).spef \
  $(TOP_LIBERTY_SCRIPTS) $(TOP_SDC_FILES) $(TOP_LIBERTY_SLICE_SDC) FORCE
	$(hash)
# make signoff runs make without -j, so the three sessions are started side by side here, each with its own log. A
# corner reruns only when its hash is newer than its Liberty, and the ones that did not rerun are touched
# afterwards, so that the group is current for the next make.
$(TOP_LIBERTIES) $(addprefix $(TV)/,$(TOP_EARLY_LIBERTY_NAMES)) &: $(TOP_LIBERTY_HASHES)
	@runs=; for corner in $(TOP_LIBERTY_CORNERS); do \
	  lib=$(TV)/srx_top_$$corner.lib; \
	  if [ -e $$lib ] && [ -e $(TV)/srx_top_$${corner}_early.lib ] && [ ! $(TV)/liberty_$$corner.hash -nt $$lib ]; then \
	    continue; \
	  fi; \
	  echo "liberty_$$corner > $(TV)/liberty_$$corner.log"; \
	  CORNER=$$(echo $$corner | tr a-z A-Z) OUT=$(TV) THREADS=$(TOP_LIBERTY_THREADS) \
	    TOP_NETLIST=$(TOP_VIEWS_FINAL).v TOP_SPEF=$(TOP_VIEWS_FINAL).spef SLICE_NETLIST=$(TOP_VIEWS_SLICE_FINAL).v \
	    SLICE_SPEF=$(TOP_VIEWS_SLICE_FINAL).spef SLICE_SDC="$(TOP_LIBERTY_SLICE_SDC)" \
	    sta -no_init -no_splash -threads $(TOP_LIBERTY_THREADS) -exit flow/top/flat_liberty.tcl \
	    > $(TV)/liberty_$$corner.log 2>&1 & \
	  runs="$$runs $$corner:$$!"; \
	done; \
	failed=; for run in $$runs; do wait $${run#*:} || failed="$$failed $${run%:*}"; done; \
	for corner in $$failed; do tail -20 $(TV)/liberty_$$corner.log; done; \
	if [ -n "$$failed" ]; then echo "top Liberty failed at:$$failed"; exit 1; fi; \
	for corner in $(TOP_LIBERTY_CORNERS); do \
	  case "$$runs " in *" $$corner:"*) ;; *) touch $(TV)/srx_top_$$corner.lib $(TV)/srx_top_$${corner}_early.lib ;; esac; \
	done

.SECONDARY: $(TOP_LIBERTY_HASHES)

# HAND-OFF
# GDS, LEF, Liberty at three corners, netlist, parasitics, the constraints of both modes resolved at each corner,
# and a readme. The inputs can be named apart from the flow's, so that a hand-off can be written from a kept layout.
TOP_HANDOFF_DIR ?= $(T)/handoff
TOP_HANDOFF_SESSIONS ?= $(T)/handoff_sessions
TOP_HANDOFF_FINAL ?= $(T)/final
TOP_HANDOFF_VIEWS ?= $(TV)
# The hand-off resolves the constraints at SS, TT and FF with the slice view of each corner, while the stages read
# only the SS and FF views: the TT view is named here, so that it is in place before the TT sessions.
TOP_HANDOFF_SLICE_VIEW_FILES ?= $(sort $(TOP_SLICE_VIEW_FILES) $(TOP_SLICE_VIEW_DIR)/srx_slice_TT.lib)
include flow/handoff/handoff.mk
$(eval $(call handoff,srx_top,$(TOP_HANDOFF_DIR),$(TOP_HANDOFF_SESSIONS),$(TOP_HANDOFF_FINAL),$(TOP_HANDOFF_VIEWS),DESIGN=srx_top SLICE_VIEWS=$(TOP_SLICE_VIEW_DIR),$(TOP_HANDOFF_SLICE_VIEW_FILES),$(TOP_EARLY_LIBERTY_NAMES)))
TOP_HANDOFF := $(TOP_HANDOFF_DIR)/readme.txt

# STAGES
.PHONY: top-cts top-shift-hold top-route top-finish top-eco top-gds top-views top-handoff top-backend
top-cts: $(T)/cts.odb
top-shift-hold: $(T)/shift_hold.odb
top-route: $(T)/route.odb
top-finish: $(T)/finish.odb
top-eco: $(T)/final.odb
top-gds: $(T)/final.gds
top-views: $(TOP_VIEWS)
top-handoff: $(TOP_HANDOFF)
top-backend: top-gds top-views top-handoff

FORCE:
