# SETTINGS
# Use THREADS=4 when two runs share the machine.
THREADS ?= 8
BUILD ?= build
PERIOD_PS := 888

RTL := $(sort $(wildcard rtl/*.sv))

# The slice's own sources, so that a change elsewhere in the RTL does not resynthesize the slice
SLICE_RTL := $(addprefix rtl/,srx_pkg.sv srx_sync.sv srx_elastic_buffer.sv srx_fir.sv srx_slicer.sv srx_gradient.sv srx_slice.sv)
FLOW_COMMON := flow/platform.tcl flow/open.tcl
YOSYS := yosys -q
OPENROAD := openroad -exit -no_init

SLICE_SIZE ?= 86.0
SLICE_ADDER_MAP ?=
SLICE_DENSITY ?= 0.68
SLICE_SDC ?= constraints/srx_slice.func.sdc
TOP_SDC ?= constraints/srx_top.func.sdc

.PHONY: FORCE all slice top

all: slice top
slice: slice-place
top: top-place

include flow/stages.mk

# SLICE
S := $(BUILD)/slice
SLICE_SDC_FILES := $(SLICE_SDC) $(filter-out $(SLICE_SDC),$(wildcard constraints/srx_slice.common.sdc))
SLICE_ENV := DESIGN=srx_slice OUT=$(S) THREADS=$(THREADS) TOP_LAYER=M6 SDC=$(SLICE_SDC)

$(S)/synth.hash: private VARS = adders $(SLICE_ADDER_MAP)
$(S)/synth.hash: $(SLICE_RTL) flow/synth.tcl flow/synth_map.tcl flow/platform.tcl FORCE
	$(hash)
$(S)/synth.v: $(S)/synth.hash
	$(call run_log,DESIGN=srx_slice OUT=$(S) PERIOD_PS=$(PERIOD_PS) ADDER_MAP=$(SLICE_ADDER_MAP) RTL="$(SLICE_RTL)" $(YOSYS) -c flow/synth.tcl,$(S)/synth.log)

$(S)/floorplan.hash: private VARS = size $(SLICE_SIZE)
$(S)/floorplan.hash: $(S)/synth.v flow/slice/floorplan.tcl $(FLOW_COMMON) $(SLICE_SDC_FILES) FORCE
	$(hash)
$(S)/floorplan.odb: $(S)/floorplan.hash
	$(call run_log,$(SLICE_ENV) NETLIST=$(S)/synth.v SLICE_SIZE=$(SLICE_SIZE) $(OPENROAD) flow/slice/floorplan.tcl,$(S)/floorplan.log)

$(S)/pdn.hash: $(S)/floorplan.odb flow/slice/pdn.tcl $(FLOW_COMMON) $(SLICE_SDC_FILES) FORCE
	$(hash)
$(S)/pdn.odb: $(S)/pdn.hash
	$(call run_log,$(SLICE_ENV) IN=$(S)/floorplan.odb $(OPENROAD) flow/slice/pdn.tcl,$(S)/pdn.log)

$(S)/scan.hash: $(S)/pdn.odb flow/scan_swap.tcl $(FLOW_COMMON) $(SLICE_SDC_FILES) FORCE
	$(hash)
$(S)/scan.odb: $(S)/scan.hash
	$(call run_log,$(SLICE_ENV) IN=$(S)/pdn.odb $(OPENROAD) flow/scan_swap.tcl,$(S)/scan.log)

$(S)/global_place.hash: private VARS = density $(SLICE_DENSITY)
$(S)/global_place.hash: $(S)/scan.odb flow/global_place.tcl $(FLOW_COMMON) $(SLICE_SDC_FILES) FORCE
	$(hash)
$(S)/global_place.odb: $(S)/global_place.hash
	$(call run_log,$(SLICE_ENV) IN=$(S)/scan.odb PLACE_DENSITY=$(SLICE_DENSITY) $(OPENROAD) flow/global_place.tcl,$(S)/global_place.log)

$(S)/detail_place.hash: $(S)/global_place.odb flow/detail_place.tcl $(FLOW_COMMON) $(SLICE_SDC_FILES) FORCE
	$(hash)
$(S)/detail_place.odb: $(S)/detail_place.hash
	$(call run_log,$(SLICE_ENV) IN=$(S)/global_place.odb $(OPENROAD) flow/detail_place.tcl,$(S)/detail_place.log)

# Views for the top, each corner in a session of its own
SLICE_VIEWS := $(S)/srx_slice.lef $(S)/srx_slice_SS.lib $(S)/srx_slice_FF.lib
$(S)/abstract.hash: $(S)/detail_place.odb flow/slice/abstract.tcl $(FLOW_COMMON) $(SLICE_SDC_FILES) FORCE
	$(hash)
$(SLICE_VIEWS) &: $(S)/abstract.hash
	$(call run_log,$(SLICE_ENV) IN=$(S)/detail_place.odb CORNER=SS $(OPENROAD) flow/slice/abstract.tcl,$(S)/abstract_SS.log)
	$(call run_log,$(SLICE_ENV) IN=$(S)/detail_place.odb CORNER=FF $(OPENROAD) flow/slice/abstract.tcl,$(S)/abstract_FF.log)

# The back end of the slice: stitching, tree, routing, GDS and the routed views
include flow/backend.mk

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-global-place slice-place slice-abstract
slice-synth: $(S)/synth.v
slice-floorplan: $(S)/floorplan.odb
slice-pdn: $(S)/pdn.odb
slice-scan: $(S)/scan.odb
slice-global-place: $(S)/global_place.odb
slice-place: $(S)/detail_place.odb
slice-abstract: $(S)/srx_slice.lef

# TOP
T := $(BUILD)/top
TOP_WEST ?= 30
TOP_EAST ?= 14
TOP_SPINE ?= 40
TOP_BAND ?= 5
TOP_CHANNEL ?= 12
TOP_DENSITY ?= 0.60
TOP_SDC_FILES := $(TOP_SDC) $(filter-out $(TOP_SDC),$(wildcard constraints/srx_top.common.sdc))
TOP_ENV := DESIGN=srx_top OUT=$(T) THREADS=$(THREADS) TOP_LAYER=M7 SDC=$(TOP_SDC) SLICE_VIEWS=$(T)/slice_views

# The top is built on the routed slice's views, copied under the names that the flow reads for each corner.
TOP_SLICE_VIEWS := $(T)/slice_views/srx_slice.lef $(T)/slice_views/srx_slice_SS.lib $(T)/slice_views/srx_slice_FF.lib
$(T)/slice_views/srx_slice.lef: $(V)/srx_slice.lef
	@mkdir -p $(@D)
	cp $< $@
$(T)/slice_views/srx_slice_%.lib: $(SLICE_BACKEND_VIEWS)
	@mkdir -p $(@D)
	cp $(V)/srx_slice_$(shell echo $* | tr A-Z a-z).lib $@

$(T)/synth.hash: private VARS = keep_apart srx_half_sum
$(T)/synth.hash: $(RTL) flow/synth.tcl flow/synth_map.tcl flow/platform.tcl FORCE
	$(hash)
$(T)/synth.v: $(T)/synth.hash
	$(call run_log,DESIGN=srx_top OUT=$(T) PERIOD_PS=$(PERIOD_PS) BLACKBOXES=srx_slice KEEP_APART=srx_half_sum RTL="$(RTL)" \
	  $(YOSYS) -c flow/synth.tcl,$(T)/synth.log)

$(T)/floorplan.hash: private VARS = west $(TOP_WEST) east $(TOP_EAST) spine $(TOP_SPINE) band $(TOP_BAND) channel $(TOP_CHANNEL)
$(T)/floorplan.hash: $(T)/synth.v $(TOP_SLICE_VIEWS) flow/top/floorplan.tcl $(FLOW_COMMON) $(TOP_SDC_FILES) FORCE
	$(hash)
$(T)/floorplan.odb: $(T)/floorplan.hash
	$(call run_log,$(TOP_ENV) NETLIST=$(T)/synth.v TOP_WEST=$(TOP_WEST) TOP_EAST=$(TOP_EAST) TOP_SPINE=$(TOP_SPINE) \
	  TOP_BAND=$(TOP_BAND) TOP_CHANNEL=$(TOP_CHANNEL) $(OPENROAD) flow/top/floorplan.tcl,$(T)/floorplan.log)

$(T)/pdn.hash: $(T)/floorplan.odb $(TOP_SLICE_VIEWS) flow/top/pdn.tcl $(FLOW_COMMON) $(TOP_SDC_FILES) FORCE
	$(hash)
$(T)/pdn.odb: $(T)/pdn.hash
	$(call run_log,$(TOP_ENV) IN=$(T)/floorplan.odb $(OPENROAD) flow/top/pdn.tcl,$(T)/pdn.log)

$(T)/scan.hash: $(T)/pdn.odb $(TOP_SLICE_VIEWS) flow/scan_swap.tcl $(FLOW_COMMON) $(TOP_SDC_FILES) FORCE
	$(hash)
$(T)/scan.odb: $(T)/scan.hash
	$(call run_log,$(TOP_ENV) IN=$(T)/pdn.odb $(OPENROAD) flow/scan_swap.tcl,$(T)/scan.log)

# Tap broadcast buffers and the fences of the reduction and the accumulators
$(T)/spine.hash: $(T)/scan.odb $(TOP_SLICE_VIEWS) flow/top/spine.tcl $(FLOW_COMMON) $(TOP_SDC_FILES) FORCE
	$(hash)
$(T)/spine.odb: $(T)/spine.hash
	$(call run_log,$(TOP_ENV) IN=$(T)/scan.odb $(OPENROAD) flow/top/spine.tcl,$(T)/spine.log)

$(T)/global_place.hash: private VARS = density $(TOP_DENSITY)
$(T)/global_place.hash: $(T)/spine.odb $(TOP_SLICE_VIEWS) flow/global_place.tcl $(FLOW_COMMON) $(TOP_SDC_FILES) FORCE
	$(hash)
$(T)/global_place.odb: $(T)/global_place.hash
	$(call run_log,$(TOP_ENV) IN=$(T)/spine.odb PLACE_DENSITY=$(TOP_DENSITY) $(OPENROAD) flow/global_place.tcl,$(T)/global_place.log)

$(T)/detail_place.hash: $(T)/global_place.odb $(TOP_SLICE_VIEWS) flow/detail_place.tcl $(FLOW_COMMON) $(TOP_SDC_FILES) FORCE
	$(hash)
$(T)/detail_place.odb: $(T)/detail_place.hash
	$(call run_log,$(TOP_ENV) IN=$(T)/global_place.odb $(OPENROAD) flow/detail_place.tcl,$(T)/detail_place.log)

# Trial clk_dsp trunk to the ten regional gates, measured at SS and FF
TRUNK_STAGES ?= 4
$(T)/trunk.hash: private VARS = stages $(TRUNK_STAGES)
$(T)/trunk.hash: $(T)/scan_stitch.odb $(TOP_SLICE_VIEWS) flow/top/trunk.tcl flow/top/trunk_latency.tcl $(FLOW_COMMON) $(TOP_SDC_FILES) FORCE
	$(hash)
$(T)/trunk.odb: $(T)/trunk.hash
	$(call run_log,$(TOP_ENV) IN=$(T)/scan_stitch.odb TRUNK_STAGES=$(TRUNK_STAGES) TOP_BAND=$(TOP_BAND) TOP_SPINE=$(TOP_SPINE) \
	  $(OPENROAD) flow/top/trunk.tcl,$(T)/trunk.log)
	$(call run_log,$(TOP_ENV) IN=$(T)/trunk.odb CORNER=SS $(OPENROAD) flow/top/trunk_latency.tcl,$(T)/trunk_SS.log)
	$(call run_log,$(TOP_ENV) IN=$(T)/trunk.odb CORNER=FF $(OPENROAD) flow/top/trunk_latency.tcl,$(T)/trunk_FF.log)

# Trial global route with the congestion map of the spine
$(T)/global_route.hash: $(T)/detail_place.odb $(TOP_SLICE_VIEWS) flow/top/global_route.tcl flow/top/spine_cut.tcl flow/top/congestion_map.py $(FLOW_COMMON) $(TOP_SDC_FILES) FORCE
	$(hash)
$(T)/global_route.odb: $(T)/global_route.hash
	$(call run_log,$(TOP_ENV) IN=$(T)/detail_place.odb $(OPENROAD) flow/top/global_route.tcl,$(T)/global_route.log)
	$(call run_log,$(TOP_ENV) IN=$(T)/global_route.odb $(OPENROAD) flow/top/spine_cut.tcl,$(T)/spine_cut.log)
	@test -f $(T)/global_route_congestion.rpt || : > $(T)/global_route_congestion.rpt
	@python3 flow/top/congestion_map.py $(T)/global_route_congestion.rpt \
	  $$(sed -n 's/^die_um *\([0-9.]*\) x \([0-9.]*\)/\1,\2/p' $(T)/floorplan.rpt),$$(sed -n 's/^die_um *\([0-9.]*\) x.*/\1/p' $(S)/floorplan.rpt),$(TOP_WEST),$(TOP_BAND),$(TOP_SPINE),$(TOP_CHANNEL) 2.2 \
	  > $(T)/global_route_congestion.mvg
	@convert mvg:$(T)/global_route_congestion.mvg -colors 32 $(T)/global_route_congestion.png

# Cells of each unit, from a synthesis that keeps the hierarchy
$(T)/units/unit_stat.txt: $(RTL) flow/unit_count.tcl flow/synth_map.tcl flow/platform.tcl
	@mkdir -p $(@D)
	$(call run_log,OUT=$(T)/units PERIOD_PS=$(PERIOD_PS) RTL="$(RTL)" $(YOSYS) -c flow/unit_count.tcl,$(T)/units/unit_count.log)

.PHONY: top-synth top-unit-count top-floorplan top-pdn top-scan top-spine top-global-place top-place top-trunk top-global-route
top-synth: $(T)/synth.v
top-unit-count: $(T)/units/unit_stat.txt
top-floorplan: $(T)/floorplan.odb
top-pdn: $(T)/pdn.odb
top-scan: $(T)/scan.odb
top-spine: $(T)/spine.odb
top-global-place: $(T)/global_place.odb
top-place: $(T)/detail_place.odb
top-trunk: $(T)/trunk.odb
top-global-route: $(T)/global_route.odb

# Scan stitching of the top after placement, and the scan shift simulation of both levels
include flow/scan.mk

# The back end of the top, from the trunk: tree, routing, GDS, views and hand-off
TOP_CTS_IN := $(T)/trunk.odb
TOP_SLICE_VIEW_DIR := $(T)/slice_views
include flow/top_backend.mk

# HAND-OFF OF THE SLICE
# The inputs can be named apart from the flow's, so that a hand-off can be written from a kept layout.
SLICE_HANDOFF_DIR ?= $(S)/handoff
SLICE_HANDOFF_SESSIONS ?= $(S)/handoff_sessions
SLICE_HANDOFF_FINAL ?= $(S)/final
SLICE_HANDOFF_VIEWS ?= $(V)
include flow/handoff/handoff.mk
$(eval $(call handoff,srx_slice,$(SLICE_HANDOFF_DIR),$(SLICE_HANDOFF_SESSIONS),$(SLICE_HANDOFF_FINAL),$(SLICE_HANDOFF_VIEWS),DESIGN=srx_slice))

.PHONY: slice-handoff
slice-handoff: $(SLICE_HANDOFF_DIR)/readme.txt

# HAND-OFF OF BOTH LEVELS
.PHONY: handoff
handoff: slice-handoff top-handoff

# The project's own sign-off checks
include flow/checks.mk

# The ECO on the released top
include eco/eco.mk

# MUTANT PROOFS
# Equivalence of each surviving mutant that no bench can see, outside CI because the accumulator gate's
# proof takes about two minutes. Use -j3 to run three at a time.
.PHONY: mutant-proofs
mutant-proofs:
	@$(MAKE) --no-print-directory -f tests/mutants/mutants.mk BUILD=$(BUILD) mutant-proofs

# SIGN-OFF
# Both levels from synthesis to GDS and views, the top's ECO layout (eco/eco.mk), the sign-off command on the slice
# and on the ECO layout, the scan shift simulations and the project's own checks, by flow/signoff.sh: steps that
# need nothing from each other run side by side (the slice's sign-off beside the top's back end, the ECO layout's
# sign-off beside the scan simulations and the checks' timing sessions). Every step runs whatever the ones before it gave, and the target fails if any failed. The command
# ends with exit 0 on SIGNOFF OPEN, when every failing item is on signoff/pending. SIGNOFF_FLAGS passes flags to
# both sign-off runs. The command takes --record and --release only in separate runs, so a release is 'make
# signoff SIGNOFF_FLAGS=--record' followed by 'signoff run ... --release' for each level.
SIGNOFF_JOBS ?= 10
SLICE_SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-slice signoff-top
signoff-slice: $(S)/final.gds $(SLICE_BACKEND_VIEWS)
	signoff run signoff/srx_slice.toml -j $(SLICE_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_slice.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF' $(BUILD)/signoff_slice.log; exit $$status

signoff-top: $(T)/final.gds $(TOP_SLICE_VIEWS)
	signoff run signoff/srx_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_top.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF' $(BUILD)/signoff_top.log; exit $$status

signoff:
	@MAKE="$(MAKE)" BUILD=$(BUILD) sh flow/signoff.sh

# FIRST SYNTHESIS COUNT
# The stock ORFS synthesis script with a clock-only SDC, optionally at another TAPS in a copy of the package.
TRIAL_LEVEL = $(patsubst %-orfs-count,%,$@)
TRIAL_DIR = $(BUILD)/$(TRIAL_LEVEL)/orfs$(if $(TAPS),-taps$(TAPS))
.PHONY: slice-orfs-count top-orfs-count
slice-orfs-count top-orfs-count:
	@mkdir -p $(TRIAL_DIR)
	@printf 'create_clock -name clk_dsp -period 888 [get_ports clk_dsp]\n' > $(TRIAL_DIR)/clocks.sdc
	@sed -e '$(if $(TAPS),s/localparam int TAPS = [0-9]*;/localparam int TAPS = $(TAPS);/)' rtl/srx_pkg.sv > $(TRIAL_DIR)/srx_pkg.sv
	$(call run_log,$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/orfs/srx_$(TRIAL_LEVEL).mk) \
	  WORK_HOME=$(abspath $(TRIAL_DIR)) TRIAL_SDC=$(abspath $(TRIAL_DIR)/clocks.sdc) \
	  TRIAL_RTL="$(abspath $(TRIAL_DIR)/srx_pkg.sv $(filter-out rtl/srx_pkg.sv,$(RTL)))" NUM_CORES=$(THREADS) \
	  $(abspath $(TRIAL_DIR))/results/asap7/srx_$(TRIAL_LEVEL)/base/1_2_yosys.v,$(TRIAL_DIR)/orfs.log)
	@grep -m1 -B1 -A1 "cells$$" $(TRIAL_DIR)/reports/asap7/srx_$(TRIAL_LEVEL)/base/synth_stat.txt

# LAYOUT PICTURES
# The non-interactive renderer writes JPEG only, so the picture is converted afterwards. The renderer leaves out
# cells that are smaller than a pixel, so the top is drawn at 1,400 pixels and scaled down to 900.
# PICTURE_AREA (x1 y1 x2 y2 in um) draws a part of the layout only.
PICTURE_PIXELS ?= 480
PICTURE_AREA ?=
%.png: %.odb flow/picture.tcl
	$(call run_log,QT_QPA_PLATFORM=offscreen DESIGN=picture OUT=$(@D) THREADS=$(THREADS) IN=$< PIXELS=$(PICTURE_PIXELS) \
	  AREA="$(PICTURE_AREA)" \
	  PICTURE=$(abspath $*.jpg) $(OPENROAD) flow/picture.tcl,$*.picture.log)
	@convert $*.jpg -resize '900x>' -colors 32 $@

FORCE:
