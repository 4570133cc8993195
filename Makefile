# Siargao-FBC build and sign-off
#
#   make sources    ECO1's copy of the sources, and release 1.5's with the
#                   patches of eco/eco2 on it (build/eco1/src, build/eco2/src)
#   make cases      regenerate the test cases from the reference model
#   make function   bench and mutants at every level
#   make place      the partitions through placement
#   make early      sign-off's early checks on the placed levels
#   make layout     every level to GDS: the partitions with their views,
#                   ECO1's combiner, and the top laid out as fbc_top_r15
#   make signoff    release 1.5: make layout, the partitions' sign-off runs
#                   and timing views beside the top's layout, then the top's
#                   run with its views characterized beside it, the own
#                   checks and the hand-off under build/views/release_1.5
#   make release    make signoff, and a run with --release at every level
#   make ci         what CI runs on every landing
#   make top-ir     the top's IR drop with the partitions' current along their straps
#   make long-nets  the long nets of the top's repeater plan on its routed database
#   make m6-rows    router rows with no M6 track over each partition
#
# Releases 1.0 to 1.4 are built as declared by this file at commit c41f001.
# Their scripts (eco/eco1's top ECO, release 1.0's top flow, the r12 and r13
# views) stay in the tree but are not part of this build.

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
LEVELS := fbc_tap fbc_comb_eco1 fbc_top_r15
JOBS ?= 4
# Jobs of each partition's sign-off run beside the top's layout (8 threads).
# With release runs there are four such runs, so 2 jobs each keeps the
# machine's 15 cores about full.
PARTITION_JOBS ?= 2
SIGNOFF_RELEASE ?= 0
OUT := build/signoff

# The sign-off recipe starts runs in the background beside a make of the
# layout. It calls make through these copies, since make -n would run any
# line that names $(MAKE), the background runs included.
SUBMAKE := $(MAKE)
ECO1 := $(MAKE) --no-print-directory -f eco/eco1/eco1.mk
R15_FLOW := $(MAKE) --no-print-directory -f flow/r15.mk

.PHONY: sources cases lint function place early layout signoff release ci top-ir top-ir-case long-nets long-nets-case \
  m6-rows m6-rows-case lef-pins lef-pins-case clean

sources:
	bash eco/eco2/apply.sh

# Reference model and cases
cases:
	python3 model/gen_cases.py

# RTL lint, every level
lint: sources
	for level in $(LEVELS); do \
	  python3 scripts/design_files.py designs/$$level.json > build/$$level.f; \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' designs/$$level.json) -f build/$$level.f; \
	done

# Bench and mutants through the sign-off command
function: sources
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants --out $(OUT)/$$level.function -j $(JOBS); \
	done

# Physical flow of the partitions through placement
place:
	$(MAKE) -C flow tap comb

# The hand-off SDCs of ECO1's combiner, as ECO1's views target writes them,
# without that target's top ECO
COMB_ECO1_SDC := $(ECO1) --eval 'comb-sdc: ; $$(call sdc_views,comb)' comb-sdc

# Every level to GDS. The partitions run side by side, then ECO1's combiner,
# release 1.5's sources and the top.
layout:
	$(MAKE) -C flow -j 2 tap-views comb-views
	$(MAKE) -C flow -o tap-views tap-sdc
	$(ECO1) comb comb-rtl
	$(COMB_ECO1_SDC)
	bash eco/eco2/apply.sh
	$(R15_FLOW) views

CHARACTERIZE = bash scripts/characterize.sh
PARTITION_SIGNOFF = JOBS=$(PARTITION_JOBS) SIGNOFF_RELEASE=$(SIGNOFF_RELEASE) SIGNOFF_RECORD=$${SIGNOFF_RECORD:-0} \
  SIGNOFF_ECO=r15 bash scripts/signoff.sh

# Release 1.5: the partitions (fbc_tap's release 1.0 layout and
# characterized views, ECO1's combiner and its views), the top laid out
# again as fbc_top_r15 beside their sign-off runs, then the top's run with
# its r15 views characterized beside it and the own checks, logged under
# $(OUT)/r15
signoff:
	$(MAKE) -C flow -j 2 tap-views comb-views
	$(MAKE) -C flow -o tap-views tap-sdc
	mkdir -p $(OUT)/r15
	$(PARTITION_SIGNOFF) level fbc_tap > $(OUT)/r15/fbc_tap.log 2>&1 & tap=$$!; \
	CHAR_JOBS=1 $(CHARACTERIZE) fbc_tap > $(OUT)/r15/characterize_fbc_tap.log 2>&1 & tap_views=$$!; \
	status=0; comb=; comb_views=; \
	if $(ECO1) comb comb-rtl > $(OUT)/r15/comb_eco.log 2>&1 && \
	   $(COMB_ECO1_SDC) >> $(OUT)/r15/comb_eco.log 2>&1; then \
	  $(PARTITION_SIGNOFF) level fbc_comb_eco1 > $(OUT)/r15/fbc_comb_eco1.log 2>&1 & comb=$$!; \
	  CHAR_JOBS=2 $(CHARACTERIZE) fbc_comb > $(OUT)/r15/characterize_fbc_comb.log 2>&1 & comb_views=$$!; \
	  { bash eco/eco2/apply.sh && $(R15_FLOW) views; } || status=$$?; \
	else \
	  status=1; echo "eco1: the combiner's ECO failed ($(OUT)/r15/comb_eco.log)"; \
	fi; \
	wait $$tap || true; \
	if [[ -n $$comb ]]; then wait $$comb || true; fi; \
	wait $$tap_views || { status=1; echo "r15: the tap's characterization failed"; }; \
	if [[ -n $$comb_views ]]; then wait $$comb_views || { status=1; echo "r15: the combiner's characterization failed"; }; fi; \
	cat $(OUT)/r15/comb_eco.log $(OUT)/r15/fbc_tap.log $(OUT)/r15/characterize_fbc_tap.log; \
	if [[ -n $$comb ]]; then cat $(OUT)/r15/fbc_comb_eco1.log $(OUT)/r15/characterize_fbc_comb.log; fi; \
	exit $$status
	JOBS=$(JOBS) SIGNOFF_RELEASE=$(SIGNOFF_RELEASE) SIGNOFF_ECO=r15 bash scripts/signoff.sh top

release:
	$(MAKE) signoff SIGNOFF_RELEASE=1

TOP := build/flow/fbc_top/results/asap7/fbc_top
early: place sources
	$(R15_FLOW) place
	signoff run signoff/fbc_tap.toml --early build/flow/fbc_tap/results/asap7/fbc_tap/base/3_place.odb --out $(OUT)/fbc_tap.early -j $(JOBS)
	signoff run signoff/fbc_comb.toml --early build/flow/fbc_comb/results/asap7/fbc_comb/base/3_place.odb --out $(OUT)/fbc_comb.early -j $(JOBS)
	signoff run signoff/fbc_top_r15.toml --early $(TOP)/r15/3_place.odb --out $(OUT)/fbc_top_r15.early -j $(JOBS)

ci:
	bash scripts/ci.sh

# Static IR of the top, with each partition's current drawn along its
# straps. OpenROAD can stop without a verdict line, so the recipe adds one.
TOP_IR_DB ?= $(TOP)/r15_eco/6_final.odb
TOP_IR_TOP_RUN ?= fbc_top_r15
TOP_IR_RUNS ?= fbc_tap=fbc_tap fbc_comb=fbc_comb_eco1
TOP_IR_OUT ?= $(OUT)/top_ir
TOP_IR_CASE_OUT ?= $(OUT)/top_ir_case

top-ir:
	mkdir -p $(TOP_IR_OUT)
	status=0; \
	TOP_IR_DB=$(TOP_IR_DB) TOP_IR_TOP_RUN=$(TOP_IR_TOP_RUN) TOP_IR_RUNS='$(TOP_IR_RUNS)' \
	TOP_IR_WORK=$(TOP_IR_OUT) timeout 1200 \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_top_ir.tcl \
	  > $(TOP_IR_OUT)/check.log 2>&1 || status=$$?; \
	grep '^top_ir:' $(TOP_IR_OUT)/check.log || true; \
	if [[ $$status -ne 0 ]] && ! grep -q '^top_ir: FAIL' $(TOP_IR_OUT)/check.log; then \
	  echo "top_ir: FAIL OpenROAD ended with status $$status" | tee -a $(TOP_IR_OUT)/check.log; \
	fi; \
	[[ $$status -eq 0 ]] && grep -q '^top_ir: PASS' $(TOP_IR_OUT)/check.log

# Ten times the partitions' power must fail the check on a limit
top-ir-case:
	! TOP_IR_PARTITION_SCALE=10 $(MAKE) --no-print-directory top-ir TOP_IR_OUT=$(TOP_IR_CASE_OUT)
	grep -q '^top_ir: FAIL .*u_tap[0-9] with the top .* over ' $(TOP_IR_CASE_OUT)/check.log

# The long nets of the repeater plan, followed through every buffer on the
# routed database (fbc_top_r15 by default). The case runs the check on
# release 1.3's top, which it must fail, so it needs a build of commit
# c41f001 beside this one.
LONG_NETS_PLAN_DB ?= $(TOP)/r15/3_place.odb
LONG_NETS_PLAN ?= build/flow/fbc_top/reports/asap7/fbc_top/r15/3_repeaters.rpt
LONG_NETS_DB ?= $(TOP)/r15_eco/6_final.odb
LONG_NETS_OUT ?= $(OUT)/long_nets
long-nets:
	mkdir -p $(LONG_NETS_OUT)
	LONG_NETS_PLAN_DB=$(LONG_NETS_PLAN_DB) LONG_NETS_PLAN=$(LONG_NETS_PLAN) LONG_NETS_DB=$(LONG_NETS_DB) \
	LONG_NETS_OUT=$(LONG_NETS_OUT) timeout 600 openroad -no_init -no_splash -exit scripts/long_nets.tcl \
	  > $(LONG_NETS_OUT)/check.log 2>&1 || status=$$?; \
	grep '^long_nets:' $(LONG_NETS_OUT)/check.log || true; \
	[[ $${status:-0} -eq 0 ]] && grep -q '^long_nets: PASS' $(LONG_NETS_OUT)/check.log

long-nets-case:
	! $(SUBMAKE) --no-print-directory long-nets LONG_NETS_PLAN_DB=$(TOP)/base/3_place.odb \
	  LONG_NETS_PLAN=build/flow/fbc_top/reports/asap7/fbc_top/base/3_repeaters.rpt \
	  LONG_NETS_DB=$(TOP)/eco1_db/6_final.odb LONG_NETS_OUT=$(OUT)/long_nets_case
	grep -q '^long_nets: FAIL .*buffers off a gap' $(OUT)/long_nets_case/check.log

# fbc_top_r15's pins against release 1.3's top (the ECO'd top of release
# 1.1, from a build of commit c41f001 beside this one), and the case: the
# tap's abstract must fail against it
lef-pins:
	python3 scripts/lef_pins.py $(TOP)/r15_eco/fbc_top.lef $(TOP)/eco1_db/fbc_top.lef

lef-pins-case:
	! python3 scripts/lef_pins.py build/flow/fbc_tap/results/asap7/fbc_tap/base/fbc_tap.lef $(TOP)/eco1_db/fbc_top.lef

# Router rows over each partition with no M6 track, on a database's grid.
# The case is release 1.0's grid, whose pads straddle the rows (a build of
# commit c41f001).
M6_ROWS_DB ?= $(TOP)/r15/2_floorplan.odb
m6-rows:
	M6_ROWS_DB=$(M6_ROWS_DB) timeout 600 openroad -no_init -no_splash -exit scripts/m6_rows.tcl > $(OUT)/m6_rows.log 2>&1 || status=$$?; \
	grep '^m6_rows:' $(OUT)/m6_rows.log || true; \
	[[ $${status:-0} -eq 0 ]] && grep -q '^m6_rows: PASS' $(OUT)/m6_rows.log

m6-rows-case:
	! $(SUBMAKE) --no-print-directory m6-rows M6_ROWS_DB=$(TOP)/base/2_floorplan.odb OUT=$(OUT)/m6_rows_case
	grep -q '^m6_rows: FAIL .* lie across two rows' $(OUT)/m6_rows_case/m6_rows.log

clean:
	rm -rf build/flow build/signoff build/ci build/views build/views_eco1 build/eco1 build/eco2 build/char
