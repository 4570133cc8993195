# ECO1 on the release 1.0 databases (make eco1 from the project's root)
#
#   make -f eco/eco1/eco1.mk src        the patched copy of the sources
#   make -f eco/eco1/eco1.mk comb-rtl   synthesis of the patched combiner
#   make -f eco/eco1/eco1.mk comb       the combiner's ECO, final report, GDS, views
#   make -f eco/eco1/eco1.mk top-rtl    synthesis of the patched top
#   make -f eco/eco1/eco1.mk top        the top's ECO on the ECO'd combiner
#   make -f eco/eco1/eco1.mk views      hand-off SDCs and views of release 1.1
#
# Release 1.0's databases must be built first (make layout). Each stage on a
# database runs again only when the content of its inputs changes (its
# stamp, eco1.sha, is written last).

ECO1_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(ECO1_DIR)/../..)
FLOW_DIR := $(PROJECT_DIR)/flow
BUILD_DIR := $(PROJECT_DIR)/build/flow
FLOW_HOME ?= /opt/orfs/flow
CORES_fbc_comb ?= 4
CORES_fbc_top ?= 8

# As in flow/Makefile
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# $(1) level, $(2) configuration
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(2) WORK_HOME=$(BUILD_DIR)/$(1) \
  NUM_CORES=$(CORES_$(1)) DONT_USE_CELLS='$(DONT_USE_CELLS)'
results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/$(2)
config_comb = $(ECO1_DIR)/fbc_comb.mk
config_top = $(ECO1_DIR)/fbc_top.mk
release_comb = $(call results,fbc_comb,base)
release_top = $(call results,fbc_top,eco)

.PHONY: src comb-rtl comb top-rtl top views

src:
	bash $(ECO1_DIR)/apply.sh

comb-rtl: src
	$(call orfs,fbc_comb,$(config_comb)) FLOW_VARIANT=eco1_rtl $(call results,fbc_comb,eco1_rtl)/1_2_yosys.v

top-rtl: src comb
	$(call orfs,fbc_top,$(config_top)) FLOW_VARIANT=eco1_rtl $(call results,fbc_top,eco1_rtl)/1_2_yosys.v

# The ECO script on the release database, then the flow's final report and
# GDS, and the timing views one corner a session
# $(1) level, $(2) release results, $(3) configuration, $(4) other inputs
eco_inputs = $(2)/6_final.odb $(2)/6_final.spef $(ECO1_DIR)/common.tcl $(ECO1_DIR)/$(1).tcl \
  $(ECO1_DIR)/route.tcl $(ECO1_DIR)/check.tcl \
  $(ECO1_DIR)/eco1.mk $(3) $(FLOW_DIR)/fbc_$(1)/config.mk $(FLOW_DIR)/common.mk \
  $(FLOW_DIR)/sdc/fbc_$(1).func.sdc $(FLOW_DIR)/scripts/write_views.tcl $(FLOW_DIR)/scripts/view_limits.py $(4)
eco_stage = stamp=$(call results,fbc_$(1),eco1_db)/eco1.sha; \
  inputs="$$(cat $(call eco_inputs,$(1),$(2),$(3),$(4)) | sha256sum)"; \
  if [ -f $$stamp ] && [ "$$inputs" = "$$(cat $$stamp)" ]; then \
    echo "fbc_$(1) eco1: inputs unchanged"; exit 0; fi; \
  rm -f $$stamp; \
  $(call orfs,fbc_$(1),$(3)) FLOW_VARIANT=eco1_db run RUN_SCRIPT=$(ECO1_DIR)/$(1).tcl \
    RUN_LOG_NAME_STEM=6_0_eco1 ECO1_SCRIPTS=$(ECO1_DIR) ECO1_DB=$(2)/6_final.odb \
    ECO1_SPEF=$(2)/6_final.spef && \
  $(call orfs,fbc_$(1),$(3)) FLOW_VARIANT=eco1_db do-6_report do-gds && \
  for corner in slow fast typical; do \
    $(call orfs,fbc_$(1),$(3)) FLOW_VARIANT=eco1_db run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl \
      RUN_LOG_NAME_STEM=6_views_$$corner CORNERS=$$corner || exit 1; \
  done && \
  echo "$$inputs" > $$stamp

comb: src
	$(call eco_stage,comb,$(release_comb),$(config_comb))

# The top's stamp counts the ECO'd combiner's views and GDS
comb_views = $(addprefix $(call results,fbc_comb,eco1_db)/,fbc_comb.lef fbc_comb_slow.lib fbc_comb_fast.lib 6_final.gds)

top: comb
	$(call eco_stage,top,$(release_top),$(config_top),$(comb_views))

# Hand-off SDC of each mode from each ECO'd database, then the views of
# release 1.1 under build/views_eco1
# $(1) level
sdc_views = for mode in func shift; do \
    $(call orfs,fbc_$(1),$(config_$(1))) FLOW_VARIANT=eco1_db run \
      RUN_SCRIPT=$(FLOW_DIR)/scripts/write_sdc_view.tcl RUN_LOG_NAME_STEM=7_sdc_$$mode \
      CORNERS=slow FBC_VIEW_MODE=$$mode FBC_VIEW_SDC=$(FLOW_DIR)/sdc/fbc_$(1).$$mode.sdc || exit 1; \
  done

views: top
	$(call sdc_views,comb)
	$(call sdc_views,top)
	VIEWS_OUT=build/views_eco1 VIEWS_VARIANT_fbc_comb=eco1_db VIEWS_VARIANT_fbc_top=eco1_db \
	  bash $(PROJECT_DIR)/scripts/collect_views.sh
