SHELL := /bin/bash
.DEFAULT_GOAL := help

ROOT := $(abspath .)
BUILD := $(ROOT)/build
THREADS ?= 4

include flow/flow.mk
-include model/model.mk

RTL_COMMON := rtl/common/cdf_pkg.sv $(filter-out rtl/common/cdf_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_SLICE := $(sort $(wildcard rtl/slice/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
MODELS := $(sort $(wildcard models/*.sv)) $(sort $(wildcard models/cells/*.sv))

.PHONY: help
help:
	@echo "make ci          what CI runs (.ci/run)"
	@echo "make lint        Verilator lint of the whole RTL"
	@echo "make units       unit benches"
	@echo "make bench       signoff design and bench on both levels"
	@echo "make model       Murphi models (outside CI)"
	@echo "make early       signoff --early on both levels"
	@echo "make flow-slice-gp, flow-slice, flow-top   ORFS runs"

# LINT
.PHONY: lint
lint:
	verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Irtl/common $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP) $(MODELS) --top-module cdf_top

# UNIT BENCHES
UNIT_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Irtl/common
UNITS := codec media tap owner meta slice top_units

UNIT_FILES_codec := models/cells/ICGx1_ASAP7_75t_R.sv rtl/common/cdf_pkg.sv rtl/common/cdf_clock_gate.sv rtl/slice/cdf_load_register.sv rtl/slice/cdf_compressor.sv rtl/slice/cdf_line_extract.sv rtl/slice/cdf_decompressor.sv
UNIT_FILES_media := $(MODELS) rtl/common/cdf_sync.sv rtl/common/cdf_clock_gate.sv rtl/common/cdf_regfile_64x64.sv $(wildcard rtl/top/cdf_media*.sv)
UNIT_FILES_tap := models/cells/ICGx1_ASAP7_75t_R.sv rtl/common/cdf_sync.sv rtl/common/cdf_reset_sync.sv rtl/common/cdf_clock_gate.sv rtl/top/cdf_tap.sv
UNIT_FILES_owner := $(MODELS) $(RTL_COMMON) $(RTL_SLICE)
UNIT_FILES_meta := $(MODELS) $(RTL_COMMON) $(RTL_SLICE)
UNIT_FILES_slice := $(MODELS) $(RTL_COMMON) $(RTL_SLICE)
UNIT_FILES_top_units := $(MODELS) $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP)
UNIT_TIMESCALE_media := --timescale 1ps/1ps
UNIT_TIMESCALE_tap := --timescale 1ps/1ps

.PHONY: units $(addprefix unit-,$(UNITS))
units: $(addprefix unit-,$(UNITS))

$(addprefix unit-,$(UNITS)): unit-%:
	mkdir -p $(BUILD)/units/$*
	verilator $(UNIT_FLAGS) $(UNIT_TIMESCALE_$*) --top-module cdf_$*_tb -Mdir $(BUILD)/units/$* -o bench \
	  $(UNIT_FILES_$*) tests/units/cdf_$*_tb.sv > $(BUILD)/units/$*/build.log 2>&1 || { tail -20 $(BUILD)/units/$*/build.log; exit 1; }
	$(BUILD)/units/$*/bench > $(BUILD)/units/$*/run.log 2>&1; status=$$?; tail -3 $(BUILD)/units/$*/run.log; \
	  grep -q "PASS" $(BUILD)/units/$*/run.log && ! grep -q "FAIL" $(BUILD)/units/$*/run.log && [ $$status -eq 0 ]

# SIGN-OFF
SIGNOFF_LEVELS := cdf_slice cdf_top

.PHONY: bench early
bench:
	signoff lock
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/signoff/$$level.bench || exit 1; \
	done

early: flow-slice-gp flow-top-synth
	signoff run signoff/cdf_slice.toml --early $(FLOW_PLACED_SLICE) --out $(BUILD)/signoff/cdf_slice.early
	signoff run signoff/cdf_top.toml --early $(call flow_results,top)/1_2_yosys.v --out $(BUILD)/signoff/cdf_top.early

# GENERATED FILES
.PHONY: generated
generated:
	python3 scripts/gen_design_json.py
	python3 model/gen_codec_vectors.py
	python3 model/gen_bench_vectors.py

# CI
.PHONY: ci early-ci
ci:
	bash scripts/ci.sh

# The top is not placed in CI, so its early run reads the synthesized netlist with the slice as a black box
early-ci: FLOW_VARIANT = ci
early-ci:
	signoff run signoff/cdf_slice.toml --early $(FLOW_PLACED_SLICE) --out $(BUILD)/signoff/cdf_slice.early
	$(MAKE) --no-print-directory -f flow/flow.mk flow-slice-views FLOW_VARIANT=ci FLOW_VIEW_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory -f flow/flow.mk flow-top-synth-ci
	signoff run signoff/cdf_top.toml --early $(FLOW_ROOT)/build/flow/top/results/asap7/cdf_top/ci/cdf_top_blackbox.v \
	  -D slice_views=build/flow/slice/results/asap7/cdf_slice/ci --out $(BUILD)/signoff/cdf_top.early
