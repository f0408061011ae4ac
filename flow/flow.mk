FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_NUM_CORES ?= 8
FLOW_LEVELS := slice top
FLOW_STAGES := synth floorplan place cts route finish

# The platform sets DONT_USE_CELLS with '=', so only the command line wins over it.
# DFFHQx4 has no scan twin, and RVT cells other than the wrapper's ICG stay out.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

# Detailed routing of the b6 slice reached 31 GB at half its first iteration
# with glibc's allocator, which keeps each worker's freed memory. Under jemalloc
# (Debian's libjemalloc2) it peaked at 37 GB over that iteration and fell back
# to 4 GB after it, so the flow runs under jemalloc where it is installed.
FLOW_MALLOC ?= $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2)

# ORFS for one level: $(call orfs,LEVEL,TARGETS)
orfs = $(if $(FLOW_MALLOC),LD_PRELOAD=$(FLOW_MALLOC)) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_ROOT)/build/flow/$(1) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  $(FLOW_EXTRA) $(2)

# A variable of a level's ORFS configuration: $(call flow_setting,LEVEL,NAME)
flow_setting = $(shell $(MAKE) --no-print-directory -s -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk FLOW_VARIANT=$(FLOW_VARIANT) print-$(2) | sed -n 's/^$(2): //p')

flow_results = $(FLOW_ROOT)/build/flow/$(1)/results/asap7/cdf_$(1)/$(FLOW_VARIANT)

# STAGES
define flow_stage
.PHONY: flow-$(1)-$(2)
flow-$(1)-$(2):
	$$(call orfs,$(1),$(2))
endef
$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(level),$(stage)))))

# Any ORFS target of a level, such as flow-slice-orfs-do-3_3_place_gp
flow-slice-orfs-%:
	$(call orfs,slice,$*)

flow-top-orfs-%:
	$(call orfs,top,$*)

.PHONY: flow-slice flow-top flow-slice-views
flow-slice: flow-slice-finish
flow-top: flow-top-finish

# The top reads the slice as a hard macro, through views written one corner a
# session from FLOW_VIEW_STAGE (6_final, or an earlier stage for a first look)
FLOW_VIEW_STAGE ?= 6_final
flow_view = HAZEBROUCK_ODB=$(call flow_results,slice)/$(FLOW_VIEW_STAGE).odb \
  HAZEBROUCK_SPEF=$(call flow_results,slice)/$(FLOW_VIEW_STAGE).spef \
  HAZEBROUCK_SDC=$(FLOW_ROOT)/constraints/cdf_slice.sdc \
  HAZEBROUCK_HOOKS=$(FLOW_ROOT)/flow/scripts PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  HAZEBROUCK_LIBS='$(call flow_setting,slice,$(1)_LIB_FILES)' \
  HAZEBROUCK_VIEW_LIB=$(call flow_results,slice)/cdf_slice_$(2).lib

# The views need only the stage's database. A missing final database is
# built, but an existing one is never checked against the RTL's dates,
# which would synthesize RTL that changed after the run.
$(call flow_results,slice)/6_final.odb:
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk flow-slice-finish

flow-slice-views: $(call flow_results,slice)/$(FLOW_VIEW_STAGE).odb
	$(call flow_view,SLOW,slow) HAZEBROUCK_VIEW_LEF=$(call flow_results,slice)/cdf_slice.lef \
	  openroad -no_init -no_splash -exit $(FLOW_ROOT)/flow/scripts/write_views.tcl
	$(call flow_view,FAST,fast) \
	  openroad -no_init -no_splash -exit $(FLOW_ROOT)/flow/scripts/write_views.tcl
	$(call flow_view,TYPICAL,typical) \
	  openroad -no_init -no_splash -exit $(FLOW_ROOT)/flow/scripts/write_views.tcl

flow-top-synth: flow-slice-views

# TIMING ECO
# An ECO round on a routed variant, written as a variant of its own whose
# report and GDS steps then run as usual:
# make -f flow/flow.mk flow-slice-eco FLOW_ECO_FROM=b8 FLOW_VARIANT=b8e
# FLOW_ECO_SPEF=build/signoff/b8/parasitics/SS.spef
FLOW_ECO_FROM ?=
FLOW_ECO_SPEF ?=
FLOW_ECO_SETUP_ITERATIONS ?= 200
# Hold across the hierarchy reads a few ps worse than in the block alone
FLOW_ECO_HOLD_MARGIN ?= 8
# Clock-pin slew at the slow corner above which a clock driver is upsized,
# chosen against sign-off's 60 ps at the typical corner (d1: a pin at 77 ps
# typical read 119 ps slow)
FLOW_ECO_CLOCK_SLEW ?= 85
# Cells this close to a changed cell (um) have their nets routed again
FLOW_ECO_NEIGHBOUR ?= 2
# Setup repair sizes only, unless buffering is allowed (1)
FLOW_ECO_SETUP_BUFFERING ?= 0
# Setup repair moves (-sequence, the tool's own if empty) and margin (ps)
FLOW_ECO_SETUP_MOVES ?=
FLOW_ECO_SETUP_MARGIN ?= 0
# Share of the failing endpoints (percent) that setup repair works on
# COMMITTED SLICE VIEWS
# flow/views/NAME keeps the views that flow-slice-views wrote for the slice
# variant NAME, each behind one header line, so that a top can start from its
# synthesis on a machine whose build folder is empty while the slice is built
# again beside it. The keep target writes them there from the variant's
# results; the restore target writes them, header removed, into FLOW_VARIANT's
# slice results folder; the compare target checks them, byte for byte,
# against the views in the results folder of the slice variant NAME, and
# fails on a difference or a missing file:
#   make -f flow/flow.mk flow-slice-views-keep FLOW_VARIANT=g1g
#   make -f flow/flow.mk flow-slice-views-restore FLOW_VIEWS=g1g FLOW_VARIANT=g1p
#   make -f flow/flow.mk flow-slice-views-compare FLOW_VIEWS=g1g
FLOW_VIEWS ?=
FLOW_VIEW_FILES := cdf_slice.lef cdf_slice_slow.lib cdf_slice_fast.lib cdf_slice_typical.lib
FLOW_VIEWS_DIR ?= $(FLOW_ROOT)/flow/views/$(FLOW_VIEWS)
flow_view_header = Generated by make -f flow/flow.mk flow-slice-views-keep FLOW_VARIANT=$(FLOW_VARIANT) from the views of flow-slice-views (flow/scripts/write_views.tcl); not to be edited

.PHONY: flow-slice-views-keep flow-slice-views-restore flow-slice-views-compare
flow-slice-views-keep:
	mkdir -p $(FLOW_ROOT)/flow/views/$(FLOW_VARIANT)
	for file in $(FLOW_VIEW_FILES); do \
	  test -f $(call flow_results,slice)/$$file || { echo "no $$file in $(call flow_results,slice)"; exit 1; }; \
	  case $$file in *.lef) header='# $(flow_view_header)';; *) header='/* $(flow_view_header) */';; esac; \
	  { echo "$$header"; cat $(call flow_results,slice)/$$file; } > $(FLOW_ROOT)/flow/views/$(FLOW_VARIANT)/$$file || exit 1; \
	done

flow-slice-views-restore:
	test -n "$(FLOW_VIEWS)" || { echo "name the kept views with FLOW_VIEWS"; exit 1; }
	mkdir -p $(call flow_results,slice)
	for file in $(FLOW_VIEW_FILES); do \
	  tail -n +2 $(FLOW_VIEWS_DIR)/$$file > $(call flow_results,slice)/$$file || exit 1; \
	done

flow-slice-views-compare:
	test -n "$(FLOW_VIEWS)" || { echo "name the kept views with FLOW_VIEWS"; exit 1; }
	status=0; for file in $(FLOW_VIEW_FILES); do \
	  if tail -n +2 $(FLOW_VIEWS_DIR)/$$file | cmp - $(FLOW_ROOT)/build/flow/slice/results/asap7/cdf_slice/$(FLOW_VIEWS)/$$file; \
	  then echo "PASS $$file"; else echo "FAIL $$file"; status=1; fi; \
	done; exit $$status

FLOW_ECO_SETUP_TNS ?= 100
# Write the repaired database even if the incremental global route leaves overflow (1)
FLOW_ECO_ALLOW_CONGESTION ?= 0
# Slew repair before hold and setup (0 leaves it out)
FLOW_ECO_SLEW_REPAIR ?= 1
FLOW_ECO_KEEP := 1_2_yosys.v 1_2_yosys.sdc 1_synth.sdc clock_period.txt mem.json 5_route.sdc

# The same targets serve the top (flow-top-eco), whose variant needs the
# slice's views under its own name, as every top variant does.
flow_eco_from = $(FLOW_ROOT)/build/flow/$(1)/results/asap7/cdf_$(1)/$(FLOW_ECO_FROM)

.PHONY: flow-slice-eco flow-slice-eco-repair flow-slice-eco-route flow-top-eco flow-top-eco-repair flow-top-eco-route
flow-slice-eco flow-top-eco: flow-%-eco: flow-%-eco-repair flow-%-eco-route
	$(call orfs,$*,do-6_final.sdc do-6_report do-gds)

# Repair and global route write 6_0_eco, which detailed routing reads, so
# that the routing step can run again alone
flow-slice-eco-repair flow-top-eco-repair: flow-%-eco-repair:
	test -n "$(FLOW_ECO_FROM)" || { echo "name the routed variant with FLOW_ECO_FROM"; exit 1; }
	test "$(FLOW_ECO_FROM)" != "$(FLOW_VARIANT)" || { echo "the ECO needs a variant of its own"; exit 1; }
	test -f $(call flow_eco_from,$*)/6_final.odb || \
	  { echo "variant $(FLOW_ECO_FROM) has no final database"; exit 1; }
	test -f "$(abspath $(FLOW_ECO_SPEF))" || { echo "name sign-off's extracted SPEF with FLOW_ECO_SPEF"; exit 1; }
	mkdir -p $(call flow_results,$*)
	for file in $(FLOW_ECO_KEEP); do \
	  cp $(call flow_eco_from,$*)/$$file $(call flow_results,$*)/ || exit 1; \
	done
	rm -f $(call flow_results,$*)/6_0_eco.odb
	$(call orfs,$*,run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  HAZEBROUCK_ECO_FROM=$(call flow_eco_from,$*) \
	  HAZEBROUCK_ECO_SPEF=$(abspath $(FLOW_ECO_SPEF)) \
	  HAZEBROUCK_ECO_SETUP_ITERATIONS=$(FLOW_ECO_SETUP_ITERATIONS) \
	  HAZEBROUCK_ECO_HOLD_MARGIN=$(FLOW_ECO_HOLD_MARGIN) \
	  HAZEBROUCK_ECO_CLOCK_SLEW=$(FLOW_ECO_CLOCK_SLEW) \
	  HAZEBROUCK_ECO_NEIGHBOUR=$(FLOW_ECO_NEIGHBOUR) \
	  HAZEBROUCK_ECO_SETUP_BUFFERING=$(FLOW_ECO_SETUP_BUFFERING) \
	  HAZEBROUCK_ECO_SETUP_MOVES='$(FLOW_ECO_SETUP_MOVES)' \
	  HAZEBROUCK_ECO_SETUP_MARGIN=$(FLOW_ECO_SETUP_MARGIN) \
	  HAZEBROUCK_ECO_SETUP_TNS=$(FLOW_ECO_SETUP_TNS) \
	  HAZEBROUCK_ECO_ALLOW_CONGESTION=$(FLOW_ECO_ALLOW_CONGESTION) \
	  HAZEBROUCK_ECO_SLEW_REPAIR=$(FLOW_ECO_SLEW_REPAIR))
	test -f $(call flow_results,$*)/6_0_eco.odb || { echo "the ECO repair wrote no database"; exit 1; }

# A pin that detailed routing finds without access (DRT-1231) is listed, and
# the route runs again with that pin's net taken off, at most three times
flow_eco_log = $(FLOW_ROOT)/build/flow/$(1)/logs/asap7/cdf_$(1)/$(FLOW_VARIANT)/6_0_eco_route.log

# FLOW_ECO_FULL_ROUTE=1 routes every signal net again from the guides
FLOW_ECO_FULL_ROUTE ?= 0
flow-slice-eco-route flow-top-eco-route: flow-%-eco-route:
	test -f $(call flow_results,$*)/6_0_eco.odb || { echo "run flow-$*-eco-repair first"; exit 1; }
	rm -f $(call flow_results,$*)/6_1_fill.odb
	for attempt in 1 2 3; do \
	  $(call orfs,$*,run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route \
	    HAZEBROUCK_ECO_FROM=$(call flow_eco_from,$*) HAZEBROUCK_ECO_FULL_ROUTE=$(FLOW_ECO_FULL_ROUTE)); \
	  test -f $(call flow_results,$*)/6_1_fill.odb && break; \
	  grep -q 'DRT-1231' $(call flow_eco_log,$*) || break; \
	  sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(call flow_eco_log,$*) \
	    >> $(call flow_results,$*)/6_0_eco_reroute.txt; \
	done
	test -f $(call flow_results,$*)/6_1_fill.odb || { echo "the ECO route wrote no database"; exit 1; }

# DETAILED ROUTE IN PARTS
# A route stopped early (FLOW_EXTRA='DETAILED_ROUTE_END_ITERATION=1' on
# do-5_2_route) is continued on its own database, up to iteration
# FLOW_ROUTE_END_ITERATION of the router, and the fill and copy steps then
# run again: make -f flow/flow.mk flow-top-route-continue FLOW_VARIANT=g1g
FLOW_ROUTE_END_ITERATION ?= 20
.PHONY: flow-slice-route-continue flow-top-route-continue
flow-slice-route-continue flow-top-route-continue: flow-%-route-continue:
	test -f $(call flow_results,$*)/5_2_route.odb || { echo "variant $(FLOW_VARIANT) has no detailed route"; exit 1; }
	mv $(call flow_results,$*)/5_2_route.odb $(call flow_results,$*)/5_2_route_partial.odb
	$(call orfs,$*,run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/route_continue.tcl RUN_LOG_NAME_STEM=5_2_route_continue \
	  HAZEBROUCK_ROUTE_END_ITER=$(FLOW_ROUTE_END_ITERATION))
	test -f $(call flow_results,$*)/5_2_route.odb || \
	  { mv $(call flow_results,$*)/5_2_route_partial.odb $(call flow_results,$*)/5_2_route.odb; \
	    echo "the continued route wrote no database"; exit 1; }
	rm -f $(call flow_results,$*)/5_3_fillcell.odb $(call flow_results,$*)/5_route.odb
	$(call orfs,$*,do-5_3_fillcell do-5_route do-5_route.sdc)

# NET NAMES ON A ROUTED VARIANT
# The project's net naming rules applied to a routed variant's filled
# database, as a variant of its own whose report and GDS steps then run as
# usual. Names change and nothing is placed or routed again:
# make -f flow/flow.mk flow-slice-rename FLOW_ECO_FROM=f1 FLOW_VARIANT=f1n
.PHONY: flow-slice-rename
flow-slice-rename:
	test -n "$(FLOW_ECO_FROM)" || { echo "name the routed variant with FLOW_ECO_FROM"; exit 1; }
	test "$(FLOW_ECO_FROM)" != "$(FLOW_VARIANT)" || { echo "the new names need a variant of their own"; exit 1; }
	mkdir -p $(call flow_results,slice)
	for file in $(FLOW_ECO_KEEP) 6_1_fill.odb 6_1_fill.sdc; do \
	  cp $(FLOW_ROOT)/build/flow/slice/results/asap7/cdf_slice/$(FLOW_ECO_FROM)/$$file $(call flow_results,slice)/ || exit 1; \
	done
	$(call orfs,slice,run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/rename_nets.tcl RUN_LOG_NAME_STEM=6_0_rename)
	$(call orfs,slice,do-6_final.sdc do-6_report do-gds)

# GLOBAL PLACEMENT CHECK
FLOW_PLACED_SLICE = $(call flow_results,slice)/3_3_place_gp.odb
FLOW_CHECK_DIR := $(FLOW_ROOT)/build/flow/check

.PHONY: flow-slice-gp ci-place-slice ci-place-slice-checks ci-place-slice-check-func ci-place-slice-check-shift
flow-slice-gp:
	$(call orfs,slice,synth)
	$(call orfs,slice,3_3_place_gp)

# CI places the slice in a variant of its own without timing-driven
# placement or floorplan repair, which take most of an hour at this size and
# change none of the checks. The checks of the placed slice are single-threaded
# and independent, so they run FLOW_NUM_CORES at a time.
ci-place-slice:
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk flow-slice-gp \
	  FLOW_VARIANT=ci FLOW_EXTRA='GPL_TIMING_DRIVEN=0 REMOVE_ABC_BUFFERS=1'
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk -j $(FLOW_NUM_CORES) -O ci-place-slice-checks FLOW_VARIANT=ci

ci-place-slice-checks: ci-place-slice-check-func ci-place-slice-check-shift check-floorplan-slice

ci-place-slice-check-func ci-place-slice-check-shift: ci-place-slice-check-%:
	mkdir -p $(FLOW_CHECK_DIR)
	SIGNOFF_MODE=$* HAZEBROUCK_ODB=$(FLOW_PLACED_SLICE) \
	HAZEBROUCK_SDC=$(FLOW_ROOT)/constraints/cdf_slice.sdc \
	HAZEBROUCK_LIBS='$(call flow_setting,slice,SLOW_LIB_FILES)' \
	HAZEBROUCK_HOOKS=$(FLOW_ROOT)/flow/scripts HAZEBROUCK_ORIENTATIONS='R0 MY' \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -no_splash -exit $(FLOW_ROOT)/flow/scripts/placed_checks.tcl \
	  > $(FLOW_CHECK_DIR)/slice_$*.log 2>&1; \
	status=$$?; grep -E '^(CHECK|FAIL|PASS)' $(FLOW_CHECK_DIR)/slice_$*.log; \
	if [ $$status -ne 0 ]; then echo "placed checks failed in mode $*"; exit 1; fi; \
	if grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matches nothing)' $(FLOW_CHECK_DIR)/slice_$*.log; then \
	  echo "an SDC name matches nothing in mode $*"; exit 1; fi

# FLOORPLAN AND SCAN TARGETS
.PHONY: check-floorplan-slice check-floorplan-top check-floorplan-fails
check-floorplan-slice:
	HAZEBROUCK_LEVEL=slice HAZEBROUCK_ODB=$(FLOW_PLACED_SLICE) \
	HAZEBROUCK_CONFIG=$(FLOW_ROOT)/flow/slice/config.mk \
	openroad -no_init -no_splash -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl

check-floorplan-top:
	HAZEBROUCK_LEVEL=top HAZEBROUCK_ODB=$(call flow_results,top)/3_3_place_gp.odb \
	HAZEBROUCK_CONFIG=$(FLOW_ROOT)/flow/top/config.mk \
	openroad -no_init -no_splash -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl

# The bad case must fail, and for the reasons it was built to show
check-floorplan-fails:
	mkdir -p $(FLOW_CHECK_DIR)
	if HAZEBROUCK_LEVEL=slice PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	   HAZEBROUCK_CONFIG=$(FLOW_ROOT)/tests/cases/bad_floorplan/config.mk \
	   openroad -no_init -no_splash -exit $(FLOW_ROOT)/tests/cases/bad_floorplan/build.tcl \
	   > $(FLOW_CHECK_DIR)/bad_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	for reason in orientation keepout side layer utilization chain; do \
	  grep -q "^FAIL $$reason" $(FLOW_CHECK_DIR)/bad_floorplan.log || \
	    { echo "check_floorplan missed the $$reason fault"; exit 1; }; \
	done
	grep '^FAIL' $(FLOW_CHECK_DIR)/bad_floorplan.log

# BUMP MAP
# The bump list and the IR sources on the M9 straps under each bump, which
# sign-off reads through an include of signoff/cdf_top.toml. Both files are
# committed, and are written again whenever the top's outline or grid changes.
.PHONY: flow-top-bumps
flow-top-bumps:
	HAZEBROUCK_ODB=$(call flow_results,top)/2_floorplan.odb \
	HAZEBROUCK_BUMPS=$(FLOW_ROOT)/signoff/cdf_top_bumps \
	HAZEBROUCK_BUMP_PITCH=50 \
	openroad -no_init -no_splash -exit $(FLOW_ROOT)/flow/scripts/bump_map.tcl

# LAYOUT PICTURE
# A picture of any stage's database: make flow-slice-picture FLOW_STAGE=3_3_place_gp
FLOW_STAGE ?= 3_3_place_gp
.PHONY: flow-slice-picture flow-top-picture
flow-slice-picture flow-top-picture: flow-%-picture:
	mkdir -p $(FLOW_ROOT)/build/flow/pictures
	QT_QPA_PLATFORM=offscreen HAZEBROUCK_ODB=$(call flow_results,$*)/$(FLOW_STAGE).odb \
	HAZEBROUCK_PICTURE=$(FLOW_ROOT)/build/flow/pictures/cdf_$*_$(FLOW_VARIANT)_$(FLOW_STAGE).png \
	openroad -no_init -no_splash -exit $(FLOW_ROOT)/flow/scripts/layout_picture.tcl

# CI SYNTHESIS OF THE TOP
# CI has no routed slice, so the top is synthesized with the slice as a black
# box taken from its RTL ports, for the early sign-off of the top's constraints.
FLOW_TOP_CI_FILES := $(FLOW_ROOT)/rtl/common/cdf_pkg.sv \
  $(filter-out %/cdf_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(FLOW_ROOT)/rtl/slice/*.sv)) $(sort $(wildcard $(FLOW_ROOT)/rtl/top/*.sv))
FLOW_TOP_CI_PLATFORM := $(FLOW_HOME)/platforms/asap7

.PHONY: flow-top-synth-ci
flow-top-synth-ci:
	$(call orfs,top,$(FLOW_ROOT)/build/flow/top/results/asap7/cdf_top/ci/1_2_yosys.v) FLOW_VARIANT=ci SYNTH_BLACKBOXES=cdf_slice \
	  VERILOG_FILES='$(FLOW_TOP_CI_FILES)' \
	  ADDITIONAL_LEFS='$(FLOW_TOP_CI_PLATFORM)/lef/fakeregfile_64x64.lef $(FLOW_TOP_CI_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef' \
	  ADDITIONAL_LIBS='$(FLOW_TOP_CI_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib $(FLOW_TOP_CI_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(FLOW_TOP_CI_PLATFORM)/lib/NLDM/fakeram7_64x256.lib $(FLOW_TOP_CI_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib'
	# The black box keeps the slice's local parameters, which OpenSTA's netlist reader refuses
	perl -0pe 's/cdf_slice\s*#\(.*?\)\s*(\\g_slice)/cdf_slice $$1/gs' \
	  $(FLOW_ROOT)/build/flow/top/results/asap7/cdf_top/ci/1_2_yosys.v \
	  > $(FLOW_ROOT)/build/flow/top/results/asap7/cdf_top/ci/cdf_top_blackbox.v

# TIMING OF A STAGE
# OpenSTA on one stage's database, one corner a session, functional mode
# unless FLOW_MODE names another: setup at the slow corner, hold at the fast
# make -f flow/flow.mk flow-top-stage-timing FLOW_VARIANT=g1g FLOW_STAGE=5_1_grt
FLOW_MODE ?= func
.PHONY: flow-slice-stage-timing flow-top-stage-timing
flow-slice-stage-timing flow-top-stage-timing: flow-%-stage-timing:
	mkdir -p $(FLOW_ROOT)/build/flow/$*/reports/asap7/cdf_$*/$(FLOW_VARIANT)
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs='$(call flow_setting,$*,SLOW_LIB_FILES)'; \
	  else libs='$(call flow_setting,$*,FAST_LIB_FILES)'; fi; \
	  SIGNOFF_MODE=$(FLOW_MODE) HAZEBROUCK_CORNER=$$corner HAZEBROUCK_LIBS="$$libs" \
	  HAZEBROUCK_ODB=$(call flow_results,$*)/$(FLOW_STAGE).odb \
	  HAZEBROUCK_SDC=$(FLOW_ROOT)/constraints/cdf_$*.sdc HAZEBROUCK_HOOKS=$(FLOW_ROOT)/flow/scripts \
	  HAZEBROUCK_CLOCK_LAYERS='$(call flow_setting,$*,HAZEBROUCK_CLOCK_LAYERS)' \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -no_splash -exit $(FLOW_ROOT)/flow/scripts/stage_timing.tcl \
	    > $(FLOW_ROOT)/build/flow/$*/reports/asap7/cdf_$*/$(FLOW_VARIANT)/timing_$(FLOW_STAGE)_$(FLOW_MODE)_$$corner.rpt 2>&1 \
	    || exit 1; \
	  grep -E '^(Corner|Parasitics|worst slack|tns)' \
	    $(FLOW_ROOT)/build/flow/$*/reports/asap7/cdf_$*/$(FLOW_VARIANT)/timing_$(FLOW_STAGE)_$(FLOW_MODE)_$$corner.rpt; \
	done
