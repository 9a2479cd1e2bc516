ifndef scan_mk_included
scan_mk_included := 1

# SETTINGS
# Included by the main Makefile after the slice's back end, or driven alone with
# 'make -f flow/scan.mk top-scan-sim', which reads the Makefile for the flow's settings.
ifndef TOP_ENV
include Makefile
endif
ifndef SCAN_SIM
include flow/backend.mk
endif

# TOP SCAN STITCHING
TOP_STITCH_IN ?= $(T)/detail_place.odb
TOP_STITCH_OUT ?= $(T)
$(TOP_STITCH_OUT)/scan_stitch.hash: $(TOP_STITCH_IN) flow/top/scan_stitch.tcl $(FLOW_COMMON) $(TOP_SDC_FILES) FORCE
	$(hash)
$(TOP_STITCH_OUT)/scan_stitch.odb: $(TOP_STITCH_OUT)/scan_stitch.hash
	$(call run_log,$(TOP_ENV) OUT=$(TOP_STITCH_OUT) IN=$(TOP_STITCH_IN) $(OPENROAD) flow/top/scan_stitch.tcl,$(TOP_STITCH_OUT)/scan_stitch.log)

$(TOP_STITCH_OUT)/scan_chains_top.rpt: $(TOP_STITCH_OUT)/scan_stitch.odb ;

# SCAN SHIFT SIMULATION OF THE TOP
# The top's netlist runs with the slice's netlist under every slice instance, on the cell models of the
# slice's bench. Chain lengths come from the two stitching reports.
TOP_SCAN_NETLIST ?= $(T)/final.v
TOP_SCAN_CHAINS ?= $(T)/scan_chains_top.rpt
SLICE_SCAN_NETLIST ?= $(S)/final.v
SLICE_SCAN_CHAINS ?= $(S)/scan_chains.rpt
TOP_SCAN_SIM ?= $(T)/scan_sim
TOP_SCAN_TIMEOUT ?= 3600
TOP_SCAN_INPUTS := $(SCAN_SIM)/cells.v tb/models/fakeregfile_128x64.sv $(SLICE_SCAN_NETLIST) \
  $(TOP_SCAN_CHAINS) $(SLICE_SCAN_CHAINS) tests/scan/srx_top_scan_tb.sv

# Arguments: top netlist, name of the run
define top_scan_run
	@mkdir -p $(TOP_SCAN_SIM)
	@arguments="$$(awk '/^chain/{printf " +slice_length%s=%s", $$2, $$5}' $(SLICE_SCAN_CHAINS))"; \
	  arguments="$$arguments$$(awk '/^chain/{printf " +length%s=%s", $$2, $$5}' $(TOP_SCAN_CHAINS))"; \
	  arguments="$$arguments +slice_flops=$$(grep -c '^ *SDFH' $(SLICE_SCAN_NETLIST)) +top_flops=$$(grep -c '^ *SDFH' $(1))"; \
	  echo "$(2): $(1) and $(SLICE_SCAN_NETLIST),$$arguments"; \
	  iverilog -g2012 -o $(TOP_SCAN_SIM)/$(2).vvp -s srx_top_scan_tb $(SCAN_SIM)/cells.v tb/models/fakeregfile_128x64.sv \
	    $(SLICE_SCAN_NETLIST) $(1) tests/scan/srx_top_scan_tb.sv > $(TOP_SCAN_SIM)/$(2)_compile.log 2>&1 \
	    || { tail -20 $(TOP_SCAN_SIM)/$(2)_compile.log; exit 1; }; \
	  timeout $(TOP_SCAN_TIMEOUT) vvp -n $(TOP_SCAN_SIM)/$(2).vvp $$arguments > $(TOP_SCAN_SIM)/$(2).log 2>&1; \
	  echo "vvp exit $$?" >> $(TOP_SCAN_SIM)/$(2).log; \
	  cat $(TOP_SCAN_SIM)/$(2).log
endef

.PHONY: top-scan-stitch top-scan-sim top-scan-sim-broken
top-scan-stitch: $(TOP_STITCH_OUT)/scan_stitch.odb

top-scan-sim: $(TOP_SCAN_NETLIST) $(TOP_SCAN_INPUTS)
	$(call top_scan_run,$(TOP_SCAN_NETLIST),scan)
	@grep -q '^vvp exit 0$$' $(TOP_SCAN_SIM)/scan.log
	@grep -q '^scan: 18 passed, 0 failed$$' $(TOP_SCAN_SIM)/scan.log

# The same bench on a copy in which the first SI pin of the top's netlist takes the net of the second, so one
# or two chains lose or repeat flops. It succeeds only when the bench runs through and reports a failure.
BREAK_CHAIN := function token(line) { rest = substr(line, index(line, ".SI(")); return substr(rest, 1, index(rest, ")")) } \
  FNR == NR { if (/\.SI\(/ && ++count == 2) donor = token($$0); next } \
  /\.SI\(/ && !done { old = token($$0); at = index($$0, old); $$0 = substr($$0, 1, at - 1) donor substr($$0, at + length(old)); done = 1 } \
  { print }
top-scan-sim-broken: $(TOP_SCAN_NETLIST) $(TOP_SCAN_INPUTS)
	@mkdir -p $(TOP_SCAN_SIM)
	@awk '$(BREAK_CHAIN)' $(TOP_SCAN_NETLIST) $(TOP_SCAN_NETLIST) > $(TOP_SCAN_SIM)/broken.v
	@diff $(TOP_SCAN_NETLIST) $(TOP_SCAN_SIM)/broken.v > $(TOP_SCAN_SIM)/broken.diff; \
	  cat $(TOP_SCAN_SIM)/broken.diff; test $$(grep -c '^>' $(TOP_SCAN_SIM)/broken.diff) -eq 1
	$(call top_scan_run,$(TOP_SCAN_SIM)/broken.v,broken)
	@grep -q '^vvp exit 0$$' $(TOP_SCAN_SIM)/broken.log
	@grep -q '^scan: [0-9]* passed, [1-9][0-9]* failed$$' $(TOP_SCAN_SIM)/broken.log

endif
