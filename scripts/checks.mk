# ----------------------------------------------------------------------------
# checks.mk
# Project checks beyond the sign-off command
# ----------------------------------------------------------------------------
# Included by the Makefile, or run alone with make -f scripts/checks.mk.
# Every check-NAME first runs check-NAME-bad, which succeeds only when the
# check fails on its bad input in tests/cases for the reason it was made with.

CHECK_BUILD := build/checks
CHECK_THREADS := 4
CHECK_OPENROAD := openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_STA := sta -no_init -no_splash -threads $(CHECK_THREADS) -exit

# The routed database when there is one, else the placed one
CHECK_SLICE_DB ?= $(firstword $(wildcard build/sac_slice/6_final.odb) build/sac_slice/3_place.odb)
CHECK_TOP_DB   ?= $(firstword $(wildcard build/sac_top/6_final.odb) build/sac_top/3_place.odb)

# bad_case NAME LOG COMMAND: COMMAND must fail and leave a line matching
# $(NAME_REASON) in LOG
define bad_case
	@mkdir -p $(dir $(2))
	@if $(3) > $(2) 2>&1; then \
	  cat $(2); echo "the bad input passed check $(1)"; exit 1; fi
	@grep -q -E '$($(1)_REASON)' $(2) || { cat $(2); echo "check $(1) failed for another reason"; exit 1; }
	@echo "bad input refused by check $(1):"
	@grep -E '^FAIL' $(2)
endef

.PHONY: checks checks-bad
checks: check-floorplan check-floorplan-top check-scan check-reset-x check-slvt check-chains check-skew check-flat check-m7-cover check-bumps
checks-bad: check-scan-bad check-reset-x-bad check-slvt-bad check-chains-bad check-skew-bad check-flat-bad check-m7-cover-bad check-bumps-bad

# ============================================================================
# Netlists from the databases
# ============================================================================
# Always rewritten, because the databases are rebuilt by other stages.
.PHONY: check-netlists
check-netlists:
	@mkdir -p $(CHECK_BUILD)/sac_slice $(CHECK_BUILD)/sac_top
	CHECK_DESIGN=$(CHECK_SLICE_DB) CHECK_NETLIST=$(CHECK_BUILD)/sac_slice/netlist.v \
	  $(CHECK_OPENROAD) scripts/scan_shift.tcl > $(CHECK_BUILD)/sac_slice/netlist.log 2>&1 \
	  || { tail -n 5 $(CHECK_BUILD)/sac_slice/netlist.log; exit 1; }

.PHONY: check-netlists-top
check-netlists-top: check-netlists
	CHECK_DESIGN=$(CHECK_TOP_DB) CHECK_NETLIST=$(CHECK_BUILD)/sac_top/netlist.v \
	  $(CHECK_OPENROAD) scripts/scan_shift.tcl > $(CHECK_BUILD)/sac_top/netlist.log 2>&1 \
	  || { tail -n 5 $(CHECK_BUILD)/sac_top/netlist.log; exit 1; }

# ============================================================================
# Scan shift
# ============================================================================
SCAN_SHIFT := python3 scripts/scan_shift.py

.PHONY: check-scan check-scan-slice check-scan-top check-scan-bad
check-scan: check-scan-slice check-scan-top

check-scan-slice: check-scan-bad check-netlists
	$(SCAN_SHIFT) --build $(CHECK_BUILD)/sac_slice/scan --top sac_slice --clock clk \
	  $(CHECK_BUILD)/sac_slice/netlist.v

check-scan-top: check-scan-bad check-netlists-top
	$(SCAN_SHIFT) --build $(CHECK_BUILD)/sac_top/scan --top sac_top --clock clk --clock pclk \
	  $(CHECK_BUILD)/sac_slice/netlist.v $(CHECK_BUILD)/sac_top/netlist.v

scan_REASON := ^FAIL  scan .*1 of 2 do not shift \(1\)
check-scan-bad:
	$(call bad_case,scan,$(CHECK_BUILD)/bad/scan.log,\
	  $(SCAN_SHIFT) --build $(CHECK_BUILD)/bad/scan --top scan_shift_bad --clock clk tests/cases/scan_shift_bad.v)

# ============================================================================
# Control outputs after reset
# ============================================================================
RESET_XCHECK := scripts/reset_xcheck.sh
RESET_RTL := rtl/sac_pkg.sv $(filter-out rtl/sac_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: check-reset-x check-reset-x-bad
check-reset-x: check-reset-x-bad
	$(RESET_XCHECK) $(CHECK_BUILD)/reset_x $(RESET_RTL)

reset-x_REASON := ^unknown trigger
check-reset-x-bad:
	$(call bad_case,reset-x,$(CHECK_BUILD)/bad/reset_x.log,\
	  $(RESET_XCHECK) $(CHECK_BUILD)/bad/reset_x $(filter-out rtl/sac_trigger.sv,$(RESET_RTL)) tests/cases/sac_trigger_no_reset.sv)

# ============================================================================
# SLVT share
# ============================================================================
SLVT_SHARE := $(CHECK_OPENROAD) scripts/slvt_share.tcl

.PHONY: check-slvt check-slvt-bad
check-slvt: check-slvt-bad
	CHECK_DESIGN=$(CHECK_SLICE_DB) $(SLVT_SHARE)
	CHECK_DESIGN=$(CHECK_TOP_DB) $(SLVT_SHARE)

slvt_REASON := ^FAIL  slvt  33.3% SLVT
check-slvt-bad:
	$(call bad_case,slvt,$(CHECK_BUILD)/bad/slvt.log,\
	  CHECK_DESIGN=tests/cases/slvt_bad.def $(SLVT_SHARE))

# ============================================================================
# Chain length and clocks
# ============================================================================
CHAIN_LENGTH := $(CHECK_OPENROAD) scripts/chain_length.tcl

.PHONY: check-chains check-chains-slice check-chains-top check-chains-bad
check-chains: check-chains-slice check-chains-top

# The slice's chain report lets the top count the flops behind its pins.
check-chains-slice: check-chains-bad
	@mkdir -p $(CHECK_BUILD)/sac_slice
	CHECK_DESIGN=$(CHECK_SLICE_DB) CHECK_REPORT=$(CHECK_BUILD)/sac_slice/chains.txt $(CHAIN_LENGTH)

check-chains-top: check-chains-slice
	CHECK_DESIGN=$(CHECK_TOP_DB) CHECK_BLOCK_CHAINS=$(CHECK_BUILD)/sac_slice/chains.txt $(CHAIN_LENGTH)

chains_REASON := chain 0 holds 501 flops
check-chains-bad:
	$(call bad_case,chains,$(CHECK_BUILD)/bad/chains.log,\
	  CHECK_DESIGN=tests/cases/chain_length_bad.def $(CHAIN_LENGTH))
	@grep -q 'chain 1 mixes clocks clk, pclk' $(CHECK_BUILD)/bad/chains.log || { echo "the mixed chain passed"; exit 1; }

# ============================================================================
# Flat assembly
# ============================================================================
# Netlists and parasitics come from the sign-off runs of both levels. Each
# is copied with bus ports, so that the top's bus connections link to the
# slice, and the slice's parasitics are read once per instance.
SIGNOFF_OUT        ?= build/signoff
FLAT_SLICE_NETLIST ?= $(SIGNOFF_OUT)/sac_slice/layout/final.v
FLAT_TOP_NETLIST   ?= $(SIGNOFF_OUT)/sac_top/layout/final.v
FLAT_SLICE_SPEF    ?= $(SIGNOFF_OUT)/sac_slice/parasitics/CORNER.spef
FLAT_TOP_SPEF      ?= $(SIGNOFF_OUT)/sac_top/parasitics/CORNER.spef
FLAT_TOP_SDC       ?= build/sac_top/6_final.sdc
FLAT_INSTANCES     := u_slice0 u_slice1 u_slice2 u_slice3
FLAT_BUILD         := $(CHECK_BUILD)/flat
BUS_PORTS          := python3 scripts/flat_timing.py

.PHONY: check-flat-views
check-flat-views:
	@mkdir -p $(FLAT_BUILD)
	$(BUS_PORTS) $(FLAT_SLICE_NETLIST) $(FLAT_BUILD)/sac_slice.v
	$(BUS_PORTS) $(FLAT_TOP_NETLIST) $(FLAT_BUILD)/sac_top.v
	$(foreach mode,func shift,\
	  python3 scripts/flat_reference.py $(FLAT_TOP_SDC) constraints/sac_top_$(mode).sdc $(FLAT_BUILD)/sac_top_$(mode).sdc &&) true
	$(foreach corner,SS TT FF,\
	  $(BUS_PORTS) $(subst CORNER,$(corner),$(FLAT_SLICE_SPEF)) $(FLAT_BUILD)/sac_slice_$(corner).spef && \
	  $(BUS_PORTS) $(subst CORNER,$(corner),$(FLAT_TOP_SPEF)) $(FLAT_BUILD)/sac_top_$(corner).spef &&) true

flat_spef = $(FLAT_BUILD)/sac_top_$(1).spef $(foreach instance,$(FLAT_INSTANCES),$(instance)=$(FLAT_BUILD)/sac_slice_$(1).spef)

# The near pair under the top's M7 (Specification, section 8.4): the routed
# slice extracted once for each near instance with the top's routed M7 over
# that instance drawn in (scripts/m7_over_slice.py). The file is taken once
# the timing line is in the log, whatever the slice's own verdict; the kit
# has one set of extraction rules, so one file serves every corner.
FLAT_NEAR      := u_slice0 u_slice1
FLAT_FAR       := u_slice2 u_slice3
FLAT_TOP_DEF   ?= build/sac_top/6_final.def
FLAT_SLICE_LEF ?= build/sac_slice/sac_slice.lef

$(FLAT_BUILD)/m7_wires_%.txt: $(FLAT_TOP_DEF) $(FLAT_SLICE_LEF) scripts/m7_over_slice.py
	@mkdir -p $(FLAT_BUILD)
	python3 scripts/m7_over_slice.py $(FLAT_TOP_DEF) $* $(FLAT_SLICE_LEF) $@

$(FLAT_BUILD)/sac_slice_cover_%.spef: build/sac_slice/6_final.odb constraints/sac_slice.sdc scripts/m7_cover.tcl $(FLAT_BUILD)/m7_wires_%.txt
	SAC_MODE=func CHECK_DB=build/sac_slice/6_final.odb CHECK_SDC=constraints/sac_slice.sdc \
	  CHECK_SPEF=$(FLAT_BUILD)/m7_cover_$*.spef CHECK_WIRES=$(FLAT_BUILD)/m7_wires_$*.txt \
	  $(M7_COVER) > $(FLAT_BUILD)/m7_cover_$*.log 2>&1 || true
	@grep -q '^setup at SS under the cover:' $(FLAT_BUILD)/m7_cover_$*.log || { tail -n 5 $(FLAT_BUILD)/m7_cover_$*.log; echo "the covered slice was not extracted"; exit 1; }
	$(BUS_PORTS) $(FLAT_BUILD)/m7_cover_$*.spef $@

FLAT_COVER := $(foreach instance,$(FLAT_NEAR),$(FLAT_BUILD)/sac_slice_cover_$(instance).spef)

flat_spef_cover = $(FLAT_BUILD)/sac_top_$(1).spef $(foreach instance,$(FLAT_NEAR),$(instance)=$(FLAT_BUILD)/sac_slice_cover_$(instance).spef) \
  $(foreach instance,$(FLAT_FAR),$(instance)=$(FLAT_BUILD)/sac_slice_$(1).spef)

# flat_env MODE
flat_env = SAC_MODE=$(1) \
  CHECK_NETLISTS="$(FLAT_BUILD)/sac_slice.v $(FLAT_BUILD)/sac_top.v" \
  CHECK_TOP=sac_top CHECK_BLOCK=sac_slice CHECK_CORNERS="SS TT FF" \
  CHECK_SDC="constraints/sac_top.sdc $(FLAT_BUILD)/sac_top_$(1).sdc" \
  CHECK_SPEF_SS="$(call flat_spef,SS)" CHECK_SPEF_TT="$(call flat_spef,TT)" CHECK_SPEF_FF="$(call flat_spef,FF)"
FLAT_ENV := $(call flat_env,func)

# flat_env_cover MODE: the same with the near pair under the cover
flat_env_cover = $(call flat_env,$(1)) \
  CHECK_SPEF_SS="$(call flat_spef_cover,SS)" CHECK_SPEF_TT="$(call flat_spef_cover,TT)" CHECK_SPEF_FF="$(call flat_spef_cover,FF)"

# The bad assembly: a block whose registers are clocked 190 ps late
FLAT_BAD := $(CHECK_BUILD)/bad/flat

.PHONY: check-flat-bad-views
check-flat-bad-views:
	@mkdir -p $(FLAT_BAD)
	@for file in tests/cases/flat_timing_bad_slice.v tests/cases/flat_timing_bad_top.v \
	    tests/cases/flat_timing_bad_slice.spef tests/cases/flat_timing_bad_top.spef; do \
	  $(BUS_PORTS) $$file $(FLAT_BAD)/$$(basename $$file) || exit 1; done

FLAT_BAD_SPEF := $(FLAT_BAD)/flat_timing_bad_top.spef u_slice0=$(FLAT_BAD)/flat_timing_bad_slice.spef
FLAT_BAD_ENV := CHECK_NETLISTS="$(FLAT_BAD)/flat_timing_bad_slice.v $(FLAT_BAD)/flat_timing_bad_top.v" \
  CHECK_TOP=flat_timing_bad_top CHECK_BLOCK=flat_timing_bad_slice \
  CHECK_SDC=tests/cases/flat_timing_bad.sdc CHECK_CORNERS="SS FF" \
  CHECK_SPEF_SS="$(FLAT_BAD_SPEF)" CHECK_SPEF_FF="$(FLAT_BAD_SPEF)"

# ----------------------------------------------------------------------------
# Skew at slice port registers
# ----------------------------------------------------------------------------
.PHONY: check-skew check-skew-bad
check-skew: check-skew-bad check-flat-views
	$(FLAT_ENV) CHECK_CORNER=SS $(CHECK_STA) scripts/port_skew.tcl
	$(FLAT_ENV) CHECK_CORNER=TT $(CHECK_STA) scripts/port_skew.tcl
	$(FLAT_ENV) CHECK_CORNER=FF $(CHECK_STA) scripts/port_skew.tcl

skew_REASON := ^FAIL  skew  [0-9]+\.[0-9] ps spread
check-skew-bad: check-flat-bad-views
	$(call bad_case,skew,$(CHECK_BUILD)/bad/skew.log,\
	  $(FLAT_BAD_ENV) CHECK_CORNER=SS $(CHECK_STA) scripts/port_skew.tcl)

# ----------------------------------------------------------------------------
# Flat timing per port group
# ----------------------------------------------------------------------------
.PHONY: check-flat check-flat-bad
# Hold without the cover, setup with it, in both modes; all four run, and
# any miss fails the check.
check-flat: check-flat-bad check-flat-views $(FLAT_COVER)
	@status=0; \
	for mode in func shift; do \
	  echo "flat: mode $$mode, hold, slices as extracted alone"; \
	  $(call flat_env,$$mode) CHECK_JUDGE=hold $(CHECK_STA) scripts/flat_timing.tcl || status=1; \
	  echo "flat: mode $$mode, setup, near pair under the M7 cover"; \
	  $(call flat_env_cover,$$mode) CHECK_JUDGE=setup $(CHECK_STA) scripts/flat_timing.tcl || status=1; \
	done; exit $$status

flat_REASON := ^FAIL  flat  top to slice hold -
check-flat-bad: check-flat-bad-views check-flat-annotation-bad check-flat-reference-bad
	$(call bad_case,flat,$(CHECK_BUILD)/bad/flat.log,\
	  $(FLAT_BAD_ENV) $(CHECK_STA) scripts/flat_timing.tcl)

# The same assembly with the slice's parasitics left out
flat_annotation_REASON := ^FAIL  flat  [0-9]+ drivers of connected nets without SS parasitics
.PHONY: check-flat-annotation-bad
check-flat-annotation-bad: check-flat-bad-views
	$(call bad_case,flat_annotation,$(CHECK_BUILD)/bad/flat_annotation.log,\
	  $(FLAT_BAD_ENV) CHECK_SPEF_SS=$(FLAT_BAD)/flat_timing_bad_top.spef \
	  CHECK_SPEF_FF=$(FLAT_BAD)/flat_timing_bad_top.spef $(CHECK_STA) scripts/flat_timing.tcl)

# The top's port groups are timed in the flat assembly from the reference
# registers of the top's own final SDC (scripts/flat_reference.py), since
# the mean clock arrival over every flat register is another point. A final
# SDC that names two reference registers for one clock is refused.
flat_reference_REASON := ^FAIL  flat reference  clock clk has 2 reference registers
.PHONY: check-flat-reference-bad
check-flat-reference-bad:
	$(call bad_case,flat_reference,$(CHECK_BUILD)/bad/flat_reference.log,\
	  python3 scripts/flat_reference.py tests/cases/flat_reference_bad.sdc constraints/sac_top_func.sdc $(CHECK_BUILD)/bad/flat_reference.sdc)

# ----------------------------------------------------------------------------
# Slice setup under the top's M7
# ----------------------------------------------------------------------------
# The routed slice is extracted under M7 wires at the density that the top
# routes over the near pair (Specification, section 8.4), and under the
# top's own M7 over each near instance.
M7_COVER := $(CHECK_OPENROAD) scripts/m7_cover.tcl
M7_DENSITY ?= 0.64

.PHONY: check-m7-cover check-m7-cover-bad
# Both the planned cover and the top's routed M7 over each near instance
# must leave setup.
check-m7-cover: check-m7-cover-bad $(FLAT_COVER)
	@mkdir -p $(CHECK_BUILD)/sac_slice
	SAC_MODE=func CHECK_DB=build/sac_slice/6_final.odb CHECK_SDC=constraints/sac_slice.sdc \
	  CHECK_SPEF=$(CHECK_BUILD)/sac_slice/m7_cover.spef CHECK_DENSITY=$(M7_DENSITY) \
	  $(M7_COVER) > $(CHECK_BUILD)/sac_slice/m7_cover.log 2>&1 || { grep -E '^(FAIL|PASS|cover|setup)' $(CHECK_BUILD)/sac_slice/m7_cover.log; tail -n 5 $(CHECK_BUILD)/sac_slice/m7_cover.log; exit 1; }
	@grep -E '^(PASS|cover|setup)' $(CHECK_BUILD)/sac_slice/m7_cover.log
	@for instance in $(FLAT_NEAR); do grep -E '^(PASS|FAIL|cover)' $(FLAT_BUILD)/m7_cover_$$instance.log; done
	@! grep -q '^FAIL' $(foreach instance,$(FLAT_NEAR),$(FLAT_BUILD)/m7_cover_$(instance).log)

m7_cover_REASON := ^FAIL  m7_cover  setup slack -
check-m7-cover-bad:
	$(call bad_case,m7_cover,$(CHECK_BUILD)/bad/m7_cover.log,\
	  SAC_MODE=func CHECK_DB=build/sac_slice/6_final.odb CHECK_SDC=tests/cases/m7_cover_bad.sdc \
	  CHECK_SPEF=$(CHECK_BUILD)/bad/m7_cover.spef CHECK_DENSITY=$(M7_DENSITY) $(M7_COVER))

# ----------------------------------------------------------------------------
# Sign-off feed points against the power grid's bumps
# ----------------------------------------------------------------------------
# The feed points in signoff/sac_top.toml are generated from the bump list
# of the top's power grid stage, and must match the one that was built.
BUMP_SOURCES := python3 scripts/bump_sources.py

.PHONY: check-bumps check-bumps-bad
check-bumps: check-bumps-bad
	$(BUMP_SOURCES) build/sac_top/reports/bumps.txt signoff/sac_top.toml --check

bumps_REASON := ^FAIL  bumps  .*bump sources differ from tests/cases/bumps_bad.txt
check-bumps-bad:
	$(call bad_case,bumps,$(CHECK_BUILD)/bad/bumps.log,\
	  $(BUMP_SOURCES) tests/cases/bumps_bad.txt signoff/sac_top.toml --check)

# ----------------------------------------------------------------------------
# Budget table per slice position
# ----------------------------------------------------------------------------
# A report, not a check: flat slack and the boundary delays per slice port
# group and instance, setup at SS with the near pair under the M7 cover and
# hold at FF as extracted alone, in both modes (scripts/flat_budget.tcl).
# scripts/budget_table.py folds the four tables into one.
BUDGET_BUILD := $(CHECK_BUILD)/budget

.PHONY: budget-table
budget-table: check-flat-views $(FLAT_COVER)
	@mkdir -p $(BUDGET_BUILD)
	@status=0; \
	for mode in func shift; do \
	  $(call flat_env_cover,$$mode) CHECK_CORNERS=SS CHECK_TABLE=$(BUDGET_BUILD)/$${mode}_SS.csv \
	    $(CHECK_STA) scripts/flat_budget.tcl > $(BUDGET_BUILD)/$${mode}_SS.log 2>&1 & \
	  $(call flat_env,$$mode) CHECK_CORNERS=FF CHECK_TABLE=$(BUDGET_BUILD)/$${mode}_FF.csv \
	    $(CHECK_STA) scripts/flat_budget.tcl > $(BUDGET_BUILD)/$${mode}_FF.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h -E '^(PASS|FAIL)' $(BUDGET_BUILD)/*.log; exit $$status
