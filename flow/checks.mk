ifndef checks_mk_included
checks_mk_included := 1

# SETTINGS
# Included by the main Makefile, or driven alone with 'make -f flow/checks.mk checks', which reads the Makefile for
# the flow's settings. The checks read the final databases and sign-off reports as they stand and rebuild nothing.
ifndef SLICE_ENV
include Makefile
endif
CHECKS := $(BUILD)/checks
REPORTS ?= $(CHECKS)
CHECK_THREADS := 4
JUDGE := python3 flow/checks/judge.py

CHECK_TOP_NETLIST ?= $(T)/final.v
CHECK_TOP_SPEF ?= $(T)/final.spef
CHECK_TOP_ODB ?= $(T)/final.odb
CHECK_TOP_SIGNOFF ?= $(BUILD)/signoff/srx_top
CHECK_SLICE_NETLIST ?= $(S)/final.v
CHECK_SLICE_SPEF ?= $(S)/final.spef
CHECK_SLICE_ODB ?= $(S)/final.odb
CHECK_SLICE_SIGNOFF ?= $(BUILD)/signoff/srx_slice
CLOCK_SLEW_SDC ?= $(sort $(wildcard constraints/*.sdc))

# LIMITS
# The specification's targets (ps, percent, um). Slack counts as met at zero.
SLACK_MIN_PS := 0
INSERTION_MAX_PS := 595
SKEW_MAX_PS := 100
GATE_LATENCY_MAX_PS := 260
GATE_SPREAD_MAX_PS := 25
ENABLE_SLACK_MIN_PS := 0
ADC_SKEW_MAX_PS := 80
SLVT_MAX_PCT := 25
UTILIZATION_MAX_PCT := 58
CHANNEL_MAX_UM := 12
IR_TOTAL_MAX_PCT := 3

# INPUT HASHES
# A result is remade when the content or the names of its inputs change. The final databases belong to the flow,
# which alone may remake them, so they are read here and never named as prerequisites.
define input_hash
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(wildcard $(1)); echo '$(1)'; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# FLAT TIMING SESSIONS
# One sta session for each mode and corner. A failed session leaves no data, so its checks cannot pass.
FLAT := $(CHECKS)/flat
FLAT_DATA ?= $(FLAT)
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_INPUTS = $(CHECK_TOP_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_SLICE_NETLIST) $(CHECK_SLICE_SPEF)
FLAT_STEMS = $(addprefix $(FLAT_DATA)/,$(FLAT_SESSIONS))
SESSION_SCRIPTS := flow/checks/flat_setup.tcl flow/gated_liberty.tcl flow/checks/spef_join.tcl flow/platform.tcl
session_mode = $(word 1,$(subst _, ,$(1)))

$(FLAT)/%.hash: FORCE
	$(call input_hash,$(FLAT_INPUTS) flow/checks/flat_timing.tcl $(SESSION_SCRIPTS) $(wildcard constraints/*.sdc))
$(FLAT)/%.txt: $(FLAT)/%.hash
	@rm -f $@
	@echo "flat timing $* > $(FLAT)/$*.log"
	@MODE=$(call session_mode,$*) CORNER=$(word 2,$(subst _, ,$*)) OUT=$(FLAT)/$* THREADS=$(CHECK_THREADS) \
	  TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(CHECK_TOP_SPEF) SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
	  SLICE_SPEF=$(CHECK_SLICE_SPEF) TOP_SDC=constraints/srx_top.$(call session_mode,$*).sdc \
	  SLICE_SDC="constraints/srx_slice.$(call session_mode,$*).sdc constraints/srx_slice.common.sdc" \
	  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit flow/checks/flat_timing.tcl > $(FLAT)/$*.log 2>&1 \
	  || { rm -f $@; grep -v '^Warning' $(FLAT)/$*.log | tail -5; exit 1; }

.SECONDARY: $(addprefix $(FLAT)/,$(addsuffix .hash,$(FLAT_SESSIONS)))
.PHONY: flat-sessions flat-sessions-tried
flat-sessions: $(addprefix $(FLAT)/,$(addsuffix .txt,$(FLAT_SESSIONS)))

flat-sessions-tried:
	@$(MAKE) --no-print-directory -k -f flow/checks.mk flat-sessions || echo "a flat timing session failed"

# BOUNDARY TIMING SESSIONS
# Each flat session's mode and corner is timed twice more, with the slices' views as the top's flow and sign-off
# time them, and flat with every net that crosses a slice edge joined from both SPEFs.
BOUNDARY := $(CHECKS)/boundary
BOUNDARY_DATA ?= $(BOUNDARY)
BOUNDARY_TOLERANCE_PS := 3
CHECK_SLICE_VIEWS ?= $(S)/views
BOUNDARY_RUNS := $(addprefix views_,$(FLAT_SESSIONS)) $(addprefix flat_,$(FLAT_SESSIONS))
boundary_word = $(word $(2),$(subst _, ,$(1)))
slice_view = $(CHECK_SLICE_VIEWS)/srx_slice_$(subst SS,ss,$(subst FF,ff,$(call boundary_word,$(1),3))).lib

$(BOUNDARY)/views_%.hash: FORCE
	$(call input_hash,$(CHECK_TOP_NETLIST) $(CHECK_TOP_SPEF) $(call slice_view,views_$*) \
	  flow/checks/boundary_timing.tcl $(SESSION_SCRIPTS) $(wildcard constraints/*.sdc))
$(BOUNDARY)/flat_%.hash: FORCE
	$(call input_hash,$(FLAT_INPUTS) flow/checks/boundary_timing.tcl $(SESSION_SCRIPTS) $(wildcard constraints/*.sdc))
$(BOUNDARY)/%.txt: $(BOUNDARY)/%.hash
	@rm -f $@
	@echo "boundary timing $* > $(BOUNDARY)/$*.log"
	@KIND=$(call boundary_word,$*,1) MODE=$(call boundary_word,$*,2) CORNER=$(call boundary_word,$*,3) \
	  OUT=$(BOUNDARY)/$* THREADS=$(CHECK_THREADS) TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(CHECK_TOP_SPEF) \
	  SLICE_NETLIST=$(CHECK_SLICE_NETLIST) SLICE_SPEF=$(CHECK_SLICE_SPEF) SLICE_VIEW=$(call slice_view,$*) \
	  TOP_SDC=constraints/srx_top.$(call boundary_word,$*,2).sdc \
	  SLICE_SDC="constraints/srx_slice.$(call boundary_word,$*,2).sdc constraints/srx_slice.common.sdc" \
	  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit flow/checks/boundary_timing.tcl > $(BOUNDARY)/$*.log 2>&1 \
	  || { rm -f $@; grep -v '^Warning' $(BOUNDARY)/$*.log | tail -5; exit 1; }

.SECONDARY: $(addprefix $(BOUNDARY)/,$(addsuffix .hash,$(BOUNDARY_RUNS)))
.PHONY: boundary-sessions boundary-sessions-tried
boundary-sessions: $(addprefix $(BOUNDARY)/,$(addsuffix .txt,$(BOUNDARY_RUNS)))

boundary-sessions-tried:
	@$(MAKE) --no-print-directory -k -f flow/checks.mk boundary-sessions || echo "a boundary timing session failed"

# FLOORPLAN CHECK ON THE FINAL DATABASES
# The floorplan check's own figures are used. Its other items belong to the flow's checks, so its verdict is not.
$(CHECKS)/floorplan_%.hash: FORCE
	$(call input_hash,$(CHECK_SLICE_ODB) $(CHECK_TOP_ODB) flow/check_floorplan.tcl)
$(CHECKS)/floorplan_%.log: $(CHECKS)/floorplan_%.hash
	@echo "floorplan check $* > $@"
	@LEVEL=$* ODB=$(if $(filter slice,$*),$(CHECK_SLICE_ODB),$(CHECK_TOP_ODB)) \
	  $(OPENROAD) -threads $(CHECK_THREADS) flow/check_floorplan.tcl > $@ 2>&1; \
	  grep -q '^check $*: ' $@ || { mv $@ $@.failed; tail -5 $@.failed; exit 1; }

.SECONDARY: $(CHECKS)/floorplan_slice.hash $(CHECKS)/floorplan_top.hash
.PHONY: floorplan-logs-tried
floorplan-logs-tried:
	@$(MAKE) --no-print-directory -k -f flow/checks.mk $(CHECKS)/floorplan_slice.log $(CHECKS)/floorplan_top.log \
	  || echo "a floorplan check did not finish"

# CHECKS
define judge
	@mkdir -p $(REPORTS)
	@rm -f $(REPORTS)/$(1).rpt
	@$(JUDGE) $(1) $(REPORTS)/$(1).rpt $(2)
endef

CHECK_NAMES := flat-timing clock-insertion regional-gates gate-enables adc-skew slvt-share utilization ir-drop \
  clock-slew boundary-timing clock-spread shift-d-inputs fourstate handoff
.PHONY: checks $(addprefix check-,$(CHECK_NAMES)) checks-selftest

check-flat-timing: flat-sessions-tried
	$(call judge,flat-timing,--min-slack $(SLACK_MIN_PS) --sessions $(FLAT_STEMS))

check-clock-insertion: flat-sessions-tried
	$(call judge,clock-insertion,--insertion $(INSERTION_MAX_PS) --skew $(SKEW_MAX_PS) --sessions $(FLAT_STEMS))

check-regional-gates: flat-sessions-tried
	$(call judge,regional-gates,--latency $(GATE_LATENCY_MAX_PS) --spread $(GATE_SPREAD_MAX_PS) \
	  --sessions $(FLAT_STEMS))

check-gate-enables: flat-sessions-tried
	$(call judge,gate-enables,--min-slack $(ENABLE_SLACK_MIN_PS) --sessions $(FLAT_STEMS))

check-adc-skew: flat-sessions-tried
	$(call judge,adc-skew,--skew $(ADC_SKEW_MAX_PS) --sessions $(FLAT_STEMS))

check-slvt-share: floorplan-logs-tried
	$(call judge,slvt-share,--limit $(SLVT_MAX_PCT) \
	  --slice-log $(CHECKS)/floorplan_slice.log --top-log $(CHECKS)/floorplan_top.log)

check-utilization: floorplan-logs-tried
	$(call judge,utilization,--utilization $(UTILIZATION_MAX_PCT) --channel $(CHANNEL_MAX_UM) \
	  --slice-log $(CHECKS)/floorplan_slice.log --top-log $(CHECKS)/floorplan_top.log)

check-ir-drop:
	$(call judge,ir-drop,--limit $(IR_TOTAL_MAX_PCT) --slice $(CHECK_SLICE_SIGNOFF) --top $(CHECK_TOP_SIGNOFF))

check-clock-slew:
	$(call judge,clock-slew,--sdc $(CLOCK_SLEW_SDC))

# Both levels' shift-mode false paths to D inputs, against their final netlists and the kit's cell functions
SHIFT_D_SDC ?= constraints/srx_slice.shift.sdc
SHIFT_D_TOP_SDC ?= constraints/srx_top.shift.sdc
SHIFT_D_LIBERTY ?= $(filter-out %_FAKE.lib %SRAM_FF_nldm_211120.lib.gz,$(wildcard $(PLATFORM_DIR)/lib/NLDM/*_FF_*.lib*))
check-shift-d-inputs:
	$(call judge,shift-d-inputs,--sdc $(SHIFT_D_SDC) $(SHIFT_D_TOP_SDC) \
	  --netlist $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) --port scan_en \
	  --liberty $(SHIFT_D_LIBERTY))

check-boundary-timing: boundary-sessions-tried
	$(call judge,boundary-timing,--tolerance $(BOUNDARY_TOLERANCE_PS) \
	  --sessions $(addprefix $(BOUNDARY_DATA)/,$(FLAT_SESSIONS)))

# The views stage's clock spread at each corner (flow/slice/clock_spread.tcl). A report fails the check when its
# verdict does, when it is missing or has no verdict, and when it was measured against other derates than the
# top's constraints now give.
CLOCK_SPREAD_DATA ?= $(CHECK_SLICE_VIEWS)
CLOCK_SPREAD_SDC ?= constraints/srx_top.common.sdc
CLOCK_SPREAD_REPORT = $(REPORTS)/clock-spread.rpt
check-clock-spread:
	@mkdir -p $(REPORTS)
	@rm -f $(CLOCK_SPREAD_REPORT)
	@derates=$$(sed -n 's/^set slice_view_derates {\([0-9.]*\) \([0-9.]*\)}$$/early \1 late \2/p' $(CLOCK_SPREAD_SDC)); \
	faults=""; \
	[ -n "$$derates" ] || faults="; cannot run, $(CLOCK_SPREAD_SDC) sets no slice_view_derates"; \
	for corner in ss tt ff; do \
	  report=$(CLOCK_SPREAD_DATA)/clock_spread_$$corner.rpt; \
	  if [ ! -r $$report ]; then faults="$$faults; cannot run, $$report is missing"; continue; fi; \
	  { cat $$report; echo; } >> $(CLOCK_SPREAD_REPORT); \
	  measured=$$(sed -n 's/^top derates *\(early [0-9.]* late [0-9.]*\) .*/\1/p' $$report); \
	  if [ "$$measured" != "$$derates" ]; then \
	    faults="$$faults; $$corner: measured against $$measured, but the constraints give $$derates"; \
	  fi; \
	  verdict=$$(tail -n 1 $$report); \
	  case "$$verdict" in \
	    PASS) ;; \
	    FAIL:*) faults="$$faults; $$corner: $${verdict#FAIL: }" ;; \
	    *) faults="$$faults; cannot run, $$report ends without a verdict" ;; \
	  esac; \
	done; \
	if [ -z "$$faults" ]; then echo PASS >> $(CLOCK_SPREAD_REPORT); \
	else echo "FAIL: $${faults#; }" >> $(CLOCK_SPREAD_REPORT); fi
	@cat $(CLOCK_SPREAD_REPORT)
	@test "$$(tail -n 1 $(CLOCK_SPREAD_REPORT))" = PASS

FOURSTATE_REPORT = $(REPORTS)/fourstate.rpt
FOURSTATE_BUILD ?= $(BUILD)
check-fourstate:
	@mkdir -p $(REPORTS)
	@rm -f $(FOURSTATE_REPORT)
	@{ echo "Four-state reset simulation (make -f tests/fourstate/fourstate.mk fourstate)"; echo; } > $(FOURSTATE_REPORT)
	@if $(MAKE) --no-print-directory -f tests/fourstate/fourstate.mk BUILD=$(FOURSTATE_BUILD) fourstate \
	  > $(REPORTS)/fourstate.log 2>&1; then \
	  { grep '^four-state check' $(REPORTS)/fourstate.log; echo PASS; } >> $(FOURSTATE_REPORT); \
	else \
	  tail -n 5 $(REPORTS)/fourstate.log >> $(FOURSTATE_REPORT); \
	  echo "FAIL: make fourstate failed, see $(REPORTS)/fourstate.log" >> $(FOURSTATE_REPORT); \
	fi
	@cat $(FOURSTATE_REPORT)
	@test "$$(tail -n 1 $(FOURSTATE_REPORT))" = PASS

# Every check runs whatever the others gave, and the target fails if any failed. A check with nothing to judge
# ends on N/A and its reason, which is no failure.
checks:
	@mkdir -p $(REPORTS)
	@failed=0; \
	for name in $(CHECK_NAMES); do \
	  $(MAKE) --no-print-directory -f flow/checks.mk check-$$name > $(REPORTS)/$$name.out 2>&1 && made=1 || made=0; \
	  verdict=$$(tail -n 1 $(REPORTS)/$$name.rpt 2>/dev/null || echo "FAIL: no report, see $(REPORTS)/$$name.out"); \
	  case "$$verdict" in \
	    PASS|N/A:*) [ $$made = 1 ] || verdict="FAIL: make check-$$name failed, see $(REPORTS)/$$name.out" ;; \
	  esac; \
	  case "$$verdict" in PASS|N/A:*) ;; *) failed=1 ;; esac; \
	  printf '%-16s %s\n' $$name "$$verdict"; \
	done; \
	exit $$failed

# RECORDED REPORTS
# The deliverable reports are copied into runs/reports/ under a line that names their generator and the commit of
# the checkout that made them. A failed report is recorded as well, and the target then fails.
RECORD := runs/reports
RECORD_NAMES := regional-gates gate-enables clock-insertion adc-skew
.PHONY: reports-record
reports-record:
	@mkdir -p $(RECORD) $(REPORTS)
	@commit=$$(git rev-parse --short HEAD) || exit 1; \
	if [ -n "$$(git status --porcelain -- . ':(exclude)$(RECORD)')" ]; then commit="$$commit+changes"; fi; \
	failed=0; \
	for name in $(RECORD_NAMES); do \
	  $(MAKE) --no-print-directory -f flow/checks.mk check-$$name > $(REPORTS)/$$name.out 2>&1 || failed=1; \
	  if ! tail -n 1 $(REPORTS)/$$name.rpt 2>/dev/null | grep -q -E '^(PASS|FAIL)'; then \
	    echo "$$name: no report, see $(REPORTS)/$$name.out"; failed=1; continue; \
	  fi; \
	  { echo "Generated by make reports-record (make check-$$name, flow/checks/judge.py on the sessions of" \
	      "flow/checks/flat_timing.tcl) at commit $$commit"; cat $(REPORTS)/$$name.rpt; } > $(RECORD)/$$name.rpt; \
	  echo "$(RECORD)/$$name.rpt: $$(tail -n 1 $(REPORTS)/$$name.rpt)"; \
	done; \
	exit $$failed

# SELF-TEST
# Each check runs on a bad input (a limit tightened past any layout, or a damaged copy of its data) and must fail
# for that reason. The four-state run is left out, because it belongs to the bench. One flat session is also run on
# a copy of the top's SPEF that lacks the net of u_slice3/dec_out[0], and must stop on that pin. The top's ports
# are timed once more with the late Liberty standing in for the early one, and hold at the outputs must fail.
SELFTEST := $(CHECKS)/selftest
checks-selftest: flat-sessions-tried floorplan-logs-tried boundary-sessions-tried handoff-port-sessions-tried
	@rm -rf $(SELFTEST)
	@mkdir -p $(SELFTEST)/ir_slice
	@for case in handoff_ports_optimistic handoff_ports_session; do \
	  mkdir -p $(SELFTEST)/$$case; \
	  cp $(addprefix $(HANDOFF_PORTS)/,$(addsuffix .txt,$(HANDOFF_PORT_RUNS))) $(SELFTEST)/$$case/ 2>/dev/null; \
	done; true
	@awk '$$1 == "port" && $$3 == "samples" && $$6 != "INF" && !done {$$6 += 100000; done = 1} {print}' \
	  $(HANDOFF_PORTS)/liberty_FF.txt > $(SELFTEST)/handoff_ports_optimistic/liberty_FF.txt
	@rm -f $(SELFTEST)/handoff_ports_session/flat_SS.txt
	@mkdir -p $(SELFTEST)/handoff_ports_late
	@cp $(HANDOFF_PORTS)/flat_SS.txt $(HANDOFF_PORTS)/flat_FF.txt $(SELFTEST)/handoff_ports_late/ 2>/dev/null; true
	@$(foreach run,liberty_SS liberty_FF,KIND=liberty CORNER=$(call port_corner,$(run)) \
	  OUT=$(SELFTEST)/handoff_ports_late/$(run) THREADS=$(CHECK_THREADS) HANDOFF=$(TOP_HANDOFF_DIR) \
	  LIBERTY=$(call port_liberty,$(run)) EARLY_LIBERTY=$(call port_liberty,$(run)) \
	  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit flow/handoff/ports.tcl \
	  > $(SELFTEST)/handoff_ports_late/$(run).log 2>&1;) true
	@for case in boundary_class boundary_session boundary_optimistic boundary_reference; do \
	  mkdir -p $(SELFTEST)/$$case; \
	  cp $(addprefix $(BOUNDARY)/,$(addsuffix .txt,$(BOUNDARY_RUNS))) $(SELFTEST)/$$case/ 2>/dev/null; \
	done; true
	@sed -i 's/^\(pin [^ ]* [a-z]*\) to_gather /\1 to_other /' $(SELFTEST)/boundary_class/views_func_FF.txt
	@rm -f $(SELFTEST)/boundary_session/flat_shift_SS.txt
	@sed -i 's|^reference scan_clk .*|reference scan_clk u_slice0/u_fir.product[1][284]$$_DFF_P_/CLK|' \
	  $(SELFTEST)/boundary_reference/flat_shift_FF.txt
	@awk '$$1 == "pin" && $$4 == "to_spine_e6" && !done {$$7 += 100000; done = 1} {print}' \
	  $(BOUNDARY)/views_func_SS.txt > $(SELFTEST)/boundary_optimistic/views_func_SS.txt
	@for case in damaged truncated slow_adc no_session unparsed no_section no_enable untimed_enable shift_open; do \
	  mkdir -p $(SELFTEST)/$$case; \
	  for session in $(FLAT_SESSIONS); do \
	    cp $(FLAT)/$$session.txt $(FLAT)/$${session}_boundary_*.json $(SELFTEST)/$$case/ 2>/dev/null; \
	  done; \
	done; true
	@sed -i '0,/^gate /{/^gate /d}' $(SELFTEST)/damaged/func_FF.txt
	@sed -i '$$d' $(SELFTEST)/truncated/shift_SS.txt
	@awk '$$1 == "latency" && $$2 == "clk_adc5" && !done {$$4 += 1000; done = 1} {print}' $(FLAT)/func_SS.txt \
	  > $(SELFTEST)/slow_adc/func_SS.txt
	@rm -f $(SELFTEST)/no_session/func_FF.txt
	@awk '$$1 == "latency" && $$2 == "clk_dsp" && !done {$$4 = "late"; done = 1} {print}' $(FLAT)/func_SS.txt \
	  > $(SELFTEST)/unparsed/func_SS.txt
	@awk '!($$1 == "gate" || $$1 == "enable" || ($$1 == "latency" && $$2 == "clk_dsp" && $$3 ~ /^u_slice4\//) || \
	  ($$1 == "latency" && $$2 == "clk_adc6"))' $(FLAT)/func_SS.txt > $(SELFTEST)/no_section/func_SS.txt
	@for session in $(FLAT_SESSIONS); do \
	  awk '($$1 == "enable" || $$1 == "test_enable") && $$2 ~ /^u_slice2\// && !seen[$$1]++ {next} {print}' \
	    $(FLAT)/$$session.txt > $(SELFTEST)/no_enable/$$session.txt; \
	done
	@awk '$$1 == "enable" && !done {$$3 = "INF"; $$4 = "INF"; done = 1} {print}' $(FLAT)/func_FF.txt \
	  > $(SELFTEST)/untimed_enable/func_FF.txt
	@awk '$$1 == "test_enable" && !done {$$3 = 0; done = 1} {print}' $(FLAT)/shift_FF.txt \
	  > $(SELFTEST)/shift_open/shift_FF.txt
	@sed '/"name": "drop\/VDD"/,/"text"/ s/"text": "[0-9.]*/"text": "unreadable/' $(CHECK_SLICE_SIGNOFF)/report.json \
	  > $(SELFTEST)/ir_slice/report.json
	@{ cat constraints/srx_top.func.sdc; echo 'set_max_transition -clock_path 60 [all_clocks]'; } > $(SELFTEST)/slew.sdc
	@sed 's/^set slice_view_derates {.*}$$/set slice_view_derates {0.950 1.050}/' $(CLOCK_SPREAD_SDC) > $(SELFTEST)/spread.sdc
	@mkdir -p $(SELFTEST)/clock_spread
	@cp $(CLOCK_SPREAD_DATA)/clock_spread_tt.rpt $(CLOCK_SPREAD_DATA)/clock_spread_ff.rpt $(SELFTEST)/clock_spread/
	@DESIGN=srx_slice OUT=$(SELFTEST)/clock_spread VIEWS=$(CLOCK_SPREAD_DATA) THREADS=$(CHECK_THREADS) TOP_LAYER=M6 \
	  SDC=constraints/srx_slice.func.sdc IN=$(CHECK_SLICE_ODB) SPEF=$(CHECK_SLICE_SPEF) CORNER=SS \
	  TOP_SDC=$(SELFTEST)/spread.sdc $(OPENROAD) flow/slice/clock_spread.tcl > $(SELFTEST)/clock_spread.log 2>&1 || true
	@perl -0pe 's/(u_arm_sync\.stage\[0\]\[0\]\$$_DFF_P_ +\([^;]*?\.SE\()[^)]*\)/$${1}scan_tied_low)/' \
	  $(CHECK_SLICE_NETLIST) > $(SELFTEST)/se_tied.v
	@perl -0pe 's/(u_control\.command_code\[0\]\$$_DFF_P_ +\([^;]*?\.SE\()[^)]*\)/$${1}scan_tied_low)/' \
	  $(CHECK_TOP_NETLIST) > $(SELFTEST)/top_se_tied.v
	@id=$$(sed -n 's/^\*\([0-9]*\) u_slice3$$/\1/p' $(CHECK_TOP_SPEF)); \
	  awk -v RS= -v ORS='\n\n' -v pin="*I *$$id:dec_out[0] " 'index($$0, "\n" pin) == 0' $(CHECK_TOP_SPEF) \
	  > $(SELFTEST)/unjoined.spef
	@failed=0; \
	expect() { \
	  label=$$1; name=$$2; pattern=$$3; shift 3; \
	  if $(MAKE) --no-print-directory -f flow/checks.mk check-$$name REPORTS=$(SELFTEST)/$$label "$$@" \
	    > $(SELFTEST)/$$label.out 2>&1; then \
	    echo "$$label: $$name passed on a bad input"; failed=1; return; \
	  fi; \
	  verdict=$$(tail -n 1 $(SELFTEST)/$$label/$$name.rpt 2>/dev/null); \
	  if echo "$$verdict" | grep -q -- "$$pattern"; then echo "$$label: $$name failed as it should: $$verdict"; \
	  else echo "$$label: $$name failed for another reason: $$verdict"; failed=1; fi; \
	}; \
	expect slack_limit flat-timing 'at least 1000000' SLACK_MIN_PS=1000000; \
	expect truncated_session flat-timing 'cannot run, .*shift_SS.txt does not end' FLAT_DATA=$(SELFTEST)/truncated; \
	expect insertion_limit clock-insertion 'insertion .*(at most 1)' INSERTION_MAX_PS=1; \
	expect skew_limit clock-insertion 'skew [0-9.]* ps at SS (at most -1)' SKEW_MAX_PS=-1; \
	expect clock-insertion_section clock-insertion 'cannot run, no clk_dsp flop in u_slice4 at SS' \
	  FLAT_DATA=$(SELFTEST)/no_section; \
	expect latency_limit regional-gates 'u_gate_slice0.u_icg at [0-9.]* ps at SS (at most 1)' GATE_LATENCY_MAX_PS=1; \
	expect spread_limit regional-gates 'spread [0-9.]* ps at SS (at most -1)' GATE_SPREAD_MAX_PS=-1; \
	expect missing_gate regional-gates 'cannot run, .*func_FF.txt has 9 regional gates' \
	  FLAT_DATA=$(SELFTEST)/damaged; \
	expect regional-gates_section regional-gates 'cannot run, .*func_SS.txt has 0 regional gates' \
	  FLAT_DATA=$(SELFTEST)/no_section; \
	expect enable_limit gate-enables 'at least 1000000' ENABLE_SLACK_MIN_PS=1000000; \
	expect untimed_enable gate-enables '/ENA setup at FF is untimed' FLAT_DATA=$(SELFTEST)/untimed_enable; \
	expect missing_enable gate-enables 'cannot run, .*func_SS.txt lists 15 clock gates in u_slice2, not the 16' \
	  FLAT_DATA=$(SELFTEST)/no_enable; \
	expect shift_open gate-enables 'cannot run, .*/SE is at 0 in shift FF' FLAT_DATA=$(SELFTEST)/shift_open; \
	expect enables_shift_session gate-enables 'cannot run, .*shift_SS.txt does not end' \
	  FLAT_DATA=$(SELFTEST)/truncated; \
	expect gate-enables_section gate-enables 'cannot run, .*func_SS.txt lists 0 clock gates in top' \
	  FLAT_DATA=$(SELFTEST)/no_section; \
	expect slow_adc adc-skew 'clk_adc5 skew .* at SS' FLAT_DATA=$(SELFTEST)/slow_adc; \
	for name in clock-insertion regional-gates gate-enables adc-skew; do \
	  expect $${name}_session $$name 'cannot run, .*func_FF.txt is missing' FLAT_DATA=$(SELFTEST)/no_session; \
	  expect $${name}_unparsed $$name 'cannot run, .*func_SS.txt:[0-9]*: unparsed line' FLAT_DATA=$(SELFTEST)/unparsed; \
	done; \
	expect adc-skew_section adc-skew 'cannot run, .*func_SS.txt lists no flop on clk_adc6' \
	  FLAT_DATA=$(SELFTEST)/no_section; \
	expect slvt_limit slvt-share 'SLVT (at most 1' SLVT_MAX_PCT=1; \
	expect utilization_limit utilization 'utilization .*(at most 1%)' UTILIZATION_MAX_PCT=1; \
	expect channel_limit utilization 'channels .*(at most 1 um)' CHANNEL_MAX_UM=1; \
	expect ir_limit ir-drop 'VDD .*(at most 0%)' IR_TOTAL_MAX_PCT=0 CHECK_TOP_SIGNOFF=$(CHECK_SLICE_SIGNOFF); \
	expect ir_unreadable ir-drop 'cannot run, .*unparsed drop/VDD' CHECK_SLICE_SIGNOFF=$(SELFTEST)/ir_slice; \
	expect slew_limit clock-slew 'cannot run, .*slew.sdc:[0-9]* sets a clock-path slew limit' \
	  CLOCK_SLEW_SDC=$(SELFTEST)/slew.sdc; \
	expect se_not_scan_en shift-d-inputs 'SE from net .scan_tied_low' CHECK_SLICE_NETLIST=$(SELFTEST)/se_tied.v; \
	expect top_se_not_scan_en shift-d-inputs 'command_code.0.*SE from net .scan_tied_low' \
	  CHECK_TOP_NETLIST=$(SELFTEST)/top_se_tied.v; \
	expect slew_missing clock-slew 'cannot run, .*absent.sdc is missing' CLOCK_SLEW_SDC=$(SELFTEST)/absent.sdc; \
	expect boundary_class boundary-timing 'cannot run, .*views_func_FF.txt has no pin of class to_gather' \
	  BOUNDARY_DATA=$(SELFTEST)/boundary_class; \
	expect boundary_session boundary-timing 'cannot run, .*flat_shift_SS.txt is missing' \
	  BOUNDARY_DATA=$(SELFTEST)/boundary_session; \
	expect handoff_ports_optimistic handoff-ports 'samples hold at FF: Liberty [0-9.]* ps above flat' \
	  HANDOFF_PORTS_DATA=$(SELFTEST)/handoff_ports_optimistic HANDOFF_PORT_TOLERANCE_PS=1000; \
	expect handoff_ports_session handoff-ports 'cannot run, .*flat_SS.txt is missing' \
	  HANDOFF_PORTS_DATA=$(SELFTEST)/handoff_ports_session; \
	expect handoff_ports_late handoff-ports 'fec hold at SS: Liberty [0-9.]* ps above flat' \
	  HANDOFF_PORTS_DATA=$(SELFTEST)/handoff_ports_late; \
	expect boundary_reference boundary-timing 'flat shift FF: port budget reference u_slice0/.* lies in a slice' \
	  BOUNDARY_DATA=$(SELFTEST)/boundary_reference; \
	expect boundary_optimistic boundary-timing 'to_spine_e6 hold at func SS: views [0-9.]* ps above flat' \
	  BOUNDARY_DATA=$(SELFTEST)/boundary_optimistic BOUNDARY_TOLERANCE_PS=1000; \
	expect spread_narrow clock-spread "ss: spread early [0-9.]* at .* is below the top's 0.950" \
	  CLOCK_SPREAD_DATA=$(SELFTEST)/clock_spread CLOCK_SPREAD_SDC=$(SELFTEST)/spread.sdc; \
	expect spread_stale clock-spread 'ss: measured against early [0-9.]* late [0-9.]*, but the constraints give early 0.950 late 1.050' \
	  CLOCK_SPREAD_SDC=$(SELFTEST)/spread.sdc; \
	unjoined=$(SELFTEST)/unjoined/flat/func_FF; \
	if $(MAKE) --no-print-directory -f flow/checks.mk CHECKS=$(SELFTEST)/unjoined \
	  CHECK_TOP_SPEF=$(SELFTEST)/unjoined.spef $$unjoined.txt > $(SELFTEST)/unjoined.out 2>&1; then \
	  echo "unjoined_pin: flat session func_FF finished on a bad input"; failed=1; \
	elif reason=$$(grep -m 1 'not joined.*first u_slice3/dec_out\[0\]$$' $$unjoined.log); then \
	  echo "unjoined_pin: flat session func_FF stopped as it should: $$reason"; \
	else \
	  echo "unjoined_pin: flat session func_FF stopped for another reason: $$(tail -n 1 $$unjoined.log)"; failed=1; \
	fi; \
	if $(MAKE) --no-print-directory -f flow/checks.mk check-handoff-broken CHECKS=$(SELFTEST) \
	  > $(SELFTEST)/handoff_clock.out 2>&1; then \
	  echo "handoff_clock: handoff failed as it should: $$(tail -n 1 $(SELFTEST)/handoff/broken.log)"; \
	else \
	  echo "handoff_clock: handoff did not fail for a missing clock, see $(SELFTEST)/handoff_clock.out"; failed=1; \
	fi; \
	exit $$failed

# HAND-OFF CHECK
# Each mode and corner of both hand-offs in a fresh sta session that reads only the hand-off folders and the kit's
# Liberty, once with the edit that the readme gives and once as it stands. Its clocks, check_setup findings and
# worst slacks must match the table in the readme. The top reads the slice through the slice's hand-off.
HANDOFF_CHECK := $(CHECKS)/handoff
HANDOFF_CHECK_RUNS := $(foreach level,slice top,$(foreach mode,func shift,$(foreach corner,SS TT FF,\
  $(addprefix $(level)_$(mode)_$(corner)_,edited kit))))
define handoff_check_run
	DESIGN=srx_$$1 MODE=$$2 CORNER=$$3 LIBERTY=$$4 HANDOFF=$(1) SLICE_HANDOFF=$(SLICE_HANDOFF_DIR) \
	  OUT=$(basename $(2)) THREADS=$(CHECK_THREADS) sta -no_init -no_splash -exit flow/handoff/check.tcl > $(2) 2>&1
endef

.PHONY: check-handoff check-handoff-broken check-handoff-ports handoff-port-sessions handoff-port-sessions-tried
check-handoff:
	@mkdir -p $(HANDOFF_CHECK) $(REPORTS)
	@rm -f $(REPORTS)/handoff.rpt $(REPORTS)/handoff-ports.rpt
	@$(MAKE) --no-print-directory -f flow/checks.mk check-handoff-ports > $(REPORTS)/handoff-ports.out 2>&1; true
	@failed=0; \
	for run in $(HANDOFF_CHECK_RUNS); do \
	  set -- $$(echo $$run | tr _ ' '); \
	  if [ $$1 = slice ]; then folder=$(SLICE_HANDOFF_DIR); else folder=$(TOP_HANDOFF_DIR); fi; \
	  $(call handoff_check_run,$$folder,$(HANDOFF_CHECK)/$$run.log); \
	  grep -E '^(srx_|readme:)' $(HANDOFF_CHECK)/$$run.log >> $(REPORTS)/handoff.rpt; \
	  verdict=$$(tail -n 1 $(HANDOFF_CHECK)/$$run.log); \
	  echo "$$run: $$verdict" >> $(REPORTS)/handoff.rpt; \
	  [ "$$verdict" = PASS ] || failed=1; \
	done; \
	{ echo; sed '$$d' $(REPORTS)/handoff-ports.rpt 2>/dev/null; } >> $(REPORTS)/handoff.rpt; \
	verdict=$$(tail -n 1 $(REPORTS)/handoff-ports.rpt 2>/dev/null || echo "FAIL: no report, see $(REPORTS)/handoff-ports.out"); \
	echo "top ports: $$verdict" >> $(REPORTS)/handoff.rpt; \
	[ "$$verdict" = PASS ] || failed=1; \
	if [ $$failed = 0 ]; then echo PASS >> $(REPORTS)/handoff.rpt; \
	else echo "FAIL: a hand-off session differs from its readme or did not finish, or the top's Liberty is optimistic at its ports" >> $(REPORTS)/handoff.rpt; fi
	@cat $(REPORTS)/handoff.rpt
	@test "$$(tail -n 1 $(REPORTS)/handoff.rpt)" = PASS

# The check on a copy of the slice's hand-off whose func SDC at SS has lost the clock clk_adc. It succeeds only when
# the check fails for that reason.
BROKEN_HANDOFF := $(HANDOFF_CHECK)/broken
check-handoff-broken:
	@rm -rf $(BROKEN_HANDOFF)
	@mkdir -p $(BROKEN_HANDOFF)
	@for file in $(SLICE_HANDOFF_DIR)/*; do ln -s $$(realpath $$file) $(BROKEN_HANDOFF)/; done
	@rm $(BROKEN_HANDOFF)/srx_slice.func.ss.sdc
	@sed '/^create_clock -name clk_adc /d' $(SLICE_HANDOFF_DIR)/srx_slice.func.ss.sdc > $(BROKEN_HANDOFF)/srx_slice.func.ss.sdc
	@diff $(SLICE_HANDOFF_DIR)/srx_slice.func.ss.sdc $(BROKEN_HANDOFF)/srx_slice.func.ss.sdc; \
	  test $$(diff $(SLICE_HANDOFF_DIR)/srx_slice.func.ss.sdc $(BROKEN_HANDOFF)/srx_slice.func.ss.sdc | grep -c '^<') -eq 1
	@set -- slice func SS edited; $(call handoff_check_run,$(BROKEN_HANDOFF),$(BROKEN_HANDOFF).log) || true
	@grep -E '^(srx_|readme:|FAIL|PASS)' $(BROKEN_HANDOFF).log
	@tail -n 1 $(BROKEN_HANDOFF).log | grep -q '^FAIL: .*clocks differ from the readme'

# TOP PORTS WITH THE HAND-OFF LIBERTY
# The top's ports are timed with its hand-off Liberty in a cell of their own, and flat with both levels' netlists and
# SPEF, under the hand-off's func constraints of the corner. A failed session leaves no data, so the check cannot
# pass. The tolerance is the boundary check's.
HANDOFF_PORTS := $(HANDOFF_CHECK)/ports
HANDOFF_PORTS_DATA ?= $(HANDOFF_PORTS)
HANDOFF_PORT_CORNERS := SS FF
HANDOFF_PORT_TOLERANCE_PS := $(BOUNDARY_TOLERANCE_PS)
HANDOFF_PORT_RUNS := $(foreach corner,$(HANDOFF_PORT_CORNERS),liberty_$(corner) flat_$(corner))
port_corner = $(word 2,$(subst _, ,$(1)))
port_suffix = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(call port_corner,$(1)))))
port_sdc = $(TOP_HANDOFF_DIR)/srx_top.func.$(call port_suffix,$(1)).sdc
port_liberty = $(TOP_HANDOFF_DIR)/srx_top_$(call port_suffix,$(1)).lib
port_early_liberty = $(TOP_HANDOFF_DIR)/srx_top_$(call port_suffix,$(1))_early.lib
PORT_SLICE_SDC := constraints/srx_slice.func.sdc constraints/srx_slice.common.sdc

$(HANDOFF_PORTS)/liberty_%.hash: FORCE
	$(call input_hash,$(call port_liberty,liberty_$*) $(call port_early_liberty,liberty_$*) $(call port_sdc,liberty_$*) \
	  $(TOP_HANDOFF_DIR)/srx_top.v flow/handoff/ports.tcl $(SESSION_SCRIPTS))
$(HANDOFF_PORTS)/flat_%.hash: FORCE
	$(call input_hash,$(FLAT_INPUTS) $(call port_sdc,flat_$*) flow/handoff/ports.tcl $(SESSION_SCRIPTS) $(PORT_SLICE_SDC))
$(HANDOFF_PORTS)/%.txt: $(HANDOFF_PORTS)/%.hash
	@rm -f $@
	@echo "hand-off ports $* > $(HANDOFF_PORTS)/$*.log"
	@KIND=$(word 1,$(subst _, ,$*)) CORNER=$(call port_corner,$*) OUT=$(HANDOFF_PORTS)/$* THREADS=$(CHECK_THREADS) \
	  HANDOFF=$(TOP_HANDOFF_DIR) LIBERTY=$(call port_liberty,$*) EARLY_LIBERTY=$(call port_early_liberty,$*) \
	  TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(CHECK_TOP_SPEF) SLICE_NETLIST=$(CHECK_SLICE_NETLIST) SLICE_SPEF=$(CHECK_SLICE_SPEF) \
	  SLICE_SDC="$(PORT_SLICE_SDC)" \
	  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit flow/handoff/ports.tcl > $(HANDOFF_PORTS)/$*.log 2>&1 \
	  || { rm -f $@; grep -v '^Warning' $(HANDOFF_PORTS)/$*.log | tail -5; exit 1; }

.SECONDARY: $(addprefix $(HANDOFF_PORTS)/,$(addsuffix .hash,$(HANDOFF_PORT_RUNS)))
handoff-port-sessions: $(addprefix $(HANDOFF_PORTS)/,$(addsuffix .txt,$(HANDOFF_PORT_RUNS)))

handoff-port-sessions-tried:
	@$(MAKE) --no-print-directory -k -f flow/checks.mk handoff-port-sessions || echo "a hand-off port session failed"

check-handoff-ports: handoff-port-sessions-tried
	@mkdir -p $(REPORTS)
	@rm -f $(REPORTS)/handoff-ports.rpt
	@{ echo "Top ports timed with the hand-off Liberty against flat timing"; echo; \
	  python3 flow/handoff/compare.py ports $(HANDOFF_PORT_TOLERANCE_PS) $(HANDOFF_PORTS_DATA) $(HANDOFF_PORT_CORNERS); } \
	  > $(REPORTS)/handoff-ports.rpt; true
	@cat $(REPORTS)/handoff-ports.rpt
	@test "$$(tail -n 1 $(REPORTS)/handoff-ports.rpt)" = PASS

endif
