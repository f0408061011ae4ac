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
	@echo "make units-fails the metadata cache and slice unit benches on their bad case (no write-back order gate)"
	@echo "make bench       signoff design, bench, mutants and coverage on both levels"
	@echo "make bench-fails the bench on its bad cases (scan_en forced high, data blocks forgotten, early write-out)"
	@echo "make bench-probe the workload and incompressible runs with stall counts and latency by stage"
	@echo "make bench-reset the reset_traffic run on several seeds (bench-reset-fails for its bad case)"
	@echo "make bench-rates the write_rates run at six and eight slices: owner storage rate, idle latency, scattered writes"
	@echo "make model       Murphi models (outside CI)"
	@echo "make early       signoff --early on both levels"
	@echo "make signoff     every level to GDS, signoff and the project checks (hours)"
	@echo "make flow-slice-gp, flow-slice, flow-top   ORFS runs"

# LINT
.PHONY: lint
lint:
	verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Irtl/common $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP) $(MODELS) --top-module cdf_top

# UNIT BENCHES
# The slice unit bench checks the epoch ports with EPOCHS=1, the default; EPOCHS= leaves them out
EPOCHS ?= 1
SIM_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Irtl/common
UNIT_FLAGS := $(SIM_FLAGS) $(if $(EPOCHS),+define+CDF_EPOCHS)
UNITS := codec media tap owner meta slice top_units

UNIT_FILES_codec := models/cells/ICGx1_ASAP7_75t_R.sv rtl/common/cdf_pkg.sv rtl/common/cdf_clock_gate.sv rtl/slice/cdf_load_register.sv rtl/slice/cdf_compressor.sv rtl/slice/cdf_line_extract.sv rtl/slice/cdf_decompressor.sv
UNIT_FILES_media := $(MODELS) rtl/common/cdf_sync.sv rtl/common/cdf_clock_gate.sv rtl/common/cdf_regfile_64x64.sv $(wildcard rtl/top/cdf_media*.sv)
UNIT_FILES_tap := models/cells/ICGx1_ASAP7_75t_R.sv rtl/common/cdf_sync.sv rtl/common/cdf_reset_sync.sv rtl/common/cdf_clock_gate.sv rtl/top/cdf_tap.sv
UNIT_FILES_owner := $(MODELS) $(RTL_COMMON) $(RTL_SLICE)
UNIT_FILES_meta := $(MODELS) $(RTL_COMMON) $(RTL_SLICE)
UNIT_FILES_slice := $(MODELS) $(RTL_COMMON) $(RTL_SLICE) tests/units/cdf_epoch_check.sv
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

# The metadata cache with its write-back order gate taken out must end on the
# order checks of the metadata cache's unit bench and of the slice's epoch
# port checks
UNIT_BAD := $(BUILD)/units_bad
.PHONY: units-fails
units-fails:
	mkdir -p $(UNIT_BAD)/rtl
	sed -f tests/cases/epoch_order_bad/no_epoch_gate.sed rtl/slice/cdf_meta_cache.sv > $(UNIT_BAD)/rtl/cdf_meta_cache.sv
	if cmp -s rtl/slice/cdf_meta_cache.sv $(UNIT_BAD)/rtl/cdf_meta_cache.sv; then echo "the script changed nothing"; exit 1; fi
	verilator $(UNIT_FLAGS) --top-module cdf_meta_tb -Mdir $(UNIT_BAD)/meta -o bench $(MODELS) $(RTL_COMMON) \
	  $(filter-out rtl/slice/cdf_meta_cache.sv,$(RTL_SLICE)) $(UNIT_BAD)/rtl/cdf_meta_cache.sv tests/units/cdf_meta_tb.sv \
	  > $(UNIT_BAD)/build.log 2>&1 || { tail -20 $(UNIT_BAD)/build.log; exit 1; }
	$(UNIT_BAD)/meta/bench > $(UNIT_BAD)/run.log 2>&1; tail -3 $(UNIT_BAD)/run.log
	grep -q "^FAIL cdf_meta_tb" $(UNIT_BAD)/run.log || { echo "the unit bench passed without the epoch gate"; exit 1; }
	grep -q "before the epoch of its update completed" $(UNIT_BAD)/run.log || \
	  { echo "the unit bench failed, but not on its order check"; exit 1; }
	grep -m 1 "^ERROR" $(UNIT_BAD)/run.log
	verilator $(SIM_FLAGS) +define+CDF_EPOCHS --top-module cdf_slice_tb -Mdir $(UNIT_BAD)/slice -o bench $(MODELS) \
	  $(RTL_COMMON) $(filter-out rtl/slice/cdf_meta_cache.sv,$(RTL_SLICE)) $(UNIT_BAD)/rtl/cdf_meta_cache.sv \
	  tests/units/cdf_epoch_check.sv tests/units/cdf_slice_tb.sv > $(UNIT_BAD)/slice_build.log 2>&1 || \
	  { tail -20 $(UNIT_BAD)/slice_build.log; exit 1; }
	$(UNIT_BAD)/slice/bench > $(UNIT_BAD)/slice_run.log 2>&1; tail -3 $(UNIT_BAD)/slice_run.log
	grep -q "^FAIL: " $(UNIT_BAD)/slice_run.log || { echo "the slice unit bench passed without the epoch gate"; exit 1; }
	grep -q "^FAIL at [0-9]*: epoch: mapping block [0-9]* offered its first beat before epoch" $(UNIT_BAD)/slice_run.log || \
	  { echo "the slice unit bench failed, but not on its epoch port check"; exit 1; }
	grep -m 1 "^FAIL at [0-9]*: epoch:" $(UNIT_BAD)/slice_run.log

# SIGN-OFF
SIGNOFF_LEVELS := cdf_slice cdf_top
SIGNOFF_CORES ?= 8

# Each level is its own target, so that CI can run the two side by side
.PHONY: bench bench-lock bench-slice bench-top early
bench: bench-slice bench-top

bench-lock:
	signoff lock

bench-slice bench-top: bench-%: bench-lock
	signoff run signoff/cdf_$*.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/cdf_$*.bench

# The bench with scan_en forced high 600 cycles into the dedup_visible run
# must end on its scan check. On the same build the write_order run must
# pass, and fail on its write-order check when the bench forgets the data
# blocks that media takes. A second build, of a slice that writes its marked
# blocks out at every epoch start, must fail write_order on the write-out of
# blocks opened after its flush.
BENCH_BAD := $(BUILD)/bench_bad
BENCH_BAD_FILES := $(MODELS) $(RTL_COMMON) $(RTL_TOP) tb/cdf_tb_media.sv tb/cdf_tb.sv tests/cases/bench_bad/cdf_tb_bad.sv
BENCH_BAD_FLAGS := $(SIM_FLAGS) +define+CDF_EPOCHS --timescale 1ns/1ps --top-module cdf_tb_bad
.PHONY: bench-fails
bench-fails:
	mkdir -p $(BENCH_BAD)/rtl
	verilator $(BENCH_BAD_FLAGS) -Mdir $(BENCH_BAD) -o bench $(RTL_SLICE) $(BENCH_BAD_FILES) \
	  > $(BENCH_BAD)/build.log 2>&1 || { tail -20 $(BENCH_BAD)/build.log; exit 1; }
	$(BENCH_BAD)/bench +test=dedup_visible +force_scan_en +period_ns=0.909 > $(BENCH_BAD)/scan.log 2>&1; tail -3 $(BENCH_BAD)/scan.log
	grep -q "^BENCH FAIL" $(BENCH_BAD)/scan.log || { echo "the bench passed with scan_en high"; exit 1; }
	grep -q "^reason: scan_en 1 and test_mode 0 in a functional run" $(BENCH_BAD)/scan.log || \
	  { echo "the bench failed, but not on its scan check"; exit 1; }
	grep -m 1 "^ERROR" $(BENCH_BAD)/scan.log
	$(BENCH_BAD)/bench +test=write_order +period_ns=0.909 > $(BENCH_BAD)/order.log 2>&1; tail -3 $(BENCH_BAD)/order.log
	grep -q "^BENCH PASS" $(BENCH_BAD)/order.log || { echo "the write_order run failed on the design as it is"; exit 1; }
	$(BENCH_BAD)/bench +test=write_order +ordered +forget_data_blocks +period_ns=0.909 > $(BENCH_BAD)/forget.log 2>&1; \
	  tail -3 $(BENCH_BAD)/forget.log
	grep -q "^reason: mapping block [0-9a-f]* accepted with" $(BENCH_BAD)/forget.log || \
	  { echo "the write-order check passed with the data blocks forgotten"; exit 1; }
	grep -m 1 "^ERROR" $(BENCH_BAD)/forget.log
	sed -f tests/cases/bench_bad/write_marked_high.sed rtl/slice/cdf_slice.sv > $(BENCH_BAD)/rtl/cdf_slice.sv
	if cmp -s rtl/slice/cdf_slice.sv $(BENCH_BAD)/rtl/cdf_slice.sv; then echo "the script changed nothing"; exit 1; fi
	verilator $(BENCH_BAD_FLAGS) -Mdir $(BENCH_BAD)/marked -o bench $(filter-out rtl/slice/cdf_slice.sv,$(RTL_SLICE)) \
	  $(BENCH_BAD)/rtl/cdf_slice.sv $(BENCH_BAD_FILES) > $(BENCH_BAD)/marked_build.log 2>&1 || \
	  { tail -20 $(BENCH_BAD)/marked_build.log; exit 1; }
	$(BENCH_BAD)/marked/bench +test=write_order +period_ns=0.909 > $(BENCH_BAD)/marked.log 2>&1; tail -3 $(BENCH_BAD)/marked.log
	grep -q "^BENCH FAIL" $(BENCH_BAD)/marked.log || { echo "write_order passed with marked blocks written out early"; exit 1; }
	grep -q "^reason: data block [0-9a-f]* written out [0-9]* cycles after the first line of its open blocks" \
	  $(BENCH_BAD)/marked.log || { echo "write_order failed, but not on its write-out check"; exit 1; }
	grep -m 1 "^ERROR" $(BENCH_BAD)/marked.log

# The bench with its stall counts and write latency by stage. The workload run
# is counted over the window of its throughput figure, which the first run
# prints, and the incompressible run over its cached-address stream.
BENCH_PROBE := $(BUILD)/bench_probe
.PHONY: bench-probe
bench-probe:
	mkdir -p $(BENCH_PROBE)
	verilator $(SIM_FLAGS) +define+CDF_EPOCHS --timescale 1ns/1ps --top-module cdf_tb -Mdir $(BENCH_PROBE) -o bench \
	  $(MODELS) $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP) tb/cdf_tb_media.sv tb/cdf_tb.sv tb/cdf_tb_probe.sv \
	  > $(BENCH_PROBE)/build.log 2>&1 || { tail -20 $(BENCH_PROBE)/build.log; exit 1; }
	$(BENCH_PROBE)/bench +test=workload +period_ns=0.909 > $(BENCH_PROBE)/workload_first.log 2>&1
	from=$$(sed -n 's/^FIGURE workload_window_start_ns //p' $(BENCH_PROBE)/workload_first.log); \
	  to=$$(sed -n 's/^FIGURE workload_window_end_ns //p' $(BENCH_PROBE)/workload_first.log); \
	  [ -n "$$from" ] && [ -n "$$to" ] || { echo "the workload run printed no window"; exit 1; }; \
	  $(BENCH_PROBE)/bench +test=workload +probe_from_ns=$$from +probe_to_ns=$$to +period_ns=0.909 \
	  > $(BENCH_PROBE)/workload.log 2>&1
	$(BENCH_PROBE)/bench +test=incompressible +probe_from_ns=2500 +probe_to_ns=5000 +period_ns=0.909 \
	  > $(BENCH_PROBE)/incompressible.log 2>&1
	for run in workload incompressible; do \
	  grep -q "^BENCH PASS" $(BENCH_PROBE)/$$run.log || { echo "the $$run run failed"; exit 1; }; \
	  grep -E "^FIGURE (write|incompressible)|^window|^PROBE" $(BENCH_PROBE)/$$run.log; \
	done

# The write_rates run, outside sign-off, on the design's six slices and on a
# copy of the top with eight. It prints one owner's storage rate by size class
# with the hold time of its write-out buffer places, the latency of idle writes
# by class, the longest write behind a late write-out and the write rate at
# random line addresses. A run that fails or misses a figure fails the target.
BENCH_RATES := $(BUILD)/bench_rates
BENCH_RATES_TB := tb/cdf_tb_media.sv tb/cdf_tb.sv tb/cdf_tb_rates_probe.sv
RATES_FIGURES := scattered_lines_per_kcycle late_write_out_wait_cycles \
  $(foreach class,7 6 0,owner_class$(class)_lines_per_cycle write_out_held_class$(class)_cycles) \
  idle_write_zero_cycles $(foreach class,0 1 2 3 4 5 6 7,idle_write_class$(class)_cycles)
.PHONY: bench-rates bench-rates-build bench-rates-run
bench-rates: bench-rates-build
	$(MAKE) --no-print-directory bench-rates-run

bench-rates-build:
	mkdir -p $(BENCH_RATES)/rtl
	sed 's/parameter int NUM_SLICES = 6$$/parameter int NUM_SLICES = 8/' rtl/top/cdf_top.sv > $(BENCH_RATES)/rtl/cdf_top.sv
	if cmp -s rtl/top/cdf_top.sv $(BENCH_RATES)/rtl/cdf_top.sv; then echo "the slice count of the copy did not change"; exit 1; fi
	verilator $(SIM_FLAGS) +define+CDF_EPOCHS --timescale 1ns/1ps --top-module cdf_tb -Mdir $(BENCH_RATES)/six -o bench \
	  $(MODELS) $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP) $(BENCH_RATES_TB) \
	  > $(BENCH_RATES)/six_build.log 2>&1 || { tail -20 $(BENCH_RATES)/six_build.log; exit 1; }
	verilator $(SIM_FLAGS) +define+CDF_EPOCHS --timescale 1ns/1ps --top-module cdf_tb -Mdir $(BENCH_RATES)/eight -o bench \
	  $(MODELS) $(RTL_COMMON) $(RTL_SLICE) $(filter-out rtl/top/cdf_top.sv,$(RTL_TOP)) $(BENCH_RATES)/rtl/cdf_top.sv \
	  $(BENCH_RATES_TB) > $(BENCH_RATES)/eight_build.log 2>&1 || { tail -20 $(BENCH_RATES)/eight_build.log; exit 1; }

bench-rates-run:
	status=0; \
	for count in six eight; do \
	  $(BENCH_RATES)/$$count/bench +test=write_rates +period_ns=0.909 > $(BENCH_RATES)/$$count.log 2>&1; \
	  grep -E "^design has|^FIGURE|^PROBE" $(BENCH_RATES)/$$count.log; \
	  grep -q "^BENCH PASS" $(BENCH_RATES)/$$count.log || { grep -m 3 -E "^ERROR|^reason" $(BENCH_RATES)/$$count.log; \
	    echo "the write_rates run failed at $$count slices"; status=1; }; \
	  for figure in $(RATES_FIGURES); do \
	    grep -q "^FIGURE $$figure [0-9]" $(BENCH_RATES)/$$count.log || { echo "no $$figure at $$count slices"; status=1; }; \
	  done; \
	done; \
	grep -q "^design has 8 slices" $(BENCH_RATES)/eight.log || { echo "the eight-slice copy did not run at eight"; status=1; }; \
	exit $$status

# The reset_traffic run on several seeds, outside sign-off, which takes twelve
# runs of the bench. Its bad case must fail: a home whose fill merge writes
# over an even entry that an update wrote before the fill arrived.
BENCH_RESET := $(BUILD)/bench_reset
BENCH_RESET_TB := tb/cdf_tb_media.sv tb/cdf_tb.sv
RESET_SEEDS ?= 1 2 3 4 5 6 7 8
RESET_COUNT ?= 30
.PHONY: bench-reset bench-reset-fails
bench-reset:
	mkdir -p $(BENCH_RESET)
	verilator $(SIM_FLAGS) +define+CDF_EPOCHS --timescale 1ns/1ps --top-module cdf_tb -Mdir $(BENCH_RESET) -o bench \
	  $(MODELS) $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP) $(BENCH_RESET_TB) > $(BENCH_RESET)/build.log 2>&1 || { tail -20 $(BENCH_RESET)/build.log; exit 1; }
	for seed in $(RESET_SEEDS); do \
	  $(BENCH_RESET)/bench +test=reset_traffic +seed=$$seed +resets=$(RESET_COUNT) +period_ns=0.909 \
	    > $(BENCH_RESET)/seed_$$seed.log 2>&1; \
	  grep -q "^BENCH PASS" $(BENCH_RESET)/seed_$$seed.log || { grep -m 3 -E "^ERROR|^reason" $(BENCH_RESET)/seed_$$seed.log; \
	    echo "reset_traffic failed on seed $$seed"; exit 1; }; \
	  echo "seed $$seed: $$(grep -E '^cycles|^FIGURE reset_traffic' $(BENCH_RESET)/seed_$$seed.log | tr '\n' ' ')"; \
	done

bench-reset-fails:
	mkdir -p $(BENCH_RESET)/bad/rtl
	sed -f tests/cases/reset_traffic_bad/fill_over_update.sed rtl/slice/cdf_meta_cache.sv > $(BENCH_RESET)/bad/rtl/cdf_meta_cache.sv
	if cmp -s rtl/slice/cdf_meta_cache.sv $(BENCH_RESET)/bad/rtl/cdf_meta_cache.sv; then echo "the script changed nothing"; exit 1; fi
	verilator $(SIM_FLAGS) +define+CDF_EPOCHS --timescale 1ns/1ps --top-module cdf_tb -Mdir $(BENCH_RESET)/bad -o bench \
	  $(MODELS) $(RTL_COMMON) $(filter-out rtl/slice/cdf_meta_cache.sv,$(RTL_SLICE)) $(BENCH_RESET)/bad/rtl/cdf_meta_cache.sv \
	  $(RTL_TOP) $(BENCH_RESET_TB) \
	  > $(BENCH_RESET)/bad/build.log 2>&1 || { tail -20 $(BENCH_RESET)/bad/build.log; exit 1; }
	$(BENCH_RESET)/bad/bench +test=reset_traffic +seed=1 +period_ns=0.909 > $(BENCH_RESET)/bad/run.log 2>&1; \
	  tail -3 $(BENCH_RESET)/bad/run.log
	grep -q "^BENCH FAIL" $(BENCH_RESET)/bad/run.log || { echo "reset_traffic passed with the fill merge over updates"; exit 1; }
	grep -q "^reason: read tag [0-9]* line [0-9a-f]*: data" $(BENCH_RESET)/bad/run.log || \
	  { echo "reset_traffic failed, but not on a read"; exit 1; }
	grep -m 1 "^ERROR" $(BENCH_RESET)/bad/run.log

early: flow-slice-gp flow-top-synth
	signoff run signoff/cdf_slice.toml --early $(FLOW_PLACED_SLICE) --out $(BUILD)/signoff/cdf_slice.early
	signoff run signoff/cdf_top.toml --early $(call flow_results,top)/1_2_yosys.v --out $(BUILD)/signoff/cdf_top.early

# FULL SIGN-OFF
# Every level from its RTL to GDS, the slice's views, the signoff command on
# both levels and the project's own checks. Each step runs even when an
# earlier verdict failed, so that every class of miss is known, and the
# target fails if any of them failed.
.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) --no-print-directory -f flow/flow.mk flow-slice || status=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk flow-slice-views || status=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk flow-top || status=1; \
	signoff run signoff/cdf_slice.toml -D variant=$(FLOW_VARIANT) --out $(BUILD)/signoff/cdf_slice || status=1; \
	signoff run signoff/cdf_top.toml -D variant=$(FLOW_VARIANT) --out $(BUILD)/signoff/cdf_top || status=1; \
	$(MAKE) --no-print-directory -k project-checks || status=1; \
	exit $$status

# GENERATED FILES
.PHONY: generated
generated:
	python3 scripts/gen_design_json.py
	python3 model/gen_codec_vectors.py
	python3 model/gen_bench_vectors.py

# CI
.PHONY: ci early-ci early-ci-slice early-ci-views early-ci-synth early-ci-top
ci:
	bash scripts/ci.sh

# The top is not placed in CI, so its early run reads the synthesized netlist
# with the slice as a black box. Under make -j the slice's early run goes
# beside the views, the top's synthesis and the top's early run.
EARLY_SLICE_CORES ?= $(SIGNOFF_CORES)
EARLY_TOP_CORES ?= $(SIGNOFF_CORES)
early-ci: early-ci-slice early-ci-top

early-ci-slice: FLOW_VARIANT = ci
early-ci-slice:
	signoff run signoff/cdf_slice.toml --early $(FLOW_PLACED_SLICE) -j $(EARLY_SLICE_CORES) --out $(BUILD)/signoff/cdf_slice.early

early-ci-views:
	$(MAKE) --no-print-directory -f flow/flow.mk flow-slice-views FLOW_VARIANT=ci FLOW_VIEW_STAGE=3_3_place_gp

early-ci-synth:
	$(MAKE) --no-print-directory -f flow/flow.mk flow-top-synth-ci

early-ci-top: early-ci-views early-ci-synth
	signoff run signoff/cdf_top.toml --early $(FLOW_ROOT)/build/flow/top/results/asap7/cdf_top/ci/cdf_top_blackbox.v \
	  -D variant=ci -j $(EARLY_TOP_CORES) --out $(BUILD)/signoff/cdf_top.early

# PROJECT CHECKS
# Targets of the specification that the signoff command does not measure.
# Each runs on the databases of CHECK_STAGE, which sign-off leaves at
# 6_final; an earlier stage of a variant can be named for a first look
# (make check-scan-shift FLOW_VARIANT=r2 CHECK_STAGE=3_3_place_gp).
CHECK_STAGE ?= 6_final
CHECK_LEVELS ?= slice top
CHECK_DIR := $(BUILD)/checks
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
check_odb = $(call flow_results,$(1))/$(CHECK_STAGE).odb
check_spef = $(call flow_results,$(1))/$(CHECK_STAGE).spef

.PHONY: project-checks check-slvt check-four-state check-scan-shift check-clock-tree
.PHONY: check-flat-timing check-ir-instances check-bist-tap
.PHONY: project-checks-fails check-slvt-fails check-four-state-fails check-scan-shift-fails check-clock-tree-fails
.PHONY: check-flat-timing-fails check-ir-instances-fails check-bist-tap-fails check-bist-tap-regfile-fails
.PHONY: check-bist-tap-held-fails check-scan-shift-top-fails check-clock-tree-media-fails
project-checks: check-slvt check-four-state check-scan-shift check-clock-tree \
  check-flat-timing check-ir-instances check-bist-tap
project-checks-fails: check-slvt-fails check-four-state-fails check-scan-shift-fails check-scan-shift-top-fails \
  check-clock-tree-fails check-flat-timing-fails check-ir-instances-fails check-bist-tap-fails \
  check-bist-tap-regfile-fails check-bist-tap-held-fails

# The share of each level bounds the share of the whole design
check-slvt:
	for level in $(CHECK_LEVELS); do \
	  HAZEBROUCK_ODB=$(FLOW_ROOT)/build/flow/$$level/results/asap7/cdf_$$level/$(FLOW_VARIANT)/$(CHECK_STAGE).odb \
	  openroad -no_init -no_splash -exit scripts/check_slvt.tcl || exit 1; \
	done

# Three of the nine logic cells are SLVT, and one is not placed
check-slvt-fails:
	mkdir -p $(CHECK_DIR)
	if PLATFORM_DIR=$(CHECK_PLATFORM) openroad -no_init -no_splash -exit tests/cases/slvt_bad/build.tcl \
	   > $(CHECK_DIR)/slvt_bad.log 2>&1; then \
	  echo "check_slvt passed a bad database"; exit 1; fi
	grep -q "^FAIL slvt: SLVT share" $(CHECK_DIR)/slvt_bad.log || { echo "check_slvt missed the SLVT share"; exit 1; }
	grep -q "^FAIL slvt: .* not placed" $(CHECK_DIR)/slvt_bad.log || { echo "check_slvt missed the unplaced cell"; exit 1; }
	grep '^FAIL' $(CHECK_DIR)/slvt_bad.log

# FOUR_STATE_NETLISTS (the top's netlist and the slice's) replaces the RTL
FOUR_STATE_NETLISTS ?=
check-four-state:
	python3 scripts/check_four_state.py --out $(CHECK_DIR)/four_state $(if $(FOUR_STATE_NETLISTS),--netlist $(FOUR_STATE_NETLISTS))

# A copy of the RTL in which the top's own scan outputs lose their tie
check-four-state-fails:
	rm -rf $(CHECK_DIR)/four_state_bad
	mkdir -p $(CHECK_DIR)/four_state_bad/root
	cp -r rtl models $(CHECK_DIR)/four_state_bad/root/
	patch -p1 -d $(CHECK_DIR)/four_state_bad/root < tests/cases/four_state_bad/scan_out_untied.patch
	if python3 scripts/check_four_state.py --root $(CHECK_DIR)/four_state_bad/root --out $(CHECK_DIR)/four_state_bad \
	   > $(CHECK_DIR)/four_state_bad.log 2>&1; then \
	  echo "check_four_state passed an untied output"; exit 1; fi
	grep -q "^FAIL four_state: scan_out is X or Z" $(CHECK_DIR)/four_state_bad.log || \
	  { cat $(CHECK_DIR)/four_state_bad.log; echo "check_four_state missed the untied scan outputs"; exit 1; }
	grep '^FAIL' $(CHECK_DIR)/four_state_bad.log

.PHONY: check-scan-shift-slice check-scan-shift-top
check-scan-shift: $(foreach level,$(CHECK_LEVELS),check-scan-shift-$(level))

check-scan-shift-slice:
	python3 scripts/check_scan_shift.py --odb $(call check_odb,slice) --top cdf_slice --models $(MODELS) \
	  --out $(CHECK_DIR)/scan_shift_slice

# Every chain of the top from its scan ports, the slices' chains through each
# slice instance. The slice's netlist is taken from the database that the
# top's views came from.
SCAN_SLICE_ODB ?= $(call flow_results,slice)/$(FLOW_VIEW_STAGE).odb
check-scan-shift-top:
	python3 scripts/check_scan_shift.py --odb $(call check_odb,top) $(SCAN_SLICE_ODB) --top cdf_top --models $(MODELS) \
	  --out $(CHECK_DIR)/scan_shift_top

# Chain 1 has a flop with its scan enable tied low, chain 2 ends on a
# functional output, and chains 0 and 3 (through a clock gate, a buffer and
# an inverter) are sound; chain 0's first flop also drives a functional
# output through one buffer, nearer than its next scan input behind two
check-scan-shift-fails:
	mkdir -p $(CHECK_DIR)
	if python3 scripts/check_scan_shift.py --netlist tests/cases/scan_shift_bad/cdf_slice.v --top cdf_slice \
	   --models models/cells/ICGx1_ASAP7_75t_R.sv --out $(CHECK_DIR)/scan_shift_bad > $(CHECK_DIR)/scan_shift_bad.log 2>&1; then \
	  echo "check_scan_shift passed a broken chain"; exit 1; fi
	grep -q "^FAIL scan_shift: chain 1 of 3 flops" $(CHECK_DIR)/scan_shift_bad.log || \
	  { echo "check_scan_shift missed the flop that does not shift"; exit 1; }
	grep -q "^FAIL scan_shift: scan_in\[2\] arrives at ret_valid" $(CHECK_DIR)/scan_shift_bad.log || \
	  { echo "check_scan_shift missed the chain that ends on a functional output"; exit 1; }
	grep -q "^CHECK chain 0" $(CHECK_DIR)/scan_shift_bad.log || \
	  { echo "check_scan_shift followed a functional output off a sound chain"; exit 1; }
	grep -q "^CHECK chain 3" $(CHECK_DIR)/scan_shift_bad.log || { echo "check_scan_shift failed a sound chain"; exit 1; }
	grep -E '^(FAIL|CHECK)' $(CHECK_DIR)/scan_shift_bad.log

# Top scan ports 0 to 7 belong to two slices, 8 to 10 are the top's clk
# chains and 11 its media_clk chain. Slice 1's last two chains come out on
# each other's scan outputs, and the media chain's clock gate has its test
# enable tied low, so its last two flops never shift. The slices' own chains
# and the clk chains (through a port buffer, a clock gate and an inverter)
# are sound. Without the slice's netlist the check must fail as well.
SCAN_TOP_BAD := tests/cases/scan_shift_top_bad
check-scan-shift-top-fails:
	mkdir -p $(CHECK_DIR)
	if python3 scripts/check_scan_shift.py --netlist $(SCAN_TOP_BAD)/cdf_top.v $(SCAN_TOP_BAD)/cdf_slice.v --top cdf_top \
	   --models models/cells/ICGx1_ASAP7_75t_R.sv --out $(CHECK_DIR)/scan_shift_top_bad > $(CHECK_DIR)/scan_shift_top_bad.log 2>&1; then \
	  echo "check_scan_shift passed the top's broken chains"; exit 1; fi
	grep -q "^FAIL scan_shift: scan_in\[6\] arrives at scan_out\[7\]" $(CHECK_DIR)/scan_shift_top_bad.log || \
	  { echo "check_scan_shift missed the swapped slice chains"; exit 1; }
	grep -q "^FAIL scan_shift: chain 11 of 3 flops" $(CHECK_DIR)/scan_shift_top_bad.log || \
	  { echo "check_scan_shift missed the media chain's closed clock gate"; exit 1; }
	for chain in 0 1 2 3 4 5 8 9 10; do \
	  grep -q "^CHECK chain $$chain:" $(CHECK_DIR)/scan_shift_top_bad.log || \
	    { echo "check_scan_shift failed sound chain $$chain"; exit 1; }; \
	done
	grep -E '^(FAIL|CHECK)' $(CHECK_DIR)/scan_shift_top_bad.log
	if python3 scripts/check_scan_shift.py --netlist $(SCAN_TOP_BAD)/cdf_top.v --top cdf_top \
	   --models models/cells/ICGx1_ASAP7_75t_R.sv --out $(CHECK_DIR)/scan_shift_top_alone > $(CHECK_DIR)/scan_shift_top_alone.log 2>&1; then \
	  echo "check_scan_shift passed the top without the slice's netlist"; exit 1; fi
	grep -q "^FAIL scan_shift: no netlist or model of cdf_slice" $(CHECK_DIR)/scan_shift_top_alone.log || \
	  { echo "check_scan_shift did not name the missing slice netlist"; exit 1; }
	grep '^FAIL' $(CHECK_DIR)/scan_shift_top_alone.log

# Insertion and skew of each level's clocks in both modes at both corners,
# from extracted parasitics where the stage has them (the final stage must).
# At the top, every slice counts with the earliest and latest register of its
# own tree, from its view.
.PHONY: check-clock-tree-slice check-clock-tree-top
check-clock-tree: $(foreach level,$(CHECK_LEVELS),check-clock-tree-$(level))
check_clocks_slice := clk
check_clocks_top := clk media_clk
check_tree_blocks_top := cdf_slice

check-clock-tree-slice check-clock-tree-top: check-clock-tree-%:
	mkdir -p $(CHECK_DIR)
	slow='$(call flow_setting,$*,SLOW_LIB_FILES)'; fast='$(call flow_setting,$*,FAST_LIB_FILES)'; status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs=$$slow; else libs=$$fast; fi; \
	    SIGNOFF_MODE=$$mode HAZEBROUCK_CORNER=$$corner HAZEBROUCK_LIBS="$$libs" \
	    HAZEBROUCK_ODB=$(call check_odb,$*) HAZEBROUCK_SDC=$(FLOW_ROOT)/constraints/cdf_$*.sdc \
	    HAZEBROUCK_SPEF='$(if $(filter 6_final,$(CHECK_STAGE))$(wildcard $(call check_spef,$*)),- $(call check_spef,$*))' \
	    HAZEBROUCK_CHECK_CLOCKS='$(check_clocks_$*)' HAZEBROUCK_TREE_BLOCKS='$(check_tree_blocks_$*)' \
	    HAZEBROUCK_HOOKS=$(FLOW_ROOT)/flow/scripts PLATFORM_DIR=$(CHECK_PLATFORM) \
	    HAZEBROUCK_CLOCK_LAYERS='$(call flow_setting,$*,HAZEBROUCK_CLOCK_LAYERS)' \
	    openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl > $(CHECK_DIR)/clock_tree_$*_$${mode}_$$corner.log 2>&1 \
	      || status=1; \
	    grep -E '^(Clock|CHECK|FAIL|PASS|Error)' $(CHECK_DIR)/clock_tree_$*_$${mode}_$$corner.log; \
	    grep -q '^PASS clock_tree' $(CHECK_DIR)/clock_tree_$*_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

# In clock_tree_bad one flop hangs on the root buffer and the other 48
# buffers later. In clock_tree_block_bad a flop and a block share the root
# buffer, and only the block's own tree from its view is over the limits.
# The same case must fail when no view gives the slice's tree.
check-clock-tree-fails: check-clock-tree-media-fails
	mkdir -p $(CHECK_DIR)
	for case in clock_tree_bad clock_tree_block_bad; do \
	  if SIGNOFF_MODE=func HAZEBROUCK_CORNER=slow HAZEBROUCK_LIBS='$(call flow_setting,slice,SLOW_LIB_FILES)' \
	     HAZEBROUCK_SDC=$(FLOW_ROOT)/constraints/cdf_slice.sdc HAZEBROUCK_HOOKS=$(FLOW_ROOT)/flow/scripts \
	     PLATFORM_DIR=$(CHECK_PLATFORM) openroad -no_init -no_splash -exit tests/cases/$$case/build.tcl \
	     > $(CHECK_DIR)/$$case.log 2>&1; then \
	    echo "check_clock_tree passed the bad tree of $$case"; exit 1; fi; \
	  for reason in insertion skew; do \
	    grep -q "^FAIL clock_tree func slow: clk $$reason" $(CHECK_DIR)/$$case.log || \
	      { echo "check_clock_tree missed the $$reason fault of $$case"; exit 1; }; \
	  done; \
	  grep '^FAIL' $(CHECK_DIR)/$$case.log; \
	done
	grep -q "^FAIL clock_tree func slow: clk insertion .* at u_block/clk" $(CHECK_DIR)/clock_tree_block_bad.log || \
	  { echo "check_clock_tree missed the block's own tree"; exit 1; }
	if SIGNOFF_MODE=func HAZEBROUCK_CORNER=slow HAZEBROUCK_LIBS='$(call flow_setting,slice,SLOW_LIB_FILES)' \
	   HAZEBROUCK_TREE_BLOCKS=cdf_slice HAZEBROUCK_SDC=$(FLOW_ROOT)/constraints/cdf_slice.sdc \
	   HAZEBROUCK_HOOKS=$(FLOW_ROOT)/flow/scripts PLATFORM_DIR=$(CHECK_PLATFORM) \
	   openroad -no_init -no_splash -exit tests/cases/clock_tree_block_bad/build.tcl > $(CHECK_DIR)/clock_tree_no_view.log 2>&1; then \
	  echo "check_clock_tree passed without the slice's tree"; exit 1; fi
	grep '^FAIL clock_tree: no view gives the clock tree of cdf_slice' $(CHECK_DIR)/clock_tree_no_view.log || \
	  { echo "check_clock_tree missed the slice view's tree"; exit 1; }

# In clock_tree_media_bad the top's clk tree is sound, and one media_clk
# flop hangs on the root buffer and the other behind 64 more buffers. Both
# clocks must be reported in both modes at both corners, and only media_clk
# must fail.
check-clock-tree-media-fails:
	mkdir -p $(CHECK_DIR)
	slow='$(call flow_setting,slice,SLOW_LIB_FILES)'; fast='$(call flow_setting,slice,FAST_LIB_FILES)'; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs=$$slow; else libs=$$fast; fi; \
	    log=$(CHECK_DIR)/clock_tree_media_bad_$${mode}_$$corner.log; \
	    if SIGNOFF_MODE=$$mode HAZEBROUCK_CORNER=$$corner HAZEBROUCK_LIBS="$$libs" HAZEBROUCK_CHECK_CLOCKS='$(check_clocks_top)' \
	       HAZEBROUCK_SDC=$(FLOW_ROOT)/constraints/cdf_top.sdc HAZEBROUCK_HOOKS=$(FLOW_ROOT)/flow/scripts \
	       PLATFORM_DIR=$(CHECK_PLATFORM) openroad -no_init -no_splash -exit tests/cases/clock_tree_media_bad/build.tcl \
	       > $$log 2>&1; then \
	      echo "check_clock_tree passed the bad media_clk tree in $$mode at $$corner"; exit 1; fi; \
	    for reason in insertion skew; do \
	      grep -q "^FAIL clock_tree $$mode $$corner: media_clk $$reason" $$log || \
	        { echo "check_clock_tree missed the media_clk $$reason fault in $$mode at $$corner"; exit 1; }; \
	    done; \
	    grep -q "^CHECK clk insertion" $$log && grep -q "^CHECK clk skew" $$log || \
	      { echo "check_clock_tree did not pass the sound clk tree in $$mode at $$corner"; exit 1; }; \
	    grep -E '^(Clock|CHECK|FAIL)' $$log; \
	  done; \
	done

# Setup and hold of the top with every slice as its own netlist and SPEF, in
# func mode, one corner a session: setup and hold at the slow corner, hold at
# the fast one. The Liberty views of the slice are left out, or they would
# stand in for its netlist.
FLAT_TOP_NETLIST ?= $(call flow_results,top)/$(CHECK_STAGE).v
FLAT_SLICE_NETLIST ?= $(call flow_results,slice)/$(CHECK_STAGE).v
FLAT_TOP_SPEF ?= $(call check_spef,top)
FLAT_SLICE_SPEF ?= $(call check_spef,slice)
FLAT_CLOCKS ?= propagated
flat_libs = $(call flow_setting,slice,$(1)_LIB_FILES) \
  $(filter-out $(call flow_setting,slice,$(1)_LIB_FILES) %/cdf_slice_slow.lib %/cdf_slice_fast.lib,$(call flow_setting,top,$(1)_LIB_FILES))
flat_timing = SIGNOFF_MODE=func HAZEBROUCK_CORNER=$(1) HAZEBROUCK_CHECKS='$(2)' HAZEBROUCK_LIBS='$(3)' \
  HAZEBROUCK_TOP=cdf_top HAZEBROUCK_SDC=$(FLOW_ROOT)/constraints/cdf_top.sdc
flat_design = HAZEBROUCK_CLOCKS=$(FLAT_CLOCKS) HAZEBROUCK_NETLISTS='$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST)' \
  HAZEBROUCK_TOP_SPEF=$(FLAT_TOP_SPEF) HAZEBROUCK_BLOCK_SPEF=$(FLAT_SLICE_SPEF)
check-flat-timing:
	mkdir -p $(CHECK_DIR)
	status=0; \
	$(call flat_timing,slow,setup hold,$(call flat_libs,SLOW)) $(flat_design) \
	  sta -no_init -no_splash -exit scripts/check_flat_timing.tcl > $(CHECK_DIR)/flat_timing_slow.log 2>&1 || status=1; \
	$(call flat_timing,fast,hold,$(call flat_libs,FAST)) $(flat_design) \
	  sta -no_init -no_splash -exit scripts/check_flat_timing.tcl > $(CHECK_DIR)/flat_timing_fast.log 2>&1 || status=1; \
	for corner in slow fast; do \
	  grep -E '^(Design|Parasitics|CHECK|FAIL|PASS|Error)' $(CHECK_DIR)/flat_timing_$$corner.log; \
	  grep -q "^PASS flat_timing $$corner" $(CHECK_DIR)/flat_timing_$$corner.log || status=1; \
	done; \
	exit $$status

# The return of slice 0 crosses a long top wire and misses setup, and the
# slices' ten-buffer clock makes their input flops miss hold
check-flat-timing-fails:
	mkdir -p $(CHECK_DIR)
	python3 tests/cases/flat_timing_bad/gen_spef.py $(CHECK_DIR)/flat_timing_bad
	if $(call flat_timing,slow,setup hold,$(call flat_libs,SLOW)) HAZEBROUCK_CLOCKS=propagated \
	   HAZEBROUCK_NETLISTS='tests/cases/flat_timing_bad/cdf_top.v tests/cases/flat_timing_bad/cdf_slice.v' \
	   HAZEBROUCK_TOP_SPEF=$(CHECK_DIR)/flat_timing_bad/cdf_top.spef \
	   HAZEBROUCK_BLOCK_SPEF=$(CHECK_DIR)/flat_timing_bad/cdf_slice.spef \
	   sta -no_init -no_splash -exit scripts/check_flat_timing.tcl > $(CHECK_DIR)/flat_timing_bad.log 2>&1; then \
	  echo "check_flat_timing passed a bad hierarchy"; exit 1; fi
	for check in setup hold; do \
	  grep -q "^FAIL flat_timing slow: $$check WNS" $(CHECK_DIR)/flat_timing_bad.log || \
	    { echo "check_flat_timing missed the $$check fault"; exit 1; }; \
	done
	grep -q "^Parasitics: 0 drivers unannotated, 0 partly" $(CHECK_DIR)/flat_timing_bad.log || \
	  { echo "check_flat_timing did not annotate the bad case fully"; exit 1; }
	grep '^FAIL' $(CHECK_DIR)/flat_timing_bad.log

# The drop of each slice instance is the top's drop at its supply pins plus
# the slice's own worst drop, read from the IR reports of both sign-off runs.
# Those runs are at the workload's power, and the limit holds at 1.25 times it.
IR_TOP_RUN ?= $(BUILD)/signoff/cdf_top
IR_SLICE_RUN ?= $(BUILD)/signoff/cdf_slice
IR_LIBERTY = $(firstword $(call flow_setting,slice,TYPICAL_LIB_FILES))
check-ir-instances:
	python3 scripts/check_ir_instances.py --top $(IR_TOP_RUN) --slice $(IR_SLICE_RUN) --liberty $(IR_LIBERTY)

# Slice 1 sums to 3.16% on VDD and slice 0 to 3.21% on VSS, while slice 0
# stays at 1.86% on VDD
check-ir-instances-fails:
	mkdir -p $(CHECK_DIR)
	if python3 scripts/check_ir_instances.py --top tests/cases/ir_instances_bad/top \
	   --slice tests/cases/ir_instances_bad/slice --liberty $(IR_LIBERTY) > $(CHECK_DIR)/ir_instances_bad.log 2>&1; then \
	  echo "check_ir_instances passed an excess drop"; exit 1; fi
	grep -q '^FAIL ir_instances: VDD drop .* at g_slice\[1\]' $(CHECK_DIR)/ir_instances_bad.log || \
	  { echo "check_ir_instances missed the VDD drop of slice 1"; exit 1; }
	grep -q '^FAIL ir_instances: VSS drop .* at g_slice\[0\]' $(CHECK_DIR)/ir_instances_bad.log || \
	  { echo "check_ir_instances missed the VSS drop of slice 0"; exit 1; }
	if grep -q '^FAIL ir_instances: VDD drop .* at g_slice\[0\]' $(CHECK_DIR)/ir_instances_bad.log; then \
	  echo "check_ir_instances failed a sound instance"; exit 1; fi
	grep '^FAIL' $(CHECK_DIR)/ir_instances_bad.log

# Memory BIST of every macro through the TAP on the final netlists of the top
# and the slice (BIST_NETLISTS= runs it on the RTL)
BIST_NETLISTS ?= $(call flow_results,top)/$(CHECK_STAGE).v $(call flow_results,slice)/$(CHECK_STAGE).v
check-bist-tap:
	python3 scripts/check_bist_tap.py --out $(CHECK_DIR)/bist_tap $(if $(BIST_NETLISTS),--netlist $(BIST_NETLISTS))

# Every fakeram_256x64 (the fingerprint ways and metadata macros) holds a bit
# stuck at one, and the open-block buffers and register files are sound
BIST_BAD_MODELS := models/fakeregfile_64x64.sv tests/cases/bist_tap_bad/fakeram_256x64.sv \
  models/fakeram7_64x256.sv models/cells/ICGx1_ASAP7_75t_R.sv models/cells/DFFASRHQNx1_ASAP7_75t_L.sv \
  models/cells/DFFHQNx1_ASAP7_75t_L.sv models/cells/OA22x2_ASAP7_75t_L.sv
check-bist-tap-fails:
	mkdir -p $(CHECK_DIR)
	if python3 scripts/check_bist_tap.py --out $(CHECK_DIR)/bist_tap_bad --models $(BIST_BAD_MODELS) \
	   > $(CHECK_DIR)/bist_tap_bad.log 2>&1; then \
	  echo "check_bist_tap passed a stuck bit"; exit 1; fi
	for macro in "fingerprint way 0" "fingerprint way 3" "metadata even" "metadata odd"; do \
	  grep -q "^FAIL bist_tap: slice 0 $$macro reports 1" $(CHECK_DIR)/bist_tap_bad.log || \
	    { echo "check_bist_tap missed the stuck bit in $$macro"; exit 1; }; \
	done
	if grep -q '^FAIL bist_tap: .*\(open-block buffer\|register file\)' $(CHECK_DIR)/bist_tap_bad.log; then \
	  echo "check_bist_tap failed a sound macro"; exit 1; fi
	grep '^FAIL' $(CHECK_DIR)/bist_tap_bad.log

# Every register file holds a stuck bit and the SRAMs are sound, so all 16
# register-file fail bits must be set
BIST_REGFILE_BAD := tests/cases/bist_tap_bad/regfile
BIST_REGFILE_MODELS := $(BIST_REGFILE_BAD)/fakeregfile_64x64.sv models/fakeram_256x64.sv \
  models/fakeram7_64x256.sv models/cells/ICGx1_ASAP7_75t_R.sv models/cells/DFFASRHQNx1_ASAP7_75t_L.sv \
  models/cells/DFFHQNx1_ASAP7_75t_L.sv models/cells/OA22x2_ASAP7_75t_L.sv
check-bist-tap-regfile-fails:
	mkdir -p $(CHECK_DIR)
	if python3 scripts/check_bist_tap.py --out $(CHECK_DIR)/bist_tap_regfile_bad --models $(BIST_REGFILE_MODELS) \
	   > $(CHECK_DIR)/bist_tap_regfile_bad.log 2>&1; then \
	  echo "check_bist_tap passed a stuck bit in every register file"; exit 1; fi
	for file in $$(seq 0 15); do \
	  grep -q "^FAIL bist_tap: register file $$file reports 1$$" $(CHECK_DIR)/bist_tap_regfile_bad.log || \
	    { echo "check_bist_tap missed the stuck bit in register file $$file"; exit 1; }; \
	done
	if grep -q '^FAIL bist_tap: slice' $(CHECK_DIR)/bist_tap_regfile_bad.log; then \
	  echo "check_bist_tap failed a sound SRAM"; exit 1; fi
	grep -c '^FAIL bist_tap: register file' $(CHECK_DIR)/bist_tap_regfile_bad.log

# The same faults on a copy of the RTL in which the fail bit of register file 0
# (column 0 of port 0's outbound FIFO) never reaches BIST_STATUS: the check must
# miss that one fault and still report the other fifteen
BIST_HELD := $(CHECK_DIR)/bist_tap_held
check-bist-tap-held-fails:
	rm -rf $(BIST_HELD)
	mkdir -p $(BIST_HELD)/tests/cases
	cp -r rtl $(BIST_HELD)/rtl
	cp -r tests/cases/bist_tap $(BIST_HELD)/tests/cases/
	sed -f $(BIST_REGFILE_BAD)/fail_bit_low.sed rtl/top/cdf_media.sv > $(BIST_HELD)/rtl/top/cdf_media.sv
	if cmp -s rtl/top/cdf_media.sv $(BIST_HELD)/rtl/top/cdf_media.sv; then \
	  echo "fail_bit_low.sed changed nothing in cdf_media.sv"; exit 1; fi
	python3 scripts/check_bist_tap.py --root $(BIST_HELD) --out $(BIST_HELD)/run --models $(BIST_REGFILE_MODELS) \
	  > $(BIST_HELD)/run.log 2>&1 || true
	grep -q '^TAP register files fail ' $(BIST_HELD)/run.log || { echo "the BIST run gave no register-file status"; exit 1; }
	if grep -q '^FAIL bist_tap: register file 0 reports' $(BIST_HELD)/run.log; then \
	  echo "check_bist_tap reported register file 0 with its fail bit held low"; exit 1; fi
	for file in $$(seq 1 15); do \
	  grep -q "^FAIL bist_tap: register file $$file reports 1$$" $(BIST_HELD)/run.log || \
	    { echo "check_bist_tap missed the stuck bit in register file $$file"; exit 1; }; \
	done
	grep '^TAP register files fail ' $(BIST_HELD)/run.log
