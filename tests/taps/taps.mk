# THE BENCH AT ANOTHER TAPS
# The top's bench, built by Verilator from the design's sources with a copy of srx_pkg whose TAPS is set here
# (4 by default, the largest that the specification accepts), runs the bench's runs that do not read the
# model's cases: the snapshot run reads back every accumulator. The kit's clock gate is the four-state
# stand-in of the reset check. A failed build, a time-out or a run without BENCH PASS fails the target.
#
#   make -f tests/taps/taps.mk taps-bench            TAPS 4
#   make -f tests/taps/taps.mk taps-bench TAPS=3
BUILD ?= build
TAPS ?= 4
TAPS_RUNS ?= snapshots:13
TAPS_DIR := $(BUILD)/taps$(TAPS)
TAPS_RTL := $(shell python3 -c "import json; print(' '.join(f for f in json.load(open('designs/srx_top.json'))['files'] if f != 'rtl/srx_pkg.sv'))")
TAPS_BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/srx_top.json'))['bench']['files']))")
TAPS_SOURCES := tests/fourstate/icg_models.v tb/models/fakeregfile_128x64.sv $(TAPS_DIR)/srx_pkg.sv $(TAPS_RTL) $(TAPS_BENCH)

.PHONY: taps-bench

# The package must hold exactly one TAPS line, and the copy must then set it.
$(TAPS_DIR)/srx_pkg.sv: rtl/srx_pkg.sv tests/taps/taps.mk
	@mkdir -p $(@D)
	sed -e 's/localparam int TAPS = [0-9]*;/localparam int TAPS = $(TAPS);/' $< > $@
	@test "$$(grep -c 'localparam int TAPS = [0-9]*;' $<)" -eq 1 && grep -q 'localparam int TAPS = $(TAPS);' $@ || \
	  { echo "the TAPS line of rtl/srx_pkg.sv was not found"; rm -f $@; exit 1; }

$(TAPS_DIR)/obj/srx_tb: $(TAPS_SOURCES) designs/srx_top.json
	rm -rf $(TAPS_DIR)/obj
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module srx_tb --x-initial unique --x-assign unique \
	  --Mdir $(TAPS_DIR)/obj -o srx_tb $(TAPS_SOURCES) > $(TAPS_DIR)/build.log 2>&1 || { tail -30 $(TAPS_DIR)/build.log; exit 1; }

taps-bench: $(TAPS_DIR)/obj/srx_tb
	@status=0; \
	for run in $(TAPS_RUNS); do \
	  name=$${run%%:*}; seed=$${run##*:}; log=$(TAPS_DIR)/$$name.log; \
	  timeout 600 $(TAPS_DIR)/obj/srx_tb +test=$$name +seed=$$seed +verilator+seed+$$seed > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "TAPS $(TAPS) $$name: pass"; \
	  else echo "TAPS $(TAPS) $$name: FAIL"; grep -m 10 -E 'FAIL|ERROR|Error' $$log; status=1; fi; \
	done; exit $$status
