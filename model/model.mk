MODEL_BUILD ?= build/model
MODEL_NAMES := cdf_messages cdf_pipeline

# Each verifier must finish inside five minutes on four threads.
.PHONY: model
model:
	mkdir -p $(MODEL_BUILD)
	set -e; for name in $(MODEL_NAMES); do \
	  rumur --threads 4 --deadlock-detection stuck --output $(MODEL_BUILD)/$$name.c model/$$name.m; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  timeout 300 $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log || { tail -n 60 $(MODEL_BUILD)/$$name.log; exit 1; }; \
	  tail -n 20 $(MODEL_BUILD)/$$name.log; \
	done
