ifndef handoff_mk_included
handoff_mk_included := 1

include flow/stages.mk

# SETTINGS
OPENROAD ?= openroad -exit -no_init
HANDOFF_THREADS := 4
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
handoff_mode = $(word 1,$(subst ., ,$(1)))
handoff_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(word 2,$(subst ., ,$(1))))))

# RULES OF ONE LEVEL
# Arguments: design, hand-off folder, session folder, stem of the final layout's files (odb, gds, v, spef), folder
# of the views, environment of the sessions, their further inputs, and the names of further files in the folder of
# the views. Each mode is resolved at each corner in one OpenROAD session and read back in a second one, and the
# readme is written only when the two agree. Both read the kit's Liberty with the clock gates' test-enable
# condition taken out of the sequential files. A third session reads the resolved SDC with the kit's files as they
# stand, which is what a chip team gets without the edit.
define handoff
$(1)_HANDOFF_RUNS := $$(foreach mode,$$(HANDOFF_MODES),$$(addprefix $(1).$$(mode).,$$(HANDOFF_CORNERS)))
$(1)_HANDOFF_VIEWS := $(2)/$(1).lef $$(foreach corner,$$(HANDOFF_CORNERS),$(2)/$(1)_$$(corner).lib) $$(addprefix $(2)/,$(8))
$(1)_HANDOFF_FILES := $(2)/$(1).gds $(2)/$(1).v $(2)/$(1).spef $$($(1)_HANDOFF_VIEWS) \
  $$(addprefix $(2)/,$$(addsuffix .sdc,$$($(1)_HANDOFF_RUNS)))
$(1)_HANDOFF_COMPARISONS := $$(addprefix $(3)/,$$(addsuffix .compare,$$($(1)_HANDOFF_RUNS)))
$(1)_HANDOFF_KIT := $$(addprefix $(3)/,$$(addsuffix .kit,$$($(1)_HANDOFF_RUNS)))
$(1)_HANDOFF_SESSION = $(6) OUT=$(3) THREADS=$$(HANDOFF_THREADS) MODE=$$(call handoff_mode,$$*) \
  CORNER=$$(call handoff_corner,$$*) IN=$(4).odb SPEF=$(4).spef

$(2)/$(1).gds $(2)/$(1).v $(2)/$(1).spef: $(2)/$(1).%: $(4).%
	@mkdir -p $$(@D)
	cp $$< $$@
$$($(1)_HANDOFF_VIEWS): $(2)/%: $(5)/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(3)/$(1).%.original $(2)/$(1).%.sdc: $(4).odb $(4).spef $$(wildcard constraints/$(1).*.sdc) flow/handoff/sdc_session.tcl \
  flow/handoff/summary.tcl flow/handoff/libraries.tcl flow/checks/flat_setup.tcl flow/gated_liberty.tcl $$(FLOW_COMMON) $(7)
	@mkdir -p $(2) $(3)
	$$(call run_log,$$($(1)_HANDOFF_SESSION) LIBERTY=edited SDC=constraints/$(1).$$(call handoff_mode,$$*).sdc \
	  SUMMARY=$(3)/$(1).$$*.original.part RESOLVED=$(2)/$(1).$$*.sdc.part $$(OPENROAD) flow/handoff/sdc_session.tcl,$(3)/$(1).$$*.original.log)
	@mv $(3)/$(1).$$*.original.part $(3)/$(1).$$*.original
	@mv $(2)/$(1).$$*.sdc.part $(2)/$(1).$$*.sdc

$(3)/$(1).%.resolved: $(2)/$(1).%.sdc
	$$(call run_log,$$($(1)_HANDOFF_SESSION) LIBERTY=edited SDC=$$< SUMMARY=$$@.part \
	  $$(OPENROAD) flow/handoff/sdc_session.tcl,$(3)/$(1).$$*.resolved.log)
	@mv $$@.part $$@

$(3)/$(1).%.kit: $(2)/$(1).%.sdc
	$$(call run_log,$$($(1)_HANDOFF_SESSION) LIBERTY=kit SDC=$$< SUMMARY=$$@.part \
	  $$(OPENROAD) flow/handoff/sdc_session.tcl,$(3)/$(1).$$*.kit.log)
	@mv $$@.part $$@

$(3)/$(1).%.compare: $(3)/$(1).%.original $(3)/$(1).%.resolved flow/handoff/compare.py
	@python3 flow/handoff/compare.py "$(1) $$(call handoff_mode,$$*) $$(call handoff_corner,$$*)" $$(wordlist 1,2,$$^) \
	  > $$@.part || { cat $$@.part; exit 1; }
	@mv $$@.part $$@
	@cat $$@

.SECONDARY: $$(addprefix $(3)/,$$(addsuffix .original,$$($(1)_HANDOFF_RUNS)) $$(addsuffix .resolved,$$($(1)_HANDOFF_RUNS)))

# Files that an earlier hand-off left and this one does not list are removed.
$(1)_HANDOFF_STALE = $$(filter-out $$($(1)_HANDOFF_FILES) $(2)/readme.txt,$$(wildcard $(2)/*))
$(2)/readme.txt: $$($(1)_HANDOFF_FILES) $$($(1)_HANDOFF_COMPARISONS) $$($(1)_HANDOFF_KIT) flow/handoff/readme.py
	$$(if $$($(1)_HANDOFF_STALE),rm -f $$($(1)_HANDOFF_STALE))
	python3 flow/handoff/readme.py $(1) $(2) $(3)
endef

endif
