ifndef stages_mk_included
stages_mk_included := 1

# INPUT HASHES
# A stage reruns only when the content of its inputs or its settings changes. The hash file is
# rewritten only then, so its date is what the stage depends on. Each run writes its own temporary file, so that
# two make runs side by side (make signoff) can judge the same stage.
define hash
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(filter-out FORCE,$^); echo '$(VARS)'; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@:.hash=): inputs changed"; fi
endef

define run_log
	@echo "$(notdir $(basename $(2))) > $(2)"
	@$(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

endif
