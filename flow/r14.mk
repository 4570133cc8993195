# fbc_top_r14, release 1.4's top (make -f flow/r14.mk from the project's root),
# and with RUN=r15 release 1.5's (flow/r15.mk)
#
#   place    synthesis of ECO1's RTL through placement, with the floorplan check
#   grt      on through the clock tree and global route, where an attempt is judged
#   final    detailed route, fill, final report and GDS
#   eco      the three timing ECO rounds on the routed database, then GDS
#   synth-ci synthesis with the partitions as black boxes, for CI
#
# Release 1.0's partitions and ECO1's combiner must be built first (make eco1).

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR := $(PROJECT_DIR)/build/flow
FLOW_HOME ?= /opt/orfs/flow
CORES_fbc_top ?= 8
RUN ?= r14
CONFIG := $(FLOW_DIR)/fbc_top_$(RUN)/config.mk

# As in flow/Makefile
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(BUILD_DIR)/fbc_top \
  NUM_CORES=$(CORES_fbc_top) DONT_USE_CELLS='$(DONT_USE_CELLS)' FLOW_VARIANT=$(1)
results = $(BUILD_DIR)/fbc_top/results/asap7/fbc_top/$(1)

.PHONY: place grt final eco synth-ci

# The front end leaves a generate index of fbc_comb on the black-box
# instance, which OpenSTA cannot read, so the copy for the checks drops it.
synth-ci:
	$(call orfs,$(RUN)_ci) FBC_PARTITION_BOXES=1 $(call results,$(RUN)_ci)/1_2_yosys.v
	perl -0pe 's/\b(fbc_(?:tap|comb))\s*#\((?:[^()]|\([^()]*\))*\)\s*/$$1 /g' \
	  $(call results,$(RUN)_ci)/1_2_yosys.v > $(call results,$(RUN)_ci)/fbc_top_boxes.v

place:
	$(call orfs,$(RUN)) $(call results,$(RUN))/2_1_floorplan.odb
	$(call orfs,$(RUN)) place
	$(call orfs,$(RUN)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_6_report_place
	CHECK_CONFIG=$(FLOW_DIR)/fbc_top/config.mk openroad -no_init -no_splash -exit \
	  -db $(call results,$(RUN))/3_place.odb $(PROJECT_DIR)/scripts/check_floorplan.tcl

grt: place
	$(call orfs,$(RUN)) $(call results,$(RUN))/5_1_grt.odb

final: grt
	$(call orfs,$(RUN)) finish

# ECO rounds as the top of release 1.0 takes them (flow/Makefile), and a
# third like the second. Each round's repair_design changes nets whose
# extraction it then drops for a wire-load estimate, and after the second
# round's route the core reset's synchronizer missed setup at SS by 30.8 ps
# on five paths to u_return_channel and u_image, which that round had found
# met. The third round starts from the second's own extraction and repairs
# setup to 15 ps of slack (sdc/fbc_top_r14.eco.sdc), since its own route
# costs some of it. It also trims the trunks to 478 ps at SS, not 475 ps:
# u_tap2's branch, at 473.3 ps and so inside the trim's 2.5 ps, reached
# u_tap2's clock pin at 99.3 ps at FF, under the pin's 100 ps budget. A
# round runs again only when the content of its inputs changes.
eco_inputs = $(call results,$(2))/6_final.odb $(call results,$(2))/6_final.spef \
  $(addprefix $(FLOW_DIR)/scripts/,eco.tcl eco_util.tcl cts_util.tcl) \
  $(FLOW_DIR)/sdc/fbc_top.func.sdc $(FLOW_DIR)/common.mk $(FLOW_DIR)/fbc_top/config.mk $(CONFIG)
# $(1) variant, $(2) source variant, $(3) round, $(4) report targets, $(5)
# the round's own SDC, if any, $(6) its own settings
eco_stage = stamp=$(call results,$(1))/eco.sha; \
  inputs="$$({ echo "round $(3): $(4)$(if $(6), $(6))"; cat $(call eco_inputs,$(1),$(2)) $(5); } | sha256sum)"; \
  if [ -f $$stamp ] && [ "$$inputs" = "$$(cat $$stamp)" ]; then \
    echo "fbc_top $(1): inputs unchanged"; exit 0; fi; \
  rm -f $$stamp; \
  $(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
    FBC_ECO_ROUND=$(3) FBC_ECO_DB=$(call results,$(2))/6_final.odb \
    FBC_ECO_SPEF_SLOW=$(call results,$(2))/6_final.spef FBC_ECO_SPEF_FAST=$(call results,$(2))/6_final.spef \
    $(if $(5),FBC_SDC=$(5)) $(6) && \
  $(call orfs,$(1)) $(4) && \
  echo "$$inputs" > $$stamp

ifeq ($(RUN),r14)
eco: final
	$(call eco_stage,$(RUN)_eco1,$(RUN),1,do-6_report)
	$(call eco_stage,$(RUN)_eco2,$(RUN)_eco1,2,do-6_report)
	$(call eco_stage,$(RUN)_eco,$(RUN)_eco2,3,do-6_report do-gds,$(FLOW_DIR)/sdc/fbc_top_r14.eco.sdc,FBC_SINK_TARGET=478)
else
# fbc_top_r15 takes a fourth round like the third but without the trunk
# trim, from the third's own extraction: after the third round's route the
# input of one of its split buffers (fbc_split_16753) was at 345.9 ps of
# slew at SS in sign-off, over the 320 ps limit.
eco: final
	$(call eco_stage,$(RUN)_eco1,$(RUN),1,do-6_report)
	$(call eco_stage,$(RUN)_eco2,$(RUN)_eco1,2,do-6_report)
	$(call eco_stage,$(RUN)_eco3,$(RUN)_eco2,3,do-6_report do-gds,$(FLOW_DIR)/sdc/fbc_top_r14.eco.sdc,FBC_SINK_TARGET=478)
	$(call eco_stage,$(RUN)_eco,$(RUN)_eco3,4,do-6_report do-gds,$(FLOW_DIR)/sdc/fbc_top_r14.eco.sdc)
endif

# The top's abstract, flow views and hand-off SDCs from the ECO'd database,
# one corner a session, written again only when the content of their inputs
# changes
view_inputs = $(call results,$(RUN)_eco)/6_final.odb $(call results,$(RUN)_eco)/6_final.spef \
  $(FLOW_DIR)/scripts/write_views.tcl $(FLOW_DIR)/scripts/view_limits.py $(FLOW_DIR)/scripts/write_sdc_view.tcl \
  $(FLOW_DIR)/sdc/fbc_top.func.sdc $(FLOW_DIR)/sdc/fbc_top.shift.sdc $(FLOW_DIR)/common.mk $(CONFIG)
.PHONY: views
views: eco
	stamp=$(call results,$(RUN)_eco)/views.sha; \
	inputs="$$(cat $(view_inputs) | sha256sum)"; \
	if [ -f $$stamp ] && [ "$$inputs" = "$$(cat $$stamp)" ]; then \
	  echo "fbc_top $(RUN) views: inputs unchanged"; exit 0; fi; \
	rm -f $$stamp; \
	for corner in slow fast typical; do \
	  $(call orfs,$(RUN)_eco) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=6_views_$$corner CORNERS=$$corner || exit 1; \
	done; \
	for mode in func shift; do \
	  $(call orfs,$(RUN)_eco) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_sdc_view.tcl RUN_LOG_NAME_STEM=7_sdc_$$mode \
	    CORNERS=slow FBC_VIEW_MODE=$$mode FBC_VIEW_SDC=$(FLOW_DIR)/sdc/fbc_top.$$mode.sdc || exit 1; \
	done; \
	echo "$$inputs" > $$stamp
