# EQUIVALENCE PROOFS OF THE SURVIVING MUTANTS
# Each survivor of the sign-off draw that the benches cannot see is rebuilt from the design by
# tests/mutants/make_mutant.py and proved against it, and each miter's control must fail. An undecided
# proof fails the target.
BUILD ?= build
MUTANT_PROOFS := $(BUILD)/mutant_proofs
PROOF_TIMEOUT ?= 1800
PROOF_NAMES := $(shell python3 -c "import tomllib; t = tomllib.load(open('tests/mutants/mutants.toml', 'rb')); \
  print(' '.join(m['name'] for m in t['mutant'] if 'miter' in m))")
PROOF_SOURCES := $(wildcard rtl/*.sv) $(wildcard tests/mutants/*) tests/fourstate/icg_models.v

.PHONY: mutant-proofs
mutant-proofs: $(addprefix $(MUTANT_PROOFS)/,$(addsuffix .result,$(PROOF_NAMES)))
	@cat $^

$(MUTANT_PROOFS)/%.result: $(PROOF_SOURCES)
	@mkdir -p $(@D)
	@python3 tests/mutants/prove.py $* $(MUTANT_PROOFS) --timeout $(PROOF_TIMEOUT) > $@.partial \
	  || { cat $@.partial; exit 1; }
	@mv $@.partial $@

# BENCH ON A MUTANT
# Builds the top's bench with one mutant's file in place of the design's, or on the design alone with
# MUTANT=design, for example: make -f tests/mutants/mutants.mk mutant-bench MUTANT=release_lead
# The sign-off runs its mutants without the design's assertions, so their failures are counted apart from
# the bench's verdict, and the run goes on past them.
MUTANT ?= design
BENCH_JOBS ?= 3
BENCH_RUNS ?= $(shell python3 -c "import json; print(' '.join(p.replace(' ', ',') for p in json.load(open('designs/srx_top.json'))['bench']['plusargs']))")
BENCH_DESIGN := $(shell python3 -c "import json; d = json.load(open('designs/srx_top.json')); print(' '.join(d['files'] + d['bench']['files']))")
MUTANT_BENCH := $(BUILD)/mutant_bench/$(MUTANT)
MUTANT_FILE = $(if $(filter design,$(MUTANT)),,$(shell python3 -c "import tomllib; t = tomllib.load(open('tests/mutants/mutants.toml', 'rb')); \
  print([m['file'] for m in t['mutant'] if m['name'] == '$(MUTANT)'][0])"))
MUTANT_SOURCES = tb/models/fakeregfile_128x64.sv tests/fourstate/icg_models.v \
  $(foreach f,$(BENCH_DESIGN),$(if $(filter $(f),$(MUTANT_FILE)),$(MUTANT_BENCH)/$(notdir $(f)),$(f)))

.PHONY: mutant-bench
mutant-bench: $(MUTANT_BENCH)/obj/bench
	@for run in $(BENCH_RUNS); do \
	  log=$(MUTANT_BENCH)/$$(echo $$run | tr -d +).log; \
	  timeout 60 $(MUTANT_BENCH)/obj/bench +verilator+seed+1 +verilator+error+limit+100000 $$(echo $$run | tr , ' ') \
	    +period_ns=0.888 > $$log 2>&1; \
	  printf '%-62s %-28s design assertions %4d, bench assertions %4d\n' "$$run" \
	    "$$(grep -m1 -o -E '^BENCH (PASS|FAIL)' $$log || echo 'no verdict')" \
	    $$(grep -c 'Assertion failed in srx_tb\.dut\.' $$log) \
	    $$(grep 'Assertion failed in' $$log | grep -vc 'srx_tb\.dut\.'); \
	done

$(MUTANT_BENCH)/obj/bench: $(BENCH_DESIGN) tests/mutants/mutants.toml tests/mutants/make_mutant.py
	@mkdir -p $(MUTANT_BENCH)
	$(if $(MUTANT_FILE),python3 tests/mutants/make_mutant.py $(MUTANT) $(MUTANT_BENCH))
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL \
	  --x-initial unique --x-assign unique --top-module srx_tb -Itb -Irtl -j $(BENCH_JOBS) --Mdir $(MUTANT_BENCH)/obj -o bench \
	  $(MUTANT_SOURCES) > $(MUTANT_BENCH)/build.log 2>&1 || { tail -20 $(MUTANT_BENCH)/build.log; exit 1; }
