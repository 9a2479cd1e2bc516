# FOUR-STATE RESET SIMULATION
# Icarus reads the top's sources in the order of the design file, with a stand-in for the kit's clock gate.
BUILD ?= build
FOURSTATE := $(BUILD)/fourstate
FOURSTATE_DESIGN ?= designs/srx_top.json
FOURSTATE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(FOURSTATE_DESIGN)'))['files']))")
FOURSTATE_SOURCES := tests/fourstate/icg_models.v tb/models/fakeregfile_128x64.sv $(FOURSTATE_RTL) tests/fourstate/srx_fourstate_tb.sv

.PHONY: fourstate

$(FOURSTATE)/sim: $(FOURSTATE_SOURCES) $(FOURSTATE_DESIGN)
	mkdir -p $(FOURSTATE)
	iverilog -g2012 -gsupported-assertions -o $@ -s srx_fourstate_tb $(FOURSTATE_SOURCES) 2> $(FOURSTATE)/compile.log || { cat $(FOURSTATE)/compile.log; rm -f $@; exit 1; }

# A crash, a time-out, a missing closing line or an assertion message fails the target.
fourstate: $(FOURSTATE)/sim
	cd $(FOURSTATE) && timeout 300 vvp -n sim > sim.log 2>&1 || { cat sim.log; exit 1; }
	cat $(FOURSTATE)/sim.log
	! grep -q '^ERROR' $(FOURSTATE)/sim.log
	grep -q '^four-state check: [1-9][0-9]* passed, 0 failed$$' $(FOURSTATE)/sim.log
