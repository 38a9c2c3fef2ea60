# ----------------------------------------------------------------------------
# Makefile
# Build, flow and check targets of the checker
# ----------------------------------------------------------------------------
SHELL := /bin/bash
.DEFAULT_GOAL := place-slice

.PHONY: ci
ci:
	scripts/ci.sh

# ============================================================================
# Slice flow
# ============================================================================
SLICE_BUILD := build/sac_slice
SLICE_FLOW  := flow/sac_slice
SLICE_LOGS  := $(SLICE_BUILD)/logs
SLICE_RTL   := rtl/sac_pkg.sv rtl/sac_clock_gate.sv rtl/sac_rf_128x64.sv $(sort $(wildcard rtl/sac_slice*.sv))
SLICE_SDC   := constraints/sac_slice.sdc
SLICE_TCL   := flow/common/platform.tcl flow/common/session.tcl flow/common/scan.tcl $(SLICE_FLOW)/config.tcl

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the hashes of a stage's inputs and the tool version, and is
# rewritten only when they change. A stage reruns for new content, never for
# a new date alone.
.PHONY: slice-force
slice-force:

define slice_stamp
$(SLICE_BUILD)/stamps/$(1).sha256: $(2) slice-force
	@mkdir -p $$(@D)
	@{ sha256sum $(2); $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Each stage logs its run time and peak memory beside its log, which is
# named after the script unless a second argument names it. Stages run at
# eight threads, and SLICE_CPUS, when given, pins them to those cores.
SLICE_CPUS ?=
SLICE_TASKSET = $(if $(SLICE_CPUS),taskset -c $(SLICE_CPUS))
SLICE_OPENROAD = mkdir -p $(SLICE_LOGS) && \
  /usr/bin/time -v -o $(SLICE_LOGS)/$(or $(2),$(1)).time \
  $(SLICE_TASKSET) openroad -no_init -no_splash -exit $(SLICE_FLOW)/$(1).tcl \
  > $(SLICE_LOGS)/$(or $(2),$(1)).log 2>&1 || (tail -n 30 $(SLICE_LOGS)/$(or $(2),$(1)).log; exit 1)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(eval $(call slice_stamp,1_synth,$(SLICE_RTL) flow/yosys/synth.tcl flow/common/platform.tcl,yosys -V))

$(SLICE_BUILD)/1_synth.v: $(SLICE_BUILD)/stamps/1_synth.sha256
	mkdir -p $(SLICE_LOGS)
	SYNTH_TOP=sac_slice \
	SYNTH_FILES="$(SLICE_RTL)" \
	SYNTH_MACROS=fakeregfile_128x64 \
	SYNTH_BUS_PORTS=1 \
	SYNTH_PERIOD_PS=862 \
	SYNTH_NETLIST=$@.partial \
	SYNTH_REPORTS=$(SLICE_BUILD)/reports \
	/usr/bin/time -v -o $(SLICE_LOGS)/1_synth.time \
	yosys -q -l $(SLICE_LOGS)/1_synth.log -c flow/yosys/synth.tcl
	mv $@.partial $@

.PHONY: synth-slice
synth-slice: $(SLICE_BUILD)/1_synth.v

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
SLICE_FLOORPLAN_IN := $(SLICE_BUILD)/1_synth.v $(SLICE_SDC) $(SLICE_TCL) \
  $(addprefix $(SLICE_FLOW)/,2_floorplan.tcl pins.tcl macros.tcl pdn.tcl)

$(eval $(call slice_stamp,2_floorplan,$(SLICE_FLOORPLAN_IN),openroad -version))

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/stamps/2_floorplan.sha256
	$(call SLICE_OPENROAD,2_floorplan)

.PHONY: floorplan-slice
floorplan-slice: $(SLICE_BUILD)/2_floorplan.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(eval $(call slice_stamp,3_1_global_place,$(SLICE_BUILD)/2_floorplan.odb $(SLICE_SDC) $(SLICE_TCL) $(SLICE_FLOW)/3_1_global_place.tcl,openroad -version))

$(SLICE_BUILD)/3_1_global_place.odb: $(SLICE_BUILD)/stamps/3_1_global_place.sha256
	$(call SLICE_OPENROAD,3_1_global_place)

$(eval $(call slice_stamp,3_2_repair_design,$(SLICE_BUILD)/3_1_global_place.odb $(SLICE_SDC) $(SLICE_TCL) $(SLICE_FLOW)/3_2_repair_design.tcl,openroad -version))

$(SLICE_BUILD)/3_2_repair_design.odb: $(SLICE_BUILD)/stamps/3_2_repair_design.sha256
	$(call SLICE_OPENROAD,3_2_repair_design)

$(eval $(call slice_stamp,3_3_detail_place,$(SLICE_BUILD)/3_2_repair_design.odb $(SLICE_SDC) $(SLICE_TCL) $(SLICE_FLOW)/3_3_detail_place.tcl,openroad -version))

$(SLICE_BUILD)/3_place.odb: $(SLICE_BUILD)/stamps/3_3_detail_place.sha256
	$(call SLICE_OPENROAD,3_3_detail_place)

# ----------------------------------------------------------------------------
# Reports and views of the placed slice
# ----------------------------------------------------------------------------
$(eval $(call slice_stamp,3_4_report,$(SLICE_BUILD)/3_place.odb $(SLICE_SDC) $(SLICE_TCL) $(SLICE_FLOW)/3_4_report.tcl $(SLICE_FLOW)/report.tcl,openroad -version))

$(SLICE_BUILD)/reports/3_place.txt: $(SLICE_BUILD)/stamps/3_4_report.sha256
	$(call SLICE_OPENROAD,3_4_report)


.PHONY: place-slice
place-slice: $(SLICE_BUILD)/3_place.odb $(SLICE_BUILD)/reports/3_place.txt

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
$(eval $(call slice_stamp,4_1_cts,$(SLICE_BUILD)/3_place.odb $(SLICE_SDC) $(SLICE_TCL) $(SLICE_FLOW)/4_1_cts.tcl $(SLICE_FLOW)/clock_report.tcl,openroad -version))

$(SLICE_BUILD)/4_1_cts.odb: $(SLICE_BUILD)/stamps/4_1_cts.sha256
	$(call SLICE_OPENROAD,4_1_cts)

$(eval $(call slice_stamp,4_2_repair_timing,$(SLICE_BUILD)/4_1_cts.odb $(SLICE_SDC) $(SLICE_TCL) $(SLICE_FLOW)/4_2_repair_timing.tcl $(SLICE_FLOW)/clock_report.tcl,openroad -version))

$(SLICE_BUILD)/4_cts.odb: $(SLICE_BUILD)/stamps/4_2_repair_timing.sha256
	$(call SLICE_OPENROAD,4_2_repair_timing)

.PHONY: cts-slice
cts-slice: $(SLICE_BUILD)/4_cts.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
$(eval $(call slice_stamp,5_1_global_route,$(SLICE_BUILD)/4_cts.odb $(SLICE_SDC) $(SLICE_TCL) $(SLICE_FLOW)/5_1_global_route.tcl,openroad -version))

$(SLICE_BUILD)/5_1_global_route.odb: $(SLICE_BUILD)/stamps/5_1_global_route.sha256
	$(call SLICE_OPENROAD,5_1_global_route)

$(eval $(call slice_stamp,5_2_detail_route,$(SLICE_BUILD)/5_1_global_route.odb $(SLICE_TCL) $(SLICE_FLOW)/5_2_detail_route.tcl $(SLICE_FLOW)/5_2_mend.tcl flow/common/reroute.tcl,openroad -version))

# A route that ends on markers saves 5_2_route.failed.odb, and the mend
# stage routes the nets at them again.
$(SLICE_BUILD)/5_2_route.odb: $(SLICE_BUILD)/stamps/5_2_detail_route.sha256
	rm -f $(SLICE_BUILD)/5_2_route.failed.odb
	$(call SLICE_OPENROAD,5_2_detail_route) || { test -f $(SLICE_BUILD)/5_2_route.failed.odb && $(call SLICE_OPENROAD,5_2_mend); }

.PHONY: route-slice
route-slice: $(SLICE_BUILD)/5_2_route.odb

# ----------------------------------------------------------------------------
# Final database, GDS and views
# ----------------------------------------------------------------------------
SLICE_FINAL := $(addprefix $(SLICE_BUILD)/6_final.,odb def v spef sdc)

$(eval $(call slice_stamp,5_3_ports,$(SLICE_BUILD)/5_2_route.odb $(SLICE_TCL) $(SLICE_FLOW)/5_3_ports.tcl,openroad -version))

$(SLICE_BUILD)/5_3_ports.odb: $(SLICE_BUILD)/stamps/5_3_ports.sha256
	$(call SLICE_OPENROAD,5_3_ports)

$(eval $(call slice_stamp,5_4_eco,$(SLICE_BUILD)/5_3_ports.odb $(SLICE_SDC) $(SLICE_TCL) $(SLICE_FLOW)/5_4_extract.tcl $(SLICE_FLOW)/5_4_eco.tcl flow/common/eco.tcl flow/common/m7_cover.tcl,openroad -version))

$(SLICE_BUILD)/5_4_eco.odb: $(SLICE_BUILD)/stamps/5_4_eco.sha256
	$(call SLICE_OPENROAD,5_4_extract)
	$(call SLICE_OPENROAD,5_4_eco)

$(eval $(call slice_stamp,6_final,$(SLICE_BUILD)/5_4_eco.odb $(SLICE_SDC) $(SLICE_TCL) $(SLICE_FLOW)/6_final.tcl,openroad -version))

$(SLICE_FINAL) &: $(SLICE_BUILD)/stamps/6_final.sha256
	$(call SLICE_OPENROAD,6_final)

$(eval $(call slice_stamp,6_report,$(SLICE_FINAL) $(SLICE_TCL) $(addprefix $(SLICE_FLOW)/,6_report.tcl report.tcl clock_report.tcl),openroad -version))

$(SLICE_BUILD)/reports/final.txt: $(SLICE_BUILD)/stamps/6_report.sha256
	$(call SLICE_OPENROAD,6_report)

# The GDS is streamed by the kit's KLayout technology and layer map with the
# cells kept as instances. The technology file names its LEFs relative to
# the DEF's folder, so it is generated there. The matrix macro has no
# layout of its own and stays an empty cell.
ASAP7_DIR   := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS  := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
SLICE_GDS_CELLS := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_BUILD)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_BUILD)

$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY=fakeregfile_128x64 /usr/bin/time -v -o $(SLICE_LOGS)/6_gds.time \
	klayout -zz -rd design_name=sac_slice -rd in_def=$< -rd in_files="$(SLICE_GDS_CELLS)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$(@:.gds=.partial.gds) -rd tech_file=$(SLICE_BUILD)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_LOGS)/6_gds.log 2>&1 || (tail -n 30 $(SLICE_LOGS)/6_gds.log; exit 1)
	mv $(@:.gds=.partial.gds) $@

# write_timing_model is run in one session per corner, so that the fast view
# never carries the slow clock-to-output.
SLICE_VIEWS := $(SLICE_BUILD)/sac_slice.lef $(foreach corner,SS TT FF,$(SLICE_BUILD)/sac_slice_$(corner).lib)

$(eval $(call slice_stamp,views,$(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.spef $(SLICE_SDC) $(SLICE_TCL) $(SLICE_FLOW)/views.tcl,openroad -version))

$(SLICE_VIEWS) &: $(SLICE_BUILD)/stamps/views.sha256
	export VIEW_CORNER=SS && $(call SLICE_OPENROAD,views,views_SS)
	export VIEW_CORNER=TT && $(call SLICE_OPENROAD,views,views_TT)
	export VIEW_CORNER=FF && $(call SLICE_OPENROAD,views,views_FF)

# Early views of the clocked slice, for the top's placement and global route
SLICE_EARLY_VIEWS := $(SLICE_BUILD)/early/sac_slice.lef $(foreach corner,SS TT FF,$(SLICE_BUILD)/early/sac_slice_$(corner).lib)

$(SLICE_EARLY_VIEWS) &: $(SLICE_BUILD)/4_cts.odb $(SLICE_SDC) $(SLICE_TCL) $(SLICE_FLOW)/views.tcl
	export VIEW_EARLY=1 VIEW_CORNER=SS && $(call SLICE_OPENROAD,views,views_early_SS)
	export VIEW_EARLY=1 VIEW_CORNER=TT && $(call SLICE_OPENROAD,views,views_early_TT)
	export VIEW_EARLY=1 VIEW_CORNER=FF && $(call SLICE_OPENROAD,views,views_early_FF)

.PHONY: final-slice views-slice views-slice-early
views-slice-early: $(SLICE_EARLY_VIEWS)

final-slice: $(SLICE_FINAL) $(SLICE_BUILD)/6_final.gds $(SLICE_VIEWS) $(SLICE_BUILD)/reports/final.txt $(SLICE_BUILD)/sac_slice_route.png
views-slice: $(SLICE_VIEWS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# A full run of every check on the final database and GDS. It takes a while,
# and its verdict is the command's own.
.PHONY: signoff-slice
signoff-slice: $(SLICE_FINAL) $(SLICE_BUILD)/6_final.gds
	$(SLICE_TASKSET) signoff run signoff/sac_slice.toml -j 8 --out build/signoff/sac_slice

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# CI stops on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an open supply.
.PHONY: ci-slice check-floorplan check-floorplan-bad
ci-slice: $(SLICE_BUILD)/3_place.odb
	$(call SLICE_OPENROAD,ci_checks)
	@grep -E '^(PASS|FAIL)' $(SLICE_LOGS)/ci_checks.log

FLOORPLAN_CHECK = openroad -python -exit scripts/check_floorplan.py --settings $(SLICE_FLOW)/config.tcl

check-floorplan: $(SLICE_BUILD)/2_floorplan.odb $(SLICE_BUILD)/3_place.odb check-floorplan-bad
	$(FLOORPLAN_CHECK) --start $(SLICE_BUILD)/2_floorplan.odb $(SLICE_BUILD)/3_place.odb

# The bad floorplan must fail, and for the reasons it was made with.
check-floorplan-bad:
	@if $(FLOORPLAN_CHECK) tests/cases/sac_slice_bad_floorplan.def > $(SLICE_LOGS)/bad_floorplan.log 2>&1; then \
	  echo "the bad floorplan passed the check"; exit 1; fi
	@grep -q '^FAIL  macros' $(SLICE_LOGS)/bad_floorplan.log
	@grep -q '^FAIL  pins' $(SLICE_LOGS)/bad_floorplan.log
	@grep -q '^FAIL  outline' $(SLICE_LOGS)/bad_floorplan.log
	@echo "bad floorplan refused as expected:"
	@grep '^FAIL' $(SLICE_LOGS)/bad_floorplan.log

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
$(SLICE_BUILD)/sac_slice_place.png: $(SLICE_BUILD)/3_place.odb $(SLICE_FLOW)/image.py
	openroad -python -exit $(SLICE_FLOW)/image.py $< $@ > $(SLICE_LOGS)/image.log 2>&1 || (tail -n 30 $(SLICE_LOGS)/image.log; exit 1)

$(SLICE_BUILD)/sac_slice_route.png: $(SLICE_BUILD)/6_final.odb $(SLICE_FLOW)/image.py
	openroad -python -exit $(SLICE_FLOW)/image.py $< $@ > $(SLICE_LOGS)/image_route.log 2>&1 || (tail -n 30 $(SLICE_LOGS)/image_route.log; exit 1)

.PHONY: image-slice clean-slice
image-slice: $(SLICE_BUILD)/sac_slice_place.png $(SLICE_BUILD)/sac_slice_route.png

clean-slice:
	rm -rf $(SLICE_BUILD)

# ============================================================================
# Full sign-off
# ============================================================================
# Every level from a clean checkout to GDS, the sign-off command on each,
# and the project's own checks. It takes hours and runs outside CI. The top
# is run after the slice, since the check 'levels' reads the slice's run.
.PHONY: signoff signoff-top
signoff-top: final-top
	$(SLICE_TASKSET) signoff run signoff/sac_top.toml -j 8 --out build/signoff/sac_top

signoff:
	$(MAKE) signoff-slice
	$(MAKE) signoff-top
	$(MAKE) checks

# ============================================================================
# Other levels
# ============================================================================
ifneq ($(wildcard flow/sac_top/top.mk),)
include flow/sac_top/top.mk
endif
ifneq ($(wildcard model/murphi/model.mk),)
include model/murphi/model.mk
endif
ifneq ($(wildcard scripts/checks.mk),)
include scripts/checks.mk
endif
ifneq ($(wildcard scripts/handoff.mk),)
include scripts/handoff.mk
endif
