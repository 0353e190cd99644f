# MURPHI MODELS
# The verifiers are built from rumur's C output. Each mutant breaks one rule
# and must fail with the given message, so that a pass means something.

MODEL_DIR := build/model
MODEL_THREADS := 4
MODELS := ordering pipeline

ordering_early_release_SOURCE := ordering
ordering_early_release_EDIT := s/release := last;/release := true;/
ordering_early_release_EXPECT := entry released before the last completion

ordering_np_passes_p_SOURCE := ordering
ordering_np_passes_p_EDIT := /NONPOSTED & queue\[j\].class = POSTED then/,+2d
ordering_np_passes_p_EXPECT := NP passed an older P

ordering_never_enabled_SOURCE := ordering
ordering_never_enabled_EDIT := s/^  !enabled$$/  false/
ordering_never_enabled_EXPECT := liveness property "queue drains" violated

pipeline_no_kill_SOURCE := pipeline
pipeline_no_kill_EDIT := s/^          sampledHit := false;/          sampledHit := sampledHit;/
pipeline_no_kill_EXPECT := completion matched a released entry

pipeline_lookup_in_c2_SOURCE := pipeline
pipeline_lookup_in_c2_EDIT := s/if cpl\[2\].hit then/if valid[cpl[2].entry] then/
pipeline_lookup_in_c2_EXPECT := completion rewritten with the saved values of another request

pipeline_short_wait_SOURCE := pipeline
pipeline_short_wait_EDIT := s/^  CREDIT_WAIT: 8;/  CREDIT_WAIT: 3;/
pipeline_short_wait_EXPECT := in reset

MUTANTS := ordering_early_release ordering_np_passes_p ordering_never_enabled \
           pipeline_no_kill pipeline_lookup_in_c2 pipeline_short_wait

.PHONY: model model-tools

model-tools:
	@command -v rumur >/dev/null || { echo "rumur is not installed (apt package rumur)"; exit 1; }
	@command -v cc >/dev/null || { echo "no C compiler"; exit 1; }
	mkdir -p $(MODEL_DIR)

$(MODEL_DIR)/%.c: model/%.m | model-tools
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

define mutant
$(MODEL_DIR)/$(1).m: model/$($(1)_SOURCE).m | model-tools
	sed -e '$$($(1)_EDIT)' $$< > $$@
	! cmp -s $$< $$@

$(MODEL_DIR)/$(1).c: $(MODEL_DIR)/$(1).m
	rumur --threads $(MODEL_THREADS) --output $$@ $$<
endef

$(foreach m,$(MUTANTS),$(eval $(call mutant,$(m))))

model: $(addprefix $(MODEL_DIR)/,$(MODELS) $(MUTANTS))
	@for m in $(MODELS); do \
	  echo "== $$m"; \
	  $(MODEL_DIR)/$$m > $(MODEL_DIR)/$$m.log 2>&1; \
	  status=$$?; \
	  grep "states, .* rules fired" $(MODEL_DIR)/$$m.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$m.log; then \
	    echo "$$m FAILED, see $(MODEL_DIR)/$$m.log"; exit 1; \
	  fi; \
	done
	@$(foreach m,$(MUTANTS), \
	  echo "== $(m) must fail"; \
	  $(MODEL_DIR)/$(m) > $(MODEL_DIR)/$(m).log 2>&1 && { echo "$(m) passed"; exit 1; }; \
	  grep -qF '$($(m)_EXPECT)' $(MODEL_DIR)/$(m).log || { echo "$(m) failed for another reason, see $(MODEL_DIR)/$(m).log"; exit 1; }; \
	  echo "   $($(m)_EXPECT)";)
