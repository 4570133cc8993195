# Combiner of release 1.1: release 1.0's configuration on the patched RTL

include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/fbc_comb/config.mk

ECO1_SRC = $(PROJECT_DIR)/build/eco1/src
export VERILOG_FILES := $(patsubst $(PROJECT_DIR)/rtl/%,$(ECO1_SRC)/rtl/%,$(VERILOG_FILES))
