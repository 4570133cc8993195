# Siargao-FBC build and sign-off
#
#   make cases      regenerate the test cases from the reference model
#   make function   bench and mutants at every level
#   make place      every level through placement
#   make early      sign-off's early checks on the placed levels
#   make layout     every level to GDS, with the partitions' views
#   make views-1.0  the hand-off views of release 1.0, under build/views
#   make eco1       ECO1 on the release 1.0 databases, and the views of
#                   release 1.1 under build/views_eco1
#   make views      release 1.3: release 1.2's views, the top's own views
#                   characterized again with the partitions' SPEFs read
#                   grounded (fbc_top_r13), and the hand-offs under
#                   build/views/release_1.2 and build/views/release_1.3
#   make views-1.2  release 1.2: the timing views characterized from the
#                   routed databases (fbc_tap of release 1.0, fbc_comb and
#                   the top after ECO1) into build/char, and the hand-off
#                   with them under build/views/release_1.2
#   make signoff    release 1.4: fbc_tap and fbc_comb_eco1 as release 1.3
#                   builds them, the top laid out again as fbc_top_r14
#                   (flow/r14.mk), its r14 views characterized beside its
#                   run, the own checks with the long-net check, and the
#                   hand-off under build/views/release_1.4
#   make signoff-1.3  release 1.3: as signoff-1.2, with the top's r13 views
#                   characterized beside the top's run, the own checks on
#                   them and both hand-offs
#   make signoff-1.2  release 1.2: release 1.0, ECO1 and the characterized
#                   views, sign-off of fbc_tap, fbc_comb_eco1 and fbc_top_r12,
#                   the own checks on the ECO'd design with the views' checks
#   make signoff-1.1  release 1.1 as it was declared: sign-off of fbc_tap,
#                   fbc_comb_eco1 and fbc_top_eco1, the own checks
#   make signoff-1.0  release 1.0 alone, sign-off of fbc_tap, fbc_comb and
#                   fbc_top, the own checks on it
#   make release    make signoff, and a run with --release at every level
#   make ci         what CI runs on every landing
#   make top-ir     the top's IR drop with the partitions' current along their straps
#   make long-nets  release 1.4's long nets on the routed fbc_top_r14
#   make m6-rows    router rows with no M6 track over each partition
#   make eco1-pictures  the ECO'd levels' layout pictures, new cells and
#                   rerouted nets in red (doc/images/fbc_*_eco1_route.png)

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
LEVELS := fbc_tap fbc_comb fbc_top
JOBS ?= 4
# Jobs of each partition's sign-off run beside the top's layout (8 threads).
# With release runs there are four such runs, so 2 jobs each keeps the
# machine's 15 cores about full.
PARTITION_JOBS ?= 2
SIGNOFF_RELEASE ?= 0
OUT := build/signoff

# The sign-off recipes start runs in the background beside a make of the
# layout. They call make through these copies, since make -n would run any
# line that names $(MAKE), the background runs included.
SUBMAKE := $(MAKE)
ECO1 := $(MAKE) --no-print-directory -f eco/eco1/eco1.mk

.PHONY: cases lint function place early layout views-1.0 views views-1.2 eco1 eco1-pictures signoff signoff-1.3 signoff-1.2 signoff-1.1 \
  signoff-1.0 release ci top-ir top-ir-case long-nets long-nets-case m6-rows m6-rows-case lef-pins lef-pins-case clean

# Reference model and cases
cases:
	python3 model/gen_cases.py

# RTL lint, every level
lint:
	for level in $(LEVELS); do \
	  python3 scripts/design_files.py designs/$$level.json > build/$$level.f; \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module $$level -f build/$$level.f; \
	done

# Bench and mutants through the sign-off command
function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants --out $(OUT)/$$level.function -j $(JOBS); \
	done

# Physical flow through placement
place:
	$(MAKE) -C flow tap comb

# Every level to GDS. The partitions run side by side; the top waits for
# their views.
layout:
	$(MAKE) -C flow -j 2 tap-views comb-views
	$(MAKE) -C flow top-views

# Hand-off views of every level from its final database (Siargao-FBC integration notes)
views-1.0: layout
	$(MAKE) -C flow -o tap-views -o comb-views -o top-views tap-sdc comb-sdc top-sdc
	bash scripts/collect_views.sh

# ECO1 needs release 1.0's views as well as its databases, because the views
# of release 1.1 take the tap's hand-off SDCs from there.
eco1: views-1.0
	$(ECO1) comb comb-rtl top top-rtl views

# Release 1.2 timing views, one sta session a level, corner and mode
# (scripts/characterize.sh), and the hand-off with them
CHARACTERIZE = bash scripts/characterize.sh
COLLECT_1.2 = VIEWS_LIBS=r12 VIEWS_OUT=build/views/release_1.2 VIEWS_VARIANT_fbc_comb=eco1_db \
  VIEWS_VARIANT_fbc_top=eco1_db bash scripts/collect_views.sh
COLLECT_1.3 = VIEWS_LIBS=r13 VIEWS_OUT=build/views/release_1.3 VIEWS_VARIANT_fbc_comb=eco1_db \
  VIEWS_VARIANT_fbc_top=eco1_db bash scripts/collect_views.sh
views-1.2: eco1
	CHAR_JOBS=4 $(CHARACTERIZE) fbc_tap
	CHAR_JOBS=4 $(CHARACTERIZE) fbc_comb
	CHAR_JOBS=6 $(CHARACTERIZE) fbc_top
	$(COLLECT_1.2)

# Release 1.3: release 1.2's views and hand-off, then the top's r13 views and
# their hand-off
views: views-1.2
	CHAR_JOBS=6 $(CHARACTERIZE) fbc_top r13
	$(COLLECT_1.3)

PARTITION_SIGNOFF = JOBS=$(PARTITION_JOBS) SIGNOFF_RELEASE=$(SIGNOFF_RELEASE) SIGNOFF_RECORD=$${SIGNOFF_RECORD:-0} \
  SIGNOFF_ECO=eco1 bash scripts/signoff.sh

# Release 1.4: the partitions as release 1.3 builds them (fbc_tap's release
# 1.0 layout and characterized views, ECO1's combiner and its views), the
# top laid out again as fbc_top_r14 beside them, then the top's run with its
# r14 views characterized beside it and the own checks, the long-net check
# among them, logged under $(OUT)/r14
R14_FLOW := $(MAKE) --no-print-directory -f flow/r14.mk
# The hand-off SDCs of ECO1's combiner, as ECO1's views target writes them,
# without that target's top ECO
COMB_ECO1_SDC := $(ECO1) --eval 'comb-sdc: ; $$(call sdc_views,comb)' comb-sdc
signoff:
	$(MAKE) -C flow -j 2 tap-views comb-views
	$(MAKE) -C flow -o tap-views tap-sdc
	mkdir -p $(OUT)/eco1 $(OUT)/r14
	$(PARTITION_SIGNOFF) level fbc_tap > $(OUT)/eco1/fbc_tap.log 2>&1 & tap=$$!; \
	CHAR_JOBS=1 $(CHARACTERIZE) fbc_tap > $(OUT)/r14/characterize_fbc_tap.log 2>&1 & tap_views=$$!; \
	status=0; comb=; comb_views=; \
	if $(ECO1) comb comb-rtl > $(OUT)/eco1/comb_eco.log 2>&1 && \
	   $(COMB_ECO1_SDC) >> $(OUT)/eco1/comb_eco.log 2>&1; then \
	  $(PARTITION_SIGNOFF) level fbc_comb_eco1 > $(OUT)/eco1/fbc_comb_eco1.log 2>&1 & comb=$$!; \
	  CHAR_JOBS=2 $(CHARACTERIZE) fbc_comb > $(OUT)/r14/characterize_fbc_comb.log 2>&1 & comb_views=$$!; \
	  $(R14_FLOW) views || status=$$?; \
	else \
	  status=1; echo "eco1: the combiner's ECO failed ($(OUT)/eco1/comb_eco.log)"; \
	fi; \
	wait $$tap || true; \
	if [[ -n $$comb ]]; then wait $$comb || true; fi; \
	wait $$tap_views || { status=1; echo "r14: the tap's characterization failed"; }; \
	if [[ -n $$comb_views ]]; then wait $$comb_views || { status=1; echo "r14: the combiner's characterization failed"; }; fi; \
	cat $(OUT)/eco1/comb_eco.log $(OUT)/eco1/fbc_tap.log $(OUT)/r14/characterize_fbc_tap.log; \
	if [[ -n $$comb ]]; then cat $(OUT)/eco1/fbc_comb_eco1.log $(OUT)/r14/characterize_fbc_comb.log; fi; \
	exit $$status
	JOBS=$(JOBS) SIGNOFF_ECO=r14 bash scripts/signoff.sh top

# Release 1.3, as release 1.2 below but for the top's r13 views, characterized
# beside the top's run with its r12 views, and the checks logged under
# $(OUT)/r13
signoff-1.3:
	$(MAKE) -C flow -j 2 tap-views comb-views
	mkdir -p $(OUT)/eco1 $(OUT)/r13
	$(PARTITION_SIGNOFF) level fbc_tap > $(OUT)/eco1/fbc_tap.log 2>&1 & tap=$$!; \
	CHAR_JOBS=1 $(CHARACTERIZE) fbc_tap > $(OUT)/r13/characterize_fbc_tap.log 2>&1 & tap_views=$$!; \
	$(ECO1) comb comb-rtl > $(OUT)/eco1/comb_eco.log 2>&1 & comb_eco=$$!; \
	$(SUBMAKE) views-1.0 & views=$$!; \
	status=0; comb=; comb_views=; \
	if wait $$comb_eco; then \
	  $(PARTITION_SIGNOFF) level fbc_comb_eco1 > $(OUT)/eco1/fbc_comb_eco1.log 2>&1 & comb=$$!; \
	  CHAR_JOBS=2 $(CHARACTERIZE) fbc_comb > $(OUT)/r13/characterize_fbc_comb.log 2>&1 & comb_views=$$!; \
	else \
	  status=1; echo "eco1: the combiner's ECO failed ($(OUT)/eco1/comb_eco.log)"; \
	fi; \
	wait $$views || status=$$?; \
	if [[ $$status -eq 0 ]]; then $(ECO1) top top-rtl views || status=$$?; fi; \
	wait $$tap || true; \
	if [[ -n $$comb ]]; then wait $$comb || true; fi; \
	wait $$tap_views || { status=1; echo "r13: the tap's characterization failed"; }; \
	if [[ -n $$comb_views ]]; then wait $$comb_views || { status=1; echo "r13: the combiner's characterization failed"; }; fi; \
	cat $(OUT)/eco1/comb_eco.log $(OUT)/eco1/fbc_tap.log $(OUT)/r13/characterize_fbc_tap.log; \
	if [[ -n $$comb ]]; then cat $(OUT)/eco1/fbc_comb_eco1.log $(OUT)/r13/characterize_fbc_comb.log; fi; \
	exit $$status
	JOBS=$(JOBS) SIGNOFF_RELEASE=$(SIGNOFF_RELEASE) SIGNOFF_ECO=r13 bash scripts/signoff.sh top

# Release 1.2. The tap's sign-off run and its characterization start once its
# layout is built, the combiner's once its ECO is done, both beside release
# 1.0's top and then the top's ECO. The top's run on the characterized views,
# the top's own characterization beside it, and the own checks follow.
signoff-1.2:
	$(MAKE) -C flow -j 2 tap-views comb-views
	mkdir -p $(OUT)/eco1 $(OUT)/r12
	$(PARTITION_SIGNOFF) level fbc_tap > $(OUT)/eco1/fbc_tap.log 2>&1 & tap=$$!; \
	CHAR_JOBS=1 $(CHARACTERIZE) fbc_tap > $(OUT)/r12/characterize_fbc_tap.log 2>&1 & tap_views=$$!; \
	$(ECO1) comb comb-rtl > $(OUT)/eco1/comb_eco.log 2>&1 & comb_eco=$$!; \
	$(SUBMAKE) views-1.0 & views=$$!; \
	status=0; comb=; comb_views=; \
	if wait $$comb_eco; then \
	  $(PARTITION_SIGNOFF) level fbc_comb_eco1 > $(OUT)/eco1/fbc_comb_eco1.log 2>&1 & comb=$$!; \
	  CHAR_JOBS=2 $(CHARACTERIZE) fbc_comb > $(OUT)/r12/characterize_fbc_comb.log 2>&1 & comb_views=$$!; \
	else \
	  status=1; echo "eco1: the combiner's ECO failed ($(OUT)/eco1/comb_eco.log)"; \
	fi; \
	wait $$views || status=$$?; \
	if [[ $$status -eq 0 ]]; then $(ECO1) top top-rtl views || status=$$?; fi; \
	wait $$tap || true; \
	if [[ -n $$comb ]]; then wait $$comb || true; fi; \
	wait $$tap_views || { status=1; echo "r12: the tap's characterization failed"; }; \
	if [[ -n $$comb_views ]]; then wait $$comb_views || { status=1; echo "r12: the combiner's characterization failed"; }; fi; \
	cat $(OUT)/eco1/comb_eco.log $(OUT)/eco1/fbc_tap.log $(OUT)/r12/characterize_fbc_tap.log; \
	if [[ -n $$comb ]]; then cat $(OUT)/eco1/fbc_comb_eco1.log $(OUT)/r12/characterize_fbc_comb.log; fi; \
	exit $$status
	JOBS=$(JOBS) SIGNOFF_RELEASE=$(SIGNOFF_RELEASE) SIGNOFF_ECO=r12 bash scripts/signoff.sh top

# Release 1.1 as declared. The tap's sign-off run starts once its views are
# built, the combiner's once its ECO is done, both beside release 1.0's top
# and then the top's ECO. The top's run and the own checks follow on release
# 1.1.
signoff-1.1:
	$(MAKE) -C flow -j 2 tap-views comb-views
	mkdir -p $(OUT)/eco1
	$(PARTITION_SIGNOFF) level fbc_tap > $(OUT)/eco1/fbc_tap.log 2>&1 & tap=$$!; \
	$(ECO1) comb comb-rtl > $(OUT)/eco1/comb_eco.log 2>&1 & comb_eco=$$!; \
	$(SUBMAKE) views-1.0 & views=$$!; \
	status=0; comb=; \
	if wait $$comb_eco; then \
	  $(PARTITION_SIGNOFF) level fbc_comb_eco1 > $(OUT)/eco1/fbc_comb_eco1.log 2>&1 & comb=$$!; \
	else \
	  status=1; echo "eco1: the combiner's ECO failed ($(OUT)/eco1/comb_eco.log)"; \
	fi; \
	wait $$views || status=$$?; \
	if [[ $$status -eq 0 ]]; then $(ECO1) top top-rtl views || status=$$?; fi; \
	wait $$tap || true; \
	if [[ -n $$comb ]]; then wait $$comb || true; fi; \
	cat $(OUT)/eco1/comb_eco.log $(OUT)/eco1/fbc_tap.log; \
	if [[ -n $$comb ]]; then cat $(OUT)/eco1/fbc_comb_eco1.log; fi; \
	exit $$status
	JOBS=$(JOBS) SIGNOFF_RELEASE=$(SIGNOFF_RELEASE) SIGNOFF_ECO=eco1 bash scripts/signoff.sh top

# Release 1.0 alone. The partitions' sign-off runs go side by side with the
# top's layout, which needs only their timing views.
signoff-1.0:
	$(MAKE) -C flow -j 2 tap-views comb-views
	mkdir -p $(OUT)
	JOBS=$(PARTITION_JOBS) SIGNOFF_RELEASE=$(SIGNOFF_RELEASE) SIGNOFF_RECORD=$${SIGNOFF_RECORD:-0} \
	  bash scripts/signoff.sh partitions > $(OUT)/partitions.log 2>&1 & partitions=$$!; \
	status=0; $(SUBMAKE) views-1.0 || status=$$?; \
	wait $$partitions || true; cat $(OUT)/partitions.log; exit $$status
	JOBS=$(JOBS) SIGNOFF_RELEASE=$(SIGNOFF_RELEASE) bash scripts/signoff.sh top

release:
	$(MAKE) signoff SIGNOFF_RELEASE=1

# The rerouted nets are the ECO log's list (eco1_summary in eco/eco1/common.tcl)
CELL_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)
eco1-pictures:
	mkdir -p build/eco1
	for level in comb top; do \
	  results=build/flow/fbc_$$level/results/asap7/fbc_$$level/eco1_db; \
	  log=build/flow/fbc_$$level/logs/asap7/fbc_$$level/eco1_db/6_0_eco1.log; \
	  grep '^eco1: nets rerouted' $$log | sed 's/^[^:]*:[^:]*: //' | tr ' ' '\n' > build/eco1/fbc_$${level}_rerouted.txt; \
	  lefs="$(CELL_LEFS)"; \
	  if [[ $$level == top ]]; then \
	    lefs="$$lefs $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef \
	      build/flow/fbc_tap/results/asap7/fbc_tap/base/fbc_tap.lef \
	      build/flow/fbc_comb/results/asap7/fbc_comb/eco1_db/fbc_comb.lef"; \
	  fi; \
	  python3 scripts/layout_png.py --mark-cells '^eco1_' --mark-nets build/eco1/fbc_$${level}_rerouted.txt \
	    doc/images/fbc_$${level}_eco1_route.png $$results/6_final.def $$lefs; \
	done

early: place
	$(MAKE) -C flow top
	signoff run signoff/fbc_tap.toml --early build/flow/fbc_tap/results/asap7/fbc_tap/base/3_place.odb --out $(OUT)/fbc_tap.early -j $(JOBS)
	signoff run signoff/fbc_comb.toml --early build/flow/fbc_comb/results/asap7/fbc_comb/base/3_place.odb --out $(OUT)/fbc_comb.early -j $(JOBS)
	signoff run signoff/fbc_top.toml --early build/flow/fbc_top/results/asap7/fbc_top/base/3_place.odb --out $(OUT)/fbc_top.early -j $(JOBS)

ci:
	bash scripts/ci.sh

# Static IR of the top, with each partition's current drawn along its
# straps. OpenROAD can stop without a verdict line, so the recipe adds one.
# Release 1.1 checks the ECO'd top with TOP_IR_TOP_RUN=fbc_top_eco1 and
# TOP_IR_RUNS='fbc_tap=fbc_tap fbc_comb=fbc_comb_eco1' (scripts/signoff.sh).
TOP_IR_DB ?= build/flow/fbc_top/results/asap7/fbc_top/eco/6_final.odb
TOP_IR_TOP_RUN ?= fbc_top
TOP_IR_RUNS ?= fbc_tap=fbc_tap fbc_comb=fbc_comb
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
# routed database (release 1.4's fbc_top_r14 by default). The case runs the
# check on release 1.3's top, which it must fail.
R14 = build/flow/fbc_top/results/asap7/fbc_top
LONG_NETS_PLAN_DB ?= $(R14)/r14/3_place.odb
LONG_NETS_PLAN ?= build/flow/fbc_top/reports/asap7/fbc_top/r14/3_repeaters.rpt
LONG_NETS_DB ?= $(R14)/r14_eco/6_final.odb
LONG_NETS_OUT ?= $(OUT)/long_nets
long-nets:
	mkdir -p $(LONG_NETS_OUT)
	LONG_NETS_PLAN_DB=$(LONG_NETS_PLAN_DB) LONG_NETS_PLAN=$(LONG_NETS_PLAN) LONG_NETS_DB=$(LONG_NETS_DB) \
	LONG_NETS_OUT=$(LONG_NETS_OUT) timeout 600 openroad -no_init -no_splash -exit scripts/long_nets.tcl \
	  > $(LONG_NETS_OUT)/check.log 2>&1 || status=$$?; \
	grep '^long_nets:' $(LONG_NETS_OUT)/check.log || true; \
	[[ $${status:-0} -eq 0 ]] && grep -q '^long_nets: PASS' $(LONG_NETS_OUT)/check.log

long-nets-case:
	! $(SUBMAKE) --no-print-directory long-nets LONG_NETS_PLAN_DB=$(R14)/base/3_place.odb \
	  LONG_NETS_PLAN=build/flow/fbc_top/reports/asap7/fbc_top/base/3_repeaters.rpt \
	  LONG_NETS_DB=$(R14)/eco1_db/6_final.odb LONG_NETS_OUT=$(OUT)/long_nets_case
	grep -q '^long_nets: FAIL .*buffers off a gap' $(OUT)/long_nets_case/check.log

# fbc_top_r14's pins against release 1.3's top (the ECO'd top of release
# 1.1), and the case: the tap's abstract must fail against it
lef-pins:
	python3 scripts/lef_pins.py $(R14)/r14_eco/fbc_top.lef $(R14)/eco1_db/fbc_top.lef

lef-pins-case:
	! python3 scripts/lef_pins.py build/flow/fbc_tap/results/asap7/fbc_tap/base/fbc_tap.lef $(R14)/eco1_db/fbc_top.lef

# Router rows over each partition with no M6 track, on a database's grid.
# The case is release 1.0's grid, whose pads straddle the rows.
M6_ROWS_DB ?= $(R14)/r14/2_floorplan.odb
m6-rows:
	M6_ROWS_DB=$(M6_ROWS_DB) timeout 600 openroad -no_init -no_splash -exit scripts/m6_rows.tcl > $(OUT)/m6_rows.log 2>&1 || status=$$?; \
	grep '^m6_rows:' $(OUT)/m6_rows.log || true; \
	[[ $${status:-0} -eq 0 ]] && grep -q '^m6_rows: PASS' $(OUT)/m6_rows.log

m6-rows-case:
	! $(SUBMAKE) --no-print-directory m6-rows M6_ROWS_DB=$(R14)/base/2_floorplan.odb OUT=$(OUT)/m6_rows_case
	grep -q '^m6_rows: FAIL .* lie across two rows' $(OUT)/m6_rows_case/m6_rows.log

clean:
	rm -rf build/flow build/signoff build/ci build/views build/views_eco1 build/eco1 build/char
