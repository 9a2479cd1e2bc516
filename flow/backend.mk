# SETTINGS
# Driven alone with 'make -f flow/backend.mk slice-route', or included by the main Makefile. The back end runs on
# four threads unless BACKEND_THREADS says otherwise, so that it can share the machine with the top's runs.
BUILD ?= build
S ?= $(BUILD)/slice
OPENROAD ?= openroad -exit -no_init
KLAYOUT ?= klayout -zz
FLOW_COMMON ?= flow/platform.tcl flow/open.tcl
SLICE_SDC ?= constraints/srx_slice.func.sdc
SLICE_SDC_FILES ?= $(SLICE_SDC) constraints/srx_slice.common.sdc
BACKEND_THREADS ?= 4
BACKEND_COMMON := $(FLOW_COMMON) flow/slice/corners.tcl
BACKEND_ENV := DESIGN=srx_slice OUT=$(S) THREADS=$(BACKEND_THREADS) TOP_LAYER=M6 SDC=$(SLICE_SDC)

# Global route must end without overflow and within this setup slack (ps) before detailed routing starts.
SLICE_ROUTE_WNS_FLOOR ?= -20

.PHONY: FORCE

include flow/stages.mk

# SCAN STITCHING
$(S)/scan_stitch.hash: $(S)/detail_place.odb flow/slice/scan_stitch.tcl $(FLOW_COMMON) $(SLICE_SDC_FILES) FORCE
	$(hash)
$(S)/scan_stitch.odb: $(S)/scan_stitch.hash
	$(call run_log,$(BACKEND_ENV) IN=$(S)/detail_place.odb $(OPENROAD) flow/slice/scan_stitch.tcl,$(S)/scan_stitch.log)

$(S)/scan_chains.rpt: $(S)/scan_stitch.odb ;

# CLOCK TREE
$(S)/cts.hash: $(S)/scan_stitch.odb flow/slice/cts.tcl $(BACKEND_COMMON) $(SLICE_SDC_FILES) FORCE
	$(hash)
$(S)/cts.odb: $(S)/cts.hash
	$(call run_log,$(BACKEND_ENV) IN=$(S)/scan_stitch.odb $(OPENROAD) flow/slice/cts.tcl,$(S)/cts.log)

# HOLD IN SHIFT MODE
SLICE_SHIFT_SDC := constraints/srx_slice.shift.sdc
$(S)/shift_hold.hash: $(S)/cts.odb flow/slice/shift_hold.tcl $(BACKEND_COMMON) $(SLICE_SHIFT_SDC) $(SLICE_SDC_FILES) FORCE
	$(hash)
$(S)/shift_hold.odb: $(S)/shift_hold.hash
	$(call run_log,$(BACKEND_ENV) SDC=$(SLICE_SHIFT_SDC) IN=$(S)/cts.odb $(OPENROAD) flow/slice/shift_hold.tcl,$(S)/shift_hold.log)

# ROUTING
$(S)/route.hash: private VARS = wns_floor $(SLICE_ROUTE_WNS_FLOOR)
$(S)/route.hash: $(S)/shift_hold.odb flow/slice/route.tcl $(BACKEND_COMMON) $(SLICE_SDC_FILES) FORCE
	$(hash)
$(S)/route.odb: $(S)/route.hash
	$(call run_log,$(BACKEND_ENV) IN=$(S)/shift_hold.odb WNS_FLOOR=$(SLICE_ROUTE_WNS_FLOOR) $(OPENROAD) flow/slice/route.tcl,$(S)/route.log)

# FILL AND STREAM
# The layer file names the LEFs relative to the DEF's folder, so it is written for the folder of final.def.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SLICE_GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# The SPEF carries its date, so the finish stage hashes the extraction's inputs instead of the SPEF.
$(S)/route_extract.hash: $(S)/route.odb flow/slice/extract.tcl FORCE
	$(hash)
$(S)/route.spef: $(S)/route_extract.hash
	$(call run_log,$(BACKEND_ENV) IN=$(S)/route.odb SPEF=$@ $(OPENROAD) flow/slice/extract.tcl,$(S)/route_extract.log)
$(S)/finish.hash: $(S)/route.odb $(S)/route_extract.hash flow/slice/finish.tcl flow/route_retry.tcl $(BACKEND_COMMON) $(SLICE_SDC_FILES) FORCE
	$(hash)
$(S)/final.odb $(S)/final.def $(S)/final.v $(S)/final.spef &: $(S)/finish.hash | $(S)/route.spef
	$(call run_log,$(BACKEND_ENV) IN=$(S)/route.odb SPEF=$(S)/route.spef $(OPENROAD) flow/slice/finish.tcl,$(S)/finish.log)
$(S)/port_resistance.rpt: $(S)/final.spef flow/slice/port_resistance.py
	$(call run_log,python3 flow/slice/port_resistance.py $(S)/final.spef $@,$(S)/port_resistance.log)
$(S)/final.gds: $(S)/final.def
	$(call run_log,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(S)/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(S),$(S)/klayout_tech.log)
	$(call run_log,$(KLAYOUT) -rd design_name=srx_slice -rd in_def=$(S)/final.def -rd in_files="$(SLICE_GDS_CELLS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$(S)/final.gds -rd tech_file=$(S)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py,$(S)/gds.log)

# VIEWS FOR THE TOP
# One corner a session, because with several loaded the fast view takes the slow clock-to-output.
V := $(S)/views
SLICE_BACKEND_VIEWS := $(V)/srx_slice.lef $(V)/srx_slice_ss.lib $(V)/srx_slice_tt.lib $(V)/srx_slice_ff.lib
$(V)/views.hash: $(S)/final.odb $(S)/final.spef flow/slice/views.tcl $(FLOW_COMMON) $(SLICE_SDC_FILES) FORCE
	$(hash)
$(SLICE_BACKEND_VIEWS) &: $(V)/views.hash
	$(call run_log,$(BACKEND_ENV) OUT=$(V) IN=$(S)/final.odb SPEF=$(S)/final.spef CORNER=SS $(OPENROAD) flow/slice/views.tcl,$(V)/views_ss.log)
	$(call run_log,$(BACKEND_ENV) OUT=$(V) IN=$(S)/final.odb SPEF=$(S)/final.spef CORNER=TT $(OPENROAD) flow/slice/views.tcl,$(V)/views_tt.log)
	$(call run_log,$(BACKEND_ENV) OUT=$(V) IN=$(S)/final.odb SPEF=$(S)/final.spef CORNER=FF $(OPENROAD) flow/slice/views.tcl,$(V)/views_ff.log)

# CLOCK SPREAD
# The slice's own early and late clock to output timing at each corner, against the views' arcs and the derates that
# the top's constraints give them. The reports end in a verdict, which make check-clock-spread judges.
TOP_COMMON_SDC := constraints/srx_top.common.sdc
SLICE_SPREAD := $(V)/clock_spread_ss.rpt $(V)/clock_spread_tt.rpt $(V)/clock_spread_ff.rpt
$(V)/clock_spread.hash: $(S)/final.odb $(S)/final.spef $(SLICE_BACKEND_VIEWS) flow/slice/clock_spread.tcl $(FLOW_COMMON) \
  $(SLICE_SDC_FILES) $(TOP_COMMON_SDC) FORCE
	$(hash)
$(SLICE_SPREAD) &: $(V)/clock_spread.hash
	$(call run_log,$(BACKEND_ENV) OUT=$(V) IN=$(S)/final.odb SPEF=$(S)/final.spef CORNER=SS TOP_SDC=$(TOP_COMMON_SDC) $(OPENROAD) flow/slice/clock_spread.tcl,$(V)/clock_spread_ss.log)
	$(call run_log,$(BACKEND_ENV) OUT=$(V) IN=$(S)/final.odb SPEF=$(S)/final.spef CORNER=TT TOP_SDC=$(TOP_COMMON_SDC) $(OPENROAD) flow/slice/clock_spread.tcl,$(V)/clock_spread_tt.log)
	$(call run_log,$(BACKEND_ENV) OUT=$(V) IN=$(S)/final.odb SPEF=$(S)/final.spef CORNER=FF TOP_SDC=$(TOP_COMMON_SDC) $(OPENROAD) flow/slice/clock_spread.tcl,$(V)/clock_spread_ff.log)

# SCAN SHIFT SIMULATION
# The kit's models are for RVT only, so a copy for each flavour is made in the build folder. Each flop's output
# gets a unit delay there, so that a flop behind more clock buffers still samples its neighbour's old value.
SCAN_NETLIST ?= $(S)/final.v
SCAN_SIM := $(S)/scan_sim
STDCELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
$(SCAN_SIM)/cells.v: $(STDCELL_MODELS)
	@mkdir -p $(@D)
	@awk '/^primitive/{split($$2, name, "("); skip = (name[1] in seen); seen[name[1]] = 1} !skip{print} /^endprimitive/{skip = 0}' \
	  $(STDCELL_MODELS) | awk '/^primitive/{keep = 1} keep{print} /^endprimitive/{keep = 0}' > $@
	@for vt in L R SL; do \
	  awk '/^primitive/{skip = 1} !skip{print} /^endprimitive/{skip = 0}' $(STDCELL_MODELS) \
	    | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*\)buf (\(QN\|Q\),/\1buf #1 (\2,/'; \
	done >> $@

.PHONY: slice-scan-sim
slice-scan-sim: $(SCAN_SIM)/cells.v $(SCAN_NETLIST) $(S)/scan_chains.rpt tests/scan/srx_slice_scan_tb.sv
	@lengths=$$(awk '/^chain/{printf " +length%s=%s", $$2, $$5}' $(S)/scan_chains.rpt); \
	  flops=$$(grep -c '^ *SDFH' $(SCAN_NETLIST)); \
	  echo "scan netlist $(SCAN_NETLIST): $$flops scan flops,$$lengths"; \
	  iverilog -g2012 -o $(SCAN_SIM)/scan.vvp -s srx_slice_scan_tb $(SCAN_SIM)/cells.v $(SCAN_NETLIST) \
	    tests/scan/srx_slice_scan_tb.sv > $(SCAN_SIM)/compile.log 2>&1 || { tail -20 $(SCAN_SIM)/compile.log; exit 1; }; \
	  vvp -n $(SCAN_SIM)/scan.vvp $$lengths +flops=$$flops | tee $(SCAN_SIM)/scan.log; \
	  grep -q '^scan: [0-9]* passed, 0 failed$$' $(SCAN_SIM)/scan.log

# STAGES
.PHONY: slice-scan-stitch slice-cts slice-shift-hold slice-route slice-finish slice-gds slice-views slice-backend
slice-scan-stitch: $(S)/scan_stitch.odb
slice-cts: $(S)/cts.odb
slice-shift-hold: $(S)/shift_hold.odb
slice-route: $(S)/route.odb
slice-finish: $(S)/final.odb $(S)/final.gds $(S)/port_resistance.rpt
slice-gds: $(S)/final.gds
slice-views: $(SLICE_BACKEND_VIEWS) $(SLICE_SPREAD)
slice-backend: slice-finish slice-views slice-scan-sim

FORCE:
