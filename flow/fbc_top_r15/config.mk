# fbc_top_r15: fbc_top_r14's floorplan, grid and bus plan on release 1.5's
# RTL (ECO1's copy with the reset handshake patches of eco/eco2)

include $(dir $(lastword $(MAKEFILE_LIST)))../fbc_top_r14/config.mk

ECO2_SRC = $(PROJECT_DIR)/build/eco2/src
export VERILOG_FILES := $(patsubst $(ECO1_SRC)/rtl/%,$(ECO2_SRC)/rtl/%,$(VERILOG_FILES))
