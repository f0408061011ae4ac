MODEL_BUILD ?= build/model
MODEL_NAMES := cdf_messages cdf_pipeline cdf_epochs
MODEL_THREADS ?= 4

# Each verifier must finish inside five minutes on four threads.
.PHONY: model
model:
	mkdir -p $(MODEL_BUILD)
	set -e; for name in $(MODEL_NAMES); do \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$$name.c model/$$name.m; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  timeout 300 $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log || { tail -n 60 $(MODEL_BUILD)/$$name.log; exit 1; }; \
	  tail -n 20 $(MODEL_BUILD)/$$name.log; \
	done

# Each bad case removes one rule from a model with a sed script and must end on the named property
MODEL_BAD := $(sort $(wildcard tests/cases/model_bad/*.sed))

.PHONY: model-fails
model-fails:
	mkdir -p $(MODEL_BUILD)/bad
	set -e; for script in $(MODEL_BAD); do \
	  case=$$(basename $$script .sed); name=$${case%%-*}; \
	  property=$$(sed -n 's/^# fails: //p' $$script); \
	  sed -f $$script model/$$name.m > $(MODEL_BUILD)/bad/$$case.m; \
	  if cmp -s model/$$name.m $(MODEL_BUILD)/bad/$$case.m; then echo "$$case: the script changed nothing"; exit 1; fi; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/bad/$$case.c $(MODEL_BUILD)/bad/$$case.m; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/bad/$$case $(MODEL_BUILD)/bad/$$case.c -lpthread; \
	  if timeout 300 $(MODEL_BUILD)/bad/$$case > $(MODEL_BUILD)/bad/$$case.log; then echo "$$case: the model passed"; exit 1; fi; \
	  grep -q "$$property" $(MODEL_BUILD)/bad/$$case.log || { tail -n 20 $(MODEL_BUILD)/bad/$$case.log; echo "$$case: failed, but not on $$property"; exit 1; }; \
	  echo "$$case: fails on $$property as it must"; grep -m1 "states" $(MODEL_BUILD)/bad/$$case.log || true; \
	done
