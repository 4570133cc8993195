# Top of release 1.1: release 1.0's configuration on the patched RTL, with
# the ECO'd combiner's abstract, timing views and GDS

include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/fbc_top/config.mk

ECO1_SRC = $(PROJECT_DIR)/build/eco1/src
export VERILOG_FILES := $(patsubst $(PROJECT_DIR)/rtl/%,$(ECO1_SRC)/rtl/%,$(VERILOG_FILES))
PARTITION_RESULTS = $(PROJECT_DIR)/build/flow/$(1)/results/asap7/$(1)/$(if $(filter fbc_comb,$(1)),eco1_db,base)
