# Murphi model checks, run outside CI

MODEL_SOURCE := model
MODEL_BUILD := build/model
MODEL_NAMES := issue_messages issue_pipeline
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300

RUMUR := rumur
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off
MODEL_CC := cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# variant number and the error the checker must report for it
MODEL_VARIANTS := \
  issue_messages.1 issue_messages.2 issue_messages.3 issue_messages.4 issue_messages.5 \
  issue_messages.6 issue_messages.7 issue_messages.8 issue_messages.9 issue_messages.10 issue_messages.11 \
  issue_pipeline.1 issue_pipeline.2 issue_pipeline.3 issue_pipeline.4
MODEL_EXPECT_issue_messages.1 := invariant "no two valid entries conflict" failed
MODEL_EXPECT_issue_messages.2 := invariant "no two valid entries conflict" failed
MODEL_EXPECT_issue_messages.3 := deadlock
MODEL_EXPECT_issue_messages.4 := request overtook an older request for its bank
MODEL_EXPECT_issue_messages.5 := request overtook an older request for its bank
MODEL_EXPECT_issue_messages.6 := request into a full port queue
MODEL_EXPECT_issue_messages.7 := request without bank conflict missed its cycle
MODEL_EXPECT_issue_messages.8 := deadlock
MODEL_EXPECT_issue_messages.9 := deadlock
MODEL_EXPECT_issue_messages.10 := load returned a value other than the last store
MODEL_EXPECT_issue_messages.11 := deadlock
MODEL_EXPECT_issue_pipeline.1 := invariant "no two valid entries conflict" failed
MODEL_EXPECT_issue_pipeline.2 := invariant "held counts equal valid entries" failed
MODEL_EXPECT_issue_pipeline.3 := invariant "a thread holding no entry finds one free" failed
MODEL_EXPECT_issue_pipeline.4 := thread able to issue was passed over twice in a row

# the variants that model-broken runs, one for each model
MODEL_BROKEN := issue_messages.1 issue_pipeline.3

.PHONY: model model-broken model-variants

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  if ! timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    tail -n 60 $(MODEL_BUILD)/$$name.log; \
	    echo "model $$name FAILED (error found, crash or over $(MODEL_TIME_LIMIT) s), see $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	  grep -q "No error found" $(MODEL_BUILD)/$$name.log || { echo "model $$name FAILED (no result)"; exit 1; }; \
	  grep -E "cover|states, " $(MODEL_BUILD)/$$name.log; \
	done

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(@D)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A variant is the model with its VARIANT constant changed.
define model_variant_source
	@mkdir -p $(@D)
	sed 's/^  VARIANT : 0;$$/  VARIANT : $*;/' $< > $@
	grep -q '^  VARIANT : $*;$$' $@
endef

$(MODEL_BUILD)/variant/issue_messages.%.m: $(MODEL_SOURCE)/issue_messages.m
	$(model_variant_source)

$(MODEL_BUILD)/variant/issue_pipeline.%.m: $(MODEL_SOURCE)/issue_pipeline.m
	$(model_variant_source)

$(MODEL_BUILD)/variant/%.c: $(MODEL_BUILD)/variant/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/variant/%.c
.PRECIOUS: $(MODEL_BUILD)/variant/issue_messages.%.m $(MODEL_BUILD)/variant/issue_pipeline.%.m

# This target must fail. It shows both checkers rejecting a broken design.
model-broken: $(MODEL_BROKEN:%=$(MODEL_BUILD)/variant/%.verifier)
	@status=0; \
	for variant in $(MODEL_BROKEN); do \
	  echo "broken variant $$variant"; \
	  if timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/variant/$$variant.verifier > $(MODEL_BUILD)/variant/$$variant.log 2>&1; then \
	    echo "broken variant $$variant passed the check"; \
	  else \
	    grep -E -m 1 "failed|deadlock" $(MODEL_BUILD)/variant/$$variant.log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

model-variants: $(MODEL_VARIANTS:%=$(MODEL_BUILD)/variant/%.verifier)
	@missed=0; \
	$(foreach variant,$(MODEL_VARIANTS), \
	  if timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/variant/$(variant).verifier > $(MODEL_BUILD)/variant/$(variant).log 2>&1; then \
	    echo 'variant $(variant) NOT CAUGHT'; missed=1; \
	  elif grep -q -F '$(MODEL_EXPECT_$(variant))' $(MODEL_BUILD)/variant/$(variant).log; then \
	    echo 'variant $(variant) caught: $(MODEL_EXPECT_$(variant))'; \
	  else \
	    echo 'variant $(variant) failed for another reason, see $(MODEL_BUILD)/variant/$(variant).log'; missed=1; \
	  fi;) \
	exit $$missed
