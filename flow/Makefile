# Physical flow of every level through placement, on OpenROAD-flow-scripts
#
#   make -C flow tap | comb      a partition through detailed placement
#   make -C flow tap-grt ...     on through the clock tree and global route
#   make -C flow tap-final ...   on through detailed route, fill and GDS
#   make -C flow tap-views ...   its LEF and Liberty, one corner a session
#   make -C flow top             the top on the partitions' views, placed
#   make -C flow top-final       on through the clock tree, routing and GDS
#   make -C flow top-eco         the top's timing ECO on its routed database
#   make -C flow tap-sdc ...     the hand-off SDC of each mode
#   make -C flow tap-synth ...   synthesis alone
#   make -C flow ci              fbc_tap through global placement, with checks
#                                (build/flow/fbc_tap/results/asap7/fbc_tap/ci/3_3_place_gp.odb)
#   make -C flow floorplan-case  check_floorplan seen failing on a broken floorplan

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR := $(PROJECT_DIR)/build/flow
FLOW_HOME ?= /opt/orfs/flow
# The installed flow has no rule for 2_1_floorplan.sdc, which the floorplan
# step writes beside 2_1_floorplan.odb: each level builds that step first.
# Threads a level: results repeat exactly only at the same count
CORES_fbc_tap ?= 8
CORES_fbc_comb ?= 4
CORES_fbc_top ?= 8

# The platform overwrites DONT_USE_CELLS in its own file, so ours goes on the
# command line. DFFHQx4 and DFFLQx4 have no scan twin, and no scan flop has
# an asynchronous reset.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(BUILD_DIR)/$(1) \
  NUM_CORES=$(CORES_$(1)) DONT_USE_CELLS='$(DONT_USE_CELLS)'
results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/$(if $(2),$(2),base)

.PHONY: tap-eco comb-eco top-eco1 top-eco tap-sdc comb-sdc top-sdc
.PHONY: all tap comb top tap-grt comb-grt tap-final comb-final top-grt top-final top-views tap-synth comb-synth top-synth top-synth-ci tap-views comb-views ci floorplan-case clean

all: top-final

# Partitions
tap comb: %:
	$(call orfs,fbc_$*) $(call results,fbc_$*)/2_1_floorplan.odb
	$(call orfs,fbc_$*) place
	$(call orfs,fbc_$*) run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_place.tcl \
	  RUN_LOG_NAME_STEM=3_6_report_place
	openroad -no_init -no_splash -exit -db $(call results,fbc_$*)/3_place.odb \
	  $(PROJECT_DIR)/scripts/check_floorplan.tcl

# Clock tree and global route, where routing and timing are judged before
# detailed routing
tap-grt comb-grt: %-grt: %
	$(call orfs,fbc_$*) $(call results,fbc_$*)/5_1_grt.odb

# Detailed route, fill, final report and GDS. The installed flow merges the
# GDS again on every call, and a new GDS (new header date) is one that the
# partition's sign-off run has not judged, so a GDS newer than the global
# route and the fill stage is kept.
tap-final comb-final: %-final: %-grt
	if [ $(call results,fbc_$*)/6_final.gds -nt $(call results,fbc_$*)/5_1_grt.odb ] && \
	   [ $(call results,fbc_$*)/6_final.gds -nt $(call results,fbc_$*)/6_1_fill.odb ]; then \
	  echo "fbc_$*: GDS newer than its global route and fill"; \
	else $(call orfs,fbc_$*) finish; fi

# Synthesis alone, for checks on the netlist. The top needs the partitions'
# timing views first.
tap-synth comb-synth: %-synth:
	$(call orfs,fbc_$*) synth

top-synth: tap-views comb-views
	$(call orfs,fbc_top) synth

# The top's netlist with the partitions as black boxes, for CI. It stops
# before the database, which would need the partitions' LEFs. The front end
# leaves a stray parameter (a generate index of fbc_comb) on the black-box
# instance, which OpenSTA cannot read, so it is removed from the copy that
# the checks read.
top-synth-ci:
	$(call orfs,fbc_top) FLOW_VARIANT=ci FBC_PARTITION_BOXES=1 $(call results,fbc_top,ci)/1_2_yosys.v
	perl -0pe 's/\b(fbc_(?:tap|comb))\s*#\((?:[^()]|\([^()]*\))*\)\s*/$$1 /g' \
	  $(call results,fbc_top,ci)/1_2_yosys.v > $(call results,fbc_top,ci)/fbc_top_boxes.v

# Timing views of a routed partition, one corner a session. They are
# written again only when the content of their inputs changes, since new
# views would make the top run again from synthesis.
view_inputs = $(call results,$(1),$(2))/6_final.odb $(call results,$(1),$(2))/6_final.spef \
  $(FLOW_DIR)/scripts/write_views.tcl $(FLOW_DIR)/scripts/view_limits.py \
  $(FLOW_DIR)/sdc/$(1).func.sdc $(FLOW_DIR)/common.mk $(FLOW_DIR)/$(1)/config.mk
view_stamp = cat $(call view_inputs,$(1),$(2)) | sha256sum

tap-views comb-views: %-views: %-final
	stamp=$(call results,fbc_$*)/views.sha; \
	if [ -f $$stamp ] && [ "$$($(call view_stamp,fbc_$*))" = "$$(cat $$stamp)" ]; then \
	  echo "fbc_$* views: inputs unchanged"; exit 0; fi; \
	for corner in slow fast typical; do \
	  $(call orfs,fbc_$*) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=3_7_views_$$corner CORNERS=$$corner || exit 1; \
	done; \
	$(call view_stamp,fbc_$*) > $$stamp

# Top on the views
top: tap-views comb-views
	$(call orfs,fbc_top) $(call results,fbc_top)/2_1_floorplan.odb
	$(call orfs,fbc_top) place
	$(call orfs,fbc_top) run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_place.tcl \
	  RUN_LOG_NAME_STEM=3_6_report_place
	openroad -no_init -no_splash -exit -db $(call results,fbc_top)/3_place.odb \
	  $(PROJECT_DIR)/scripts/check_floorplan.tcl

top-grt: top
	$(call orfs,fbc_top) $(call results,fbc_top)/5_1_grt.odb

top-final: top-grt
	$(call orfs,fbc_top) finish

# Hand-off views of the top after its ECO, one corner a session, written
# again only when the content of their inputs changes
top-views: top-eco
	stamp=$(call results,fbc_top,eco)/views.sha; \
	if [ -f $$stamp ] && [ "$$($(call view_stamp,fbc_top,eco))" = "$$(cat $$stamp)" ]; then \
	  echo "fbc_top views: inputs unchanged"; exit 0; fi; \
	for corner in slow fast typical; do \
	  $(call orfs,fbc_top) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=6_views_$$corner CORNERS=$$corner || exit 1; \
	done; \
	$(call view_stamp,fbc_top,eco) > $$stamp

# Hand-off SDC of each mode, with the built tree's reference pin resolved
# (write_sdc_view.tcl). A partition's come from its routed database, the
# top's from its ECO.
sdc_variant = $(if $(filter top,$(1)),FLOW_VARIANT=eco)
tap-sdc comb-sdc top-sdc: %-sdc: %-views
	for mode in func shift; do \
	  $(call orfs,fbc_$*) $(call sdc_variant,$*) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_sdc_view.tcl \
	    RUN_LOG_NAME_STEM=7_sdc_$$mode CORNERS=slow FBC_VIEW_MODE=$$mode \
	    FBC_VIEW_SDC=$(FLOW_DIR)/sdc/fbc_$*.$$mode.sdc || exit 1; \
	done

# Timing ECO on a routed level (FLOW_VARIANT eco), from the flow's own
# extraction, then the flow's final report and GDS on the result. One set of
# RC rules serves both corners, as in sign-off. The top takes a first round
# (FLOW_VARIANT eco1) on its routed database and a second on the first
# round's extraction (eco.tcl).
# A round runs again only when the content of its inputs changes (its
# stamp, eco.sha, is written after its report), so that `make views` and
# `make signoff` after `make layout` leave the routed top as it is.
eco_round = $(call orfs,fbc_$(1)) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco.tcl \
  RUN_LOG_NAME_STEM=6_0_eco FBC_ECO_ROUND=$(4) FBC_ECO_DB=$(call results,fbc_$(1),$(3))/6_final.odb \
  FBC_ECO_SPEF_SLOW=$(call results,fbc_$(1),$(3))/6_final.spef \
  FBC_ECO_SPEF_FAST=$(call results,fbc_$(1),$(3))/6_final.spef
eco_inputs = $(call results,fbc_$(1),$(3))/6_final.odb $(call results,fbc_$(1),$(3))/6_final.spef \
  $(addprefix $(FLOW_DIR)/scripts/,eco.tcl eco_util.tcl cts_util.tcl) \
  $(FLOW_DIR)/sdc/fbc_$(1).func.sdc $(FLOW_DIR)/common.mk $(FLOW_DIR)/fbc_$(1)/config.mk
eco_stamp = { echo "round $(4): $(5)"; cat $(call eco_inputs,$(1),$(2),$(3)); } | sha256sum
# $(1) level, $(2) variant, $(3) source variant, $(4) round, $(5) report targets
eco_stage = stamp=$(call results,fbc_$(1),$(2))/eco.sha; \
  if [ -f $$stamp ] && [ "$$($(call eco_stamp,$(1),$(2),$(3),$(4),$(5)))" = "$$(cat $$stamp)" ]; then \
    echo "fbc_$(1) $(2): inputs unchanged"; exit 0; fi; \
  rm -f $$stamp; \
  $(call eco_round,$(1),$(2),$(3),$(4)) && \
  $(call orfs,fbc_$(1)) FLOW_VARIANT=$(2) $(5) && \
  $(call eco_stamp,$(1),$(2),$(3),$(4),$(5)) > $$stamp

tap-eco comb-eco: %-eco: %-final
	$(call eco_stage,$*,eco,base,1,do-6_report do-gds)

top-eco1: top-final
	$(call eco_stage,top,eco1,base,1,do-6_report)

top-eco: top-eco1
	$(call eco_stage,top,eco,eco1,2,do-6_report do-gds)

# CI gate: fbc_tap through global placement
# The CI variant skips the floorplan's setup repair (a margin no path misses)
# and the placer's timing and routability iterations, which saves about six
# minutes. Its checks concern constraints, macros, supplies and the
# floorplan, which none of these change.
CI_SETTINGS = FLOW_VARIANT=ci SETUP_SLACK_MARGIN=-10000 GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

ci:
	$(call orfs,fbc_tap) $(CI_SETTINGS) $(call results,fbc_tap,ci)/2_1_floorplan.odb
	$(call orfs,fbc_tap) $(CI_SETTINGS) $(call results,fbc_tap,ci)/3_3_place_gp.odb
	$(call orfs,fbc_tap) $(CI_SETTINGS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/ci_gate.tcl \
	  RUN_LOG_NAME_STEM=3_3_ci_gate
	openroad -no_init -no_splash -exit -db $(call results,fbc_tap,ci)/3_3_place_gp.odb \
	  $(PROJECT_DIR)/scripts/check_floorplan.tcl

# check_floorplan on a broken copy of the CI placement: it must stop on each
# of the four faults that the case plants
floorplan-case: ci
	CASE_DB=$(call results,fbc_tap,ci)/3_3_place_gp.odb CASE_OUT=$(BUILD_DIR)/floorplan_case.odb \
	  openroad -no_init -no_splash -exit $(PROJECT_DIR)/tests/cases/floorplan/broken_tap.tcl
	CHECK_LEVEL=fbc_tap CHECK_DB=$(BUILD_DIR)/floorplan_case.odb \
	  CHECK_CONFIG=$(PROJECT_DIR)/tests/cases/floorplan/broken_tap.mk \
	  openroad -no_init -no_splash -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl \
	  > $(BUILD_DIR)/floorplan_case.log 2>&1; test $$? -eq 1
	grep -q "MAX_ROUTING_LAYER is M7, planned M5" $(BUILD_DIR)/floorplan_case.log
	grep -q "is R0, planned MY" $(BUILD_DIR)/floorplan_case.log
	grep -q "port chain_in_valid is on the east edge, planned west" $(BUILD_DIR)/floorplan_case.log
	grep -q "DFFHQx4_ASAP7_75t_L, which scan cannot replace" $(BUILD_DIR)/floorplan_case.log
	@echo "floorplan-case: check_floorplan rejected the broken floorplan"

clean:
	rm -rf $(BUILD_DIR)/fbc_tap $(BUILD_DIR)/fbc_comb $(BUILD_DIR)/fbc_top
