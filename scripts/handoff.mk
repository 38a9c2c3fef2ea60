# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off views, pin tables and report excerpts
# ----------------------------------------------------------------------------
# Included by the Makefile after checks.mk, whose bad_case and flat timing
# settings it reuses. Every target here reads finished builds, sign-off runs
# and check outputs, and none of them names a flow output as a
# prerequisite, so no stage is ever rebuilt from here.
ifeq ($(origin bad_case),undefined)
include scripts/checks.mk
endif

HANDOFF_SLICE_BUILD ?= build/sac_slice
HANDOFF_TOP_BUILD   ?= build/sac_top
HANDOFF_SIGNOFF     ?= build/signoff
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_DIR         ?= build/handoff
HANDOFF_CPUS        ?=
HANDOFF_THREADS     ?= 3
HANDOFF_TASKSET      = $(if $(HANDOFF_CPUS),taskset -c $(HANDOFF_CPUS))

HANDOFF_OPENROAD = $(HANDOFF_TASKSET) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA      = $(HANDOFF_TASKSET) sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_SLICE_DB = $(HANDOFF_SLICE_BUILD)/6_final.odb
HANDOFF_TOP_DB   = $(HANDOFF_TOP_BUILD)/6_final.odb
HANDOFF_REPORTS  = $(HANDOFF_DIR)/reports

.PHONY: handoff handoff-signoff handoff-views handoff-sdc handoff-checks
.PHONY: check-pins check-pins-bad pin-tables

# The whole set, from an empty folder, so that nothing of an earlier build
# is left in it
handoff: export HANDOFF_README = $(HANDOFF_README_TEXT)
handoff:
	rm -rf $(HANDOFF_DIR)
	$(MAKE) --no-print-directory handoff-signoff check-pins handoff-views handoff-sdc handoff-checks
	printf '%s\n' "$$HANDOFF_README" > $(HANDOFF_DIR)/README
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off set in $(HANDOFF_DIR):"
	@grep -h -E '^(PASS|FAIL)' $(HANDOFF_DIR)/pins/pins.log $(HANDOFF_REPORTS)/signoff/excerpt.log $(HANDOFF_REPORTS)/sdc/*.log
	@cat $(HANDOFF_REPORTS)/checks/verdicts.txt

# ============================================================================
# Sign-off excerpts
# ============================================================================
# Each run must have judged the database handed over, and read the same
# constraints as those the SDC views below are written from. The flat
# checks read the top's constraints from the checkout.
HANDOFF_TOP_SOURCES = $(addprefix $(HANDOFF_CONSTRAINTS)/,sac_top.sdc sac_top_func.sdc sac_top_shift.sdc) \
  $(filter-out $(HANDOFF_CONSTRAINTS)/sac_top.sdc,constraints/sac_top.sdc)

handoff-signoff:
	@mkdir -p $(HANDOFF_REPORTS)/signoff
	set -o pipefail; python3 scripts/signoff_excerpt.py $(HANDOFF_SIGNOFF)/sac_slice $(HANDOFF_SLICE_DB) \
	  $(HANDOFF_REPORTS)/signoff/sac_slice $(HANDOFF_CONSTRAINTS)/sac_slice.sdc | tee $(HANDOFF_REPORTS)/signoff/excerpt.log
	set -o pipefail; python3 scripts/signoff_excerpt.py $(HANDOFF_SIGNOFF)/sac_top $(HANDOFF_TOP_DB) \
	  $(HANDOFF_REPORTS)/signoff/sac_top $(HANDOFF_TOP_SOURCES) | tee -a $(HANDOFF_REPORTS)/signoff/excerpt.log

# ============================================================================
# Pin-order tables
# ============================================================================
PIN_ORDER = $(HANDOFF_OPENROAD) scripts/pin_order.tcl

check-pins: check-pins-bad
	@mkdir -p $(HANDOFF_DIR)/pins
	set -o pipefail; CHECK_DESIGN=$(HANDOFF_TOP_DB) CHECK_TABLES=$(HANDOFF_DIR)/pins $(PIN_ORDER) | tee $(HANDOFF_DIR)/pins/pins.log
	set -o pipefail; CHECK_DESIGN=$(HANDOFF_SLICE_DB) CHECK_TABLES=$(HANDOFF_DIR)/pins $(PIN_ORDER) | tee -a $(HANDOFF_DIR)/pins/pins.log

# The bad top interleaves its data port by port and has a scan pin inside
# its east edge. Both faults must be reported.
pins_REASON := ^FAIL  pins  .*: 2 problems, 1 off an edge
check-pins-bad:
	$(call bad_case,pins,$(HANDOFF_DIR)/bad/pins.log,\
	  CHECK_DESIGN=tests/cases/pin_order_bad.def CHECK_TABLES=$(HANDOFF_DIR)/bad/pins $(PIN_ORDER))
	@grep -q 'south edge out of the frozen fabric order at pin 8' $(HANDOFF_DIR)/bad/pins.log || { echo "the port-by-port order passed"; exit 1; }
	@grep -q 'scan_out\[0\] lies 0.500 um off the east edge, inside the die' $(HANDOFF_DIR)/bad/pins.log || { echo "the pin off its edge passed"; exit 1; }

# The committed tables in doc/pins, from the same builds
pin-tables: check-pins
	cp $(HANDOFF_DIR)/pins/*.csv doc/pins/

# ============================================================================
# Views
# ============================================================================
# SOURCE=TARGET pairs. A view older than its level's final database was not
# written from it and stops the copy.
HANDOFF_SLICE_FILES := \
  sac_slice.lef=sac_slice.lef \
  $(foreach corner,SS TT FF,sac_slice_$(corner).lib=sac_slice_$(corner).lib) \
  6_final.v=sac_slice.v \
  $(foreach corner,SS TT FF,6_final.spef=sac_slice_$(corner).spef) \
  6_final.gds=sac_slice.gds

HANDOFF_TOP_FILES := \
  sac_top.lef=sac_top.lef \
  $(foreach corner,SS TT FF,sac_top_$(corner).lib=sac_top_$(corner).lib) \
  6_final.v=sac_top.v \
  6_final_SS.spef=sac_top_SS.spef 6_final.spef=sac_top_TT.spef 6_final_FF.spef=sac_top_FF.spef \
  6_final.gds=sac_top.gds

# handoff_copy BUILD PAIRS LEVEL
define handoff_copy
	@mkdir -p $(HANDOFF_DIR)/$(3)
	@for pair in $(2); do \
	  source=$(1)/$${pair%%=*}; target=$(HANDOFF_DIR)/$(3)/$${pair#*=}; \
	  if ! test -f $$source; then echo "FAIL  handoff  no file $$source"; exit 1; fi; \
	  if test $$source -ot $(1)/6_final.odb; then echo "FAIL  handoff  $$source is older than $(1)/6_final.odb"; exit 1; fi; \
	  echo "$$source -> $$target"; cp $$source $$target || exit 1; \
	done
endef

handoff-views:
	@test -f $(HANDOFF_SLICE_DB) || { echo "FAIL  handoff  no file $(HANDOFF_SLICE_DB)"; exit 1; }
	@test -f $(HANDOFF_TOP_DB) || { echo "FAIL  handoff  no file $(HANDOFF_TOP_DB)"; exit 1; }
	$(call handoff_copy,$(HANDOFF_SLICE_BUILD),$(HANDOFF_SLICE_FILES),sac_slice)
	$(call handoff_copy,$(HANDOFF_TOP_BUILD),$(HANDOFF_TOP_FILES),sac_top)

# The constraints are mode-driven Tcl that sources the sign-off command's
# helpers, so each mode is written out resolved, as OpenSTA reads it on the
# routed database with its parasitics.
MODE_SDC = $(HANDOFF_OPENROAD) scripts/mode_sdc.tcl

handoff-sdc:
	@mkdir -p $(HANDOFF_DIR)/sac_slice $(HANDOFF_DIR)/sac_top $(HANDOFF_REPORTS)/sdc
	@for mode in func shift; do \
	  SDC_LEVEL=sac_slice SDC_BUILD=$(HANDOFF_SLICE_BUILD) SAC_MODE=$$mode SDC_THREADS=$(HANDOFF_THREADS) \
	    SDC_FILES=$(HANDOFF_CONSTRAINTS)/sac_slice.sdc SDC_OUTPUT=$(HANDOFF_DIR)/sac_slice/sac_slice_$$mode.sdc \
	    $(MODE_SDC) > $(HANDOFF_REPORTS)/sdc/sac_slice_$$mode.log 2>&1 \
	    || { tail -n 5 $(HANDOFF_REPORTS)/sdc/sac_slice_$$mode.log; exit 1; }; \
	  grep '^PASS' $(HANDOFF_REPORTS)/sdc/sac_slice_$$mode.log; \
	  SDC_LEVEL=sac_top SDC_BUILD=$(HANDOFF_TOP_BUILD) SAC_MODE=$$mode SDC_THREADS=$(HANDOFF_THREADS) \
	    SDC_FILES="$(HANDOFF_CONSTRAINTS)/sac_top.sdc $(HANDOFF_CONSTRAINTS)/sac_top_$$mode.sdc" \
	    SDC_OUTPUT=$(HANDOFF_DIR)/sac_top/sac_top_$$mode.sdc \
	    $(MODE_SDC) > $(HANDOFF_REPORTS)/sdc/sac_top_$$mode.log 2>&1 \
	    || { tail -n 5 $(HANDOFF_REPORTS)/sdc/sac_top_$$mode.log; exit 1; }; \
	  grep '^PASS' $(HANDOFF_REPORTS)/sdc/sac_top_$$mode.log; \
	done

# ============================================================================
# Check excerpts
# ============================================================================
# The checks print their results and keep no report file, so the ones that
# judge the hand-off are run here again on the same databases, and on the
# flat views that check-flat-views wrote from the sign-off runs. A check
# that fails is carried into the set with its verdict. A log without a
# verdict line stops the target.
HANDOFF_CHECKS   = $(HANDOFF_REPORTS)/checks
HANDOFF_FLAT_IN := $(addprefix $(FLAT_BUILD)/,sac_slice.v sac_top.v sac_top_func.sdc sac_top_shift.sdc \
  $(foreach corner,SS TT FF,sac_slice_$(corner).spef sac_top_$(corner).spef)) $(FLAT_COVER)

# handoff_verdict LOG
handoff_verdict = grep -q -E '^(PASS|FAIL)  ' $(1) || { tail -n 5 $(1); echo "FAIL  handoff  $(1) holds no verdict"; exit 1; }

handoff-checks:
	@mkdir -p $(HANDOFF_CHECKS)
	@for file in $(HANDOFF_FLAT_IN); do \
	  test -f $$file || { echo "FAIL  handoff  no file $$file, which check-flat-views writes"; exit 1; }; done
	CHECK_DESIGN=$(HANDOFF_SLICE_DB) $(HANDOFF_OPENROAD) scripts/slvt_share.tcl > $(HANDOFF_CHECKS)/slvt.txt 2>&1 || true
	@$(call handoff_verdict,$(HANDOFF_CHECKS)/slvt.txt)
	CHECK_DESIGN=$(HANDOFF_TOP_DB) $(HANDOFF_OPENROAD) scripts/slvt_share.tcl >> $(HANDOFF_CHECKS)/slvt.txt 2>&1 || true
	@test $$(grep -c -E '^(PASS|FAIL)  slvt' $(HANDOFF_CHECKS)/slvt.txt) = 2 || { echo "FAIL  handoff  slvt.txt lacks a level"; exit 1; }
	CHECK_DESIGN=$(HANDOFF_SLICE_DB) CHECK_REPORT=$(HANDOFF_CHECKS)/chains_sac_slice.txt \
	  $(HANDOFF_OPENROAD) scripts/chain_length.tcl > $(HANDOFF_CHECKS)/chains.txt 2>&1 || true
	@$(call handoff_verdict,$(HANDOFF_CHECKS)/chains.txt)
	CHECK_DESIGN=$(HANDOFF_TOP_DB) CHECK_BLOCK_CHAINS=$(HANDOFF_CHECKS)/chains_sac_slice.txt \
	  $(HANDOFF_OPENROAD) scripts/chain_length.tcl >> $(HANDOFF_CHECKS)/chains.txt 2>&1 || true
	@test $$(grep -c -E '^(PASS|FAIL)  chains' $(HANDOFF_CHECKS)/chains.txt) = 2 || { echo "FAIL  handoff  chains.txt lacks a level"; exit 1; }
	for corner in SS TT FF; do \
	  $(FLAT_ENV) CHECK_CORNER=$$corner $(HANDOFF_STA) scripts/port_skew.tcl > $(HANDOFF_CHECKS)/skew_$$corner.txt 2>&1; \
	  $(call handoff_verdict,$(HANDOFF_CHECKS)/skew_$$corner.txt); \
	done
	for mode in func shift; do \
	  $(call flat_env,$$mode) CHECK_JUDGE=hold $(HANDOFF_STA) scripts/flat_timing.tcl > $(HANDOFF_CHECKS)/flat_$${mode}_hold.txt 2>&1; \
	  $(call handoff_verdict,$(HANDOFF_CHECKS)/flat_$${mode}_hold.txt); \
	  $(call flat_env_cover,$$mode) CHECK_JUDGE=setup $(HANDOFF_STA) scripts/flat_timing.tcl > $(HANDOFF_CHECKS)/flat_$${mode}_setup.txt 2>&1; \
	  $(call handoff_verdict,$(HANDOFF_CHECKS)/flat_$${mode}_setup.txt); \
	done
	cd $(HANDOFF_CHECKS) && grep -E '^(PASS|FAIL)  ' chains.txt flat_*.txt skew_*.txt slvt.txt > verdicts.txt

# ============================================================================
# README of the set
# ============================================================================
define HANDOFF_README_TEXT
Hand-off set of sac_top and sac_slice, written by make handoff (scripts/handoff.mk).
Do not edit. It was read from $(HANDOFF_TOP_BUILD), $(HANDOFF_SLICE_BUILD), the
sign-off runs in $(HANDOFF_SIGNOFF) and the constraints in $(HANDOFF_CONSTRAINTS).
SHA256SUMS lists every file.

sac_slice/  sac_slice.lef, sac_slice_SS/TT/FF.lib, sac_slice.v, sac_slice_SS/TT/FF.spef,
            sac_slice.gds, sac_slice_func.sdc, sac_slice_shift.sdc
sac_top/    sac_top.lef, sac_top_SS/TT/FF.lib, sac_top.v, sac_top_SS/TT/FF.spef,
            sac_top.gds (slice layout merged), sac_top_func.sdc, sac_top_shift.sdc
pins/       pin-order tables of the top's south, west and east edges and the
            slice's port edge (scripts/pin_order.tcl), and their check
reports/    signoff/LEVEL/summary.txt, contents.txt, report.json, timing/ and
            ir_VDD.txt, ir_VSS.txt from each sign-off run, checks/ with flat
            timing, skew at slice port registers, scan chains and SLVT share,
            and the logs of the SDC files
bad/        the pin check on its bad input, tests/cases/pin_order_bad.def,
            which it must refuse

The Liberty files of both levels rest on the memory macros' typical-only
views, derated, so their figures are estimates. The kit has one set of
extraction rules, so the three SPEF files of a level hold the same extraction.
The SDC files are the mode-driven constraints resolved for func and shift by
scripts/mode_sdc.tcl on the routed database. The design is signed off only
where reports/signoff/LEVEL/summary.txt gives SIGNOFF PASS.

To time the block flat in mode shift, remove the case analysis on scan_en
and set its paths false: OpenSTA passes no clock through a clock gate whose
SE is held at 1, so every register behind one is left untimed without a
warning. Read the first SPEF of a corner with -corner and every further one
into the same parasitics with -name, since a second read_spef -corner
replaces the parasitics read before it.
endef
