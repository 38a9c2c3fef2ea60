# ----------------------------------------------------------------------------
# top.mk
# Make targets of the top level's physical flow
# ----------------------------------------------------------------------------
# Included by the Makefile, and run from the repository root.

TOP_BUILD   ?= build/sac_top
TOP_FLOW    := flow/sac_top
TOP_LOGS    := $(TOP_BUILD)/logs
# Every stage runs at six threads, so that make repeats a run exactly.
# TOP_CPUS, when given, pins the stages to those cores (taskset).
TOP_CPUS    ?=
TOP_THREADS ?= 6
TOP_TASKSET  = $(if $(TOP_CPUS),taskset -c $(TOP_CPUS))

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------
# The slice flow's abstract and Liberty, rewritten with bus-bit pin names so
# that they link to the top netlist and to each other, and the routing twin
# that global route uses in their place.
TOP_SLICE_DIR    ?= build/sac_slice
TOP_VIEWS        := $(TOP_BUILD)/views
TOP_SLICE_LEF    := $(TOP_VIEWS)/sac_slice.lef
TOP_SLICE_LIB_SS := $(TOP_VIEWS)/sac_slice_SS.lib
TOP_SLICE_LIB_FF := $(TOP_VIEWS)/sac_slice_FF.lib
TOP_SLICE_LIB_TT := $(TOP_VIEWS)/sac_slice_TT.lib
TOP_TWIN         := $(addprefix $(TOP_VIEWS)/sac_slice_route,.lef _SS.lib _FF.lib)

$(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LIB_FF) $(TOP_SLICE_LIB_TT) $(TOP_TWIN) &: $(TOP_FLOW)/slice_views.py \
    $(TOP_SLICE_DIR)/sac_slice.lef $(TOP_SLICE_DIR)/sac_slice_SS.lib $(TOP_SLICE_DIR)/sac_slice_FF.lib
	python3 $(TOP_FLOW)/slice_views.py $(TOP_SLICE_DIR) $(TOP_VIEWS)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the hashes of its files change, so a stage
# reruns for new content and never for a new date alone.
.PHONY: top-force
top-force:

define top_stamp
$(TOP_BUILD)/stamps/$(1).sha256: $(2) top-force
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

TOP_COMMON  := flow/common/platform.tcl flow/common/session.tcl
TOP_SDC     := constraints/sac_top.sdc constraints/sac_top_func.sdc

# Each stage runs on its own cores with a fixed thread count, with time and
# peak memory logged, under the script's name or the second argument. The
# third sets more of the stage's environment.
TOP_OPENROAD = mkdir -p $(TOP_LOGS) && $(3) TOP_BUILD=$(TOP_BUILD) TOP_THREADS=$(TOP_THREADS) \
  SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB_SS=$(TOP_SLICE_LIB_SS) SLICE_LIB_FF=$(TOP_SLICE_LIB_FF) SLICE_LIB_TT=$(TOP_SLICE_LIB_TT) \
  SLICE_ROUTE_VIEWS="$(TOP_TWIN)" \
  /usr/bin/time -v -o $(TOP_LOGS)/$(or $(2),$(1)).time \
  $(TOP_TASKSET) openroad -no_init -no_splash -exit $(TOP_FLOW)/$(1).tcl \
  > $(TOP_LOGS)/$(or $(2),$(1)).log 2>&1 || (tail -n 30 $(TOP_LOGS)/$(or $(2),$(1)).log; exit 1)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The slice is a black box here. Slang still resolves the modules below its
# header, so the whole RTL is read, with the slice's macro as a black box too.
# Bus ports stay whole, so that sign-off's gate simulation finds the RTL's
# ports in the netlist (split ports stopped it in run 007e). The settings
# below live in this file, which is therefore part of the stamp.
TOP_RTL := rtl/sac_pkg.sv $(filter-out rtl/sac_pkg.sv,$(sort $(wildcard rtl/*.sv)))

$(eval $(call top_stamp,1_synth,$(TOP_RTL) flow/yosys/synth.tcl flow/common/platform.tcl $(TOP_FLOW)/top.mk))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/1_synth.sha256
	mkdir -p $(TOP_LOGS)
	SYNTH_TOP=sac_top \
	SYNTH_FILES="$(TOP_RTL)" \
	SYNTH_MACROS="fakeram_256x64 fakeregfile_128x64" \
	SYNTH_BLACKBOXES=sac_slice \
	SYNTH_BUS_PORTS=1 \
	SYNTH_PERIOD_PS=862 \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(TOP_BUILD)/reports \
	/usr/bin/time -v -o $(TOP_LOGS)/1_synth.time \
	$(TOP_TASKSET) yosys -q -l $(TOP_LOGS)/1_synth.log -c flow/yosys/synth.tcl

.PHONY: synth-top
synth-top: $(TOP_BUILD)/1_synth.v

# ----------------------------------------------------------------------------
# Floorplan and power grid
# ----------------------------------------------------------------------------
$(eval $(call top_stamp,2_floorplan,$(TOP_BUILD)/1_synth.v $(TOP_FLOW)/2_floorplan.tcl $(TOP_COMMON) flow/common/scan.tcl $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LIB_FF)))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/stamps/2_floorplan.sha256
	$(call TOP_OPENROAD,2_floorplan)

$(eval $(call top_stamp,2_pdn,$(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/2_pdn.tcl $(TOP_COMMON)))

$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/stamps/2_pdn.sha256
	$(call TOP_OPENROAD,2_pdn)

.PHONY: floorplan-top
floorplan-top: $(TOP_BUILD)/2_pdn.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
TOP_TIMING := $(TOP_COMMON) $(TOP_FLOW)/top_stage.tcl $(TOP_SDC) $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LIB_FF)

$(eval $(call top_stamp,3_1_global_place,$(TOP_BUILD)/2_pdn.odb $(TOP_FLOW)/3_1_global_place.tcl $(TOP_FLOW)/boundary_registers.tcl $(TOP_FLOW)/scan_groups.tcl flow/common/scan.tcl $(TOP_TIMING)))

$(TOP_BUILD)/3_1_global_place.odb: $(TOP_BUILD)/stamps/3_1_global_place.sha256
	$(call TOP_OPENROAD,3_1_global_place)

$(eval $(call top_stamp,3_2_repair_design,$(TOP_BUILD)/3_1_global_place.odb $(TOP_FLOW)/3_2_repair_design.tcl $(TOP_TIMING)))

$(TOP_BUILD)/3_2_repair_design.odb: $(TOP_BUILD)/stamps/3_2_repair_design.sha256
	$(call TOP_OPENROAD,3_2_repair_design)

$(eval $(call top_stamp,3_3_detail_place,$(TOP_BUILD)/3_2_repair_design.odb $(TOP_FLOW)/3_3_detail_place.tcl $(TOP_TIMING)))

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/stamps/3_3_detail_place.sha256
	$(call TOP_OPENROAD,3_3_detail_place)

.PHONY: place-top
place-top: $(TOP_BUILD)/3_place.odb

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
TOP_CLOCK := $(TOP_FLOW)/clock_report.tcl

$(eval $(call top_stamp,4_1_cts,$(TOP_BUILD)/3_place.odb $(TOP_FLOW)/4_1_cts.tcl $(TOP_CLOCK) $(TOP_TIMING)))

$(TOP_BUILD)/4_1_cts.odb: $(TOP_BUILD)/stamps/4_1_cts.sha256
	$(call TOP_OPENROAD,4_1_cts)

$(eval $(call top_stamp,4_2_repair_timing,$(TOP_BUILD)/4_1_cts.odb $(TOP_FLOW)/4_2_repair_timing.tcl $(TOP_FLOW)/scan_groups.tcl $(TOP_CLOCK) $(TOP_TIMING)))

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/stamps/4_2_repair_timing.sha256
	$(call TOP_OPENROAD,4_2_repair_timing)

.PHONY: cts-top
cts-top: $(TOP_BUILD)/4_cts.odb

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# A first pass routes the clocked top, the repair stage works on its
# parasitics, and a final pass routes the repaired top, which must leave
# no overflow.
$(eval $(call top_stamp,5_1_first_route,$(TOP_BUILD)/4_cts.odb $(TOP_FLOW)/5_1_global_route.tcl $(TOP_FLOW)/route_twin.tcl $(TOP_CLOCK) $(TOP_TIMING) $(TOP_TWIN)))

$(TOP_BUILD)/5_1_first_route.odb: $(TOP_BUILD)/stamps/5_1_first_route.sha256
	$(call TOP_OPENROAD,5_1_global_route,5_1_first_route,ROUTE_PASS=first)

$(eval $(call top_stamp,5_1_repair,$(TOP_BUILD)/5_1_first_route.odb $(TOP_FLOW)/5_1_repair.tcl $(TOP_FLOW)/slew_repair.tcl $(TOP_CLOCK) $(TOP_TIMING)))

$(TOP_BUILD)/5_1_repair.odb: $(TOP_BUILD)/stamps/5_1_repair.sha256
	$(call TOP_OPENROAD,5_1_repair)

$(eval $(call top_stamp,5_1_global_route,$(TOP_BUILD)/5_1_repair.odb $(TOP_FLOW)/5_1_global_route.tcl $(TOP_FLOW)/route_twin.tcl $(TOP_CLOCK) $(TOP_TIMING) $(TOP_TWIN)))

$(TOP_BUILD)/5_1_global_route.odb: $(TOP_BUILD)/stamps/5_1_global_route.sha256
	$(call TOP_OPENROAD,5_1_global_route,,ROUTE_PASS=final)

# The pictures need the GUI, drawn off screen.
$(TOP_BUILD)/reports/5_1_congestion.png: $(TOP_BUILD)/5_1_global_route.odb $(TOP_FLOW)/5_2_images.tcl
	for image in place congestion; do \
	  IMAGE=$$image TOP_BUILD=$(TOP_BUILD) TOP_THREADS=$(TOP_THREADS) QT_QPA_PLATFORM=offscreen $(TOP_TASKSET) openroad -gui -no_init -no_splash $(TOP_FLOW)/5_2_images.tcl \
	    > $(TOP_LOGS)/5_2_images_$$image.log 2>&1 || exit 1; \
	done

.PHONY: groute-top
groute-top: $(TOP_BUILD)/5_1_global_route.odb $(TOP_BUILD)/reports/5_1_congestion.png

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
$(eval $(call top_stamp,5_2_detail_route,$(TOP_BUILD)/5_1_global_route.odb $(TOP_FLOW)/5_2_detail_route.tcl $(TOP_TIMING)))

# Detailed route is most of the top's run time. It keeps six threads and
# takes its cores from TOP_ROUTE_CPUS when given; private keeps the setting
# from the stages that it depends on, and override from a TOP_CPUS on the
# command line, which put eight threads on four cores in run 008.
# A route that ends on markers saves 5_2_route.failed.odb and still counts
# as done here; the hashes of what it saved mark the stage.
TOP_ROUTE_CPUS ?=
$(TOP_BUILD)/5_2_route.done: private override TOP_CPUS := $(TOP_ROUTE_CPUS)
$(TOP_BUILD)/5_2_route.done: private override TOP_THREADS := 6
$(TOP_BUILD)/5_2_route.done: $(TOP_BUILD)/stamps/5_2_detail_route.sha256
	rm -f $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_2_route.failed.odb
	$(call TOP_OPENROAD,5_2_detail_route) || test -f $(TOP_BUILD)/5_2_route.failed.odb
	sha256sum $(TOP_BUILD)/5_2_route*.odb > $@

# Where the route ended on a few markers that its last iterations no longer
# moved (4 in run 008), the nets at them are routed once more, on the same
# cores. A clean route is taken as it is.
$(eval $(call top_stamp,5_2_mend,$(TOP_BUILD)/5_2_route.done $(TOP_FLOW)/5_2_mend.tcl flow/common/reroute.tcl $(TOP_TIMING)))

$(TOP_BUILD)/5_2_mended.odb: private override TOP_CPUS := $(TOP_ROUTE_CPUS)
$(TOP_BUILD)/5_2_mended.odb: private override TOP_THREADS := 6
$(TOP_BUILD)/5_2_mended.odb: $(TOP_BUILD)/stamps/5_2_mend.sha256
	if test -f $(TOP_BUILD)/5_2_route.failed.odb; then \
	  $(call TOP_OPENROAD,5_2_mend); \
	else \
	  cp $(TOP_BUILD)/5_2_route.odb $@; \
	fi

$(eval $(call top_stamp,5_3_ports,$(TOP_BUILD)/5_2_mended.odb $(TOP_FLOW)/5_3_ports.tcl $(TOP_TIMING)))

$(TOP_BUILD)/5_3_ports.odb: $(TOP_BUILD)/stamps/5_3_ports.sha256
	$(call TOP_OPENROAD,5_3_ports)

# Buffers on the long nets that no flavour swap brings under the slew
# limit, on the routed top's own extraction, and a new route of the nets
# that they touch. The route runs on the route's cores and thread count.
# The stage runs with TOP_BUFFER_ECO=1. Its route has not yet ended
# without markers (runs 027a to 027e, runs/027-top-buffer-eco.rst), so by
# default the routed top passes through unchanged. The setting is part of
# the stage's stamp.
TOP_BUFFER_ECO ?= 0

$(TOP_BUILD)/stamps/5_3_buffer.setting: top-force
	@mkdir -p $(@D)
	@echo "TOP_BUFFER_ECO=$(TOP_BUFFER_ECO)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call top_stamp,5_3_buffer,$(TOP_BUILD)/5_3_ports.odb $(TOP_BUILD)/stamps/5_3_buffer.setting $(TOP_FLOW)/5_4_extract.tcl $(TOP_FLOW)/5_3_buffer.tcl flow/common/reroute.tcl $(TOP_FLOW)/route_twin.tcl $(TOP_FLOW)/slew_repair.tcl flow/common/eco.tcl $(TOP_TIMING)))

$(TOP_BUILD)/5_3_buffer.odb: private override TOP_CPUS := $(TOP_ROUTE_CPUS)
$(TOP_BUILD)/5_3_buffer.odb: private override TOP_THREADS := 6
$(TOP_BUILD)/5_3_buffer.odb: $(TOP_BUILD)/stamps/5_3_buffer.sha256
	rm -f $@ $(TOP_BUILD)/5_3_buffer.failed.odb
	if test "$(TOP_BUFFER_ECO)" = 1; then \
	  ( $(call TOP_OPENROAD,5_4_extract,5_3_extract,EXTRACT_INPUT=5_3_ports.odb EXTRACT_SPEF=5_3_buffer.spef) ) && \
	  ( $(call TOP_OPENROAD,5_3_buffer) ); \
	else \
	  cp $(TOP_BUILD)/5_3_ports.odb $@; \
	fi

.PHONY: route-top
route-top: $(TOP_BUILD)/5_3_buffer.odb

# ----------------------------------------------------------------------------
# Final database, views and GDS
# ----------------------------------------------------------------------------
TOP_FINAL := $(addprefix $(TOP_BUILD)/6_final.,odb def v spef sdc) \
  $(TOP_BUILD)/6_final_SS.spef $(TOP_BUILD)/6_final_FF.spef $(TOP_BUILD)/sac_top.lef

# Flavour-swap ECO on the routed top, on its own extraction
$(eval $(call top_stamp,5_4_eco,$(TOP_BUILD)/5_3_buffer.odb $(TOP_FLOW)/5_4_extract.tcl $(TOP_FLOW)/5_4_eco.tcl flow/common/eco.tcl $(TOP_FLOW)/slew_repair.tcl $(TOP_TIMING)))

$(TOP_BUILD)/5_4_eco.odb: $(TOP_BUILD)/stamps/5_4_eco.sha256
	$(call TOP_OPENROAD,5_4_extract,,EXTRACT_INPUT=5_3_buffer.odb EXTRACT_SPEF=5_4_eco.spef)
	$(call TOP_OPENROAD,5_4_eco)

.PHONY: eco-top
eco-top: $(TOP_BUILD)/5_4_eco.odb

$(eval $(call top_stamp,6_final,$(TOP_BUILD)/5_4_eco.odb $(TOP_FLOW)/6_final.tcl $(TOP_TIMING)))

$(TOP_FINAL) &: $(TOP_BUILD)/stamps/6_final.sha256
	$(call TOP_OPENROAD,6_final)

# The GDS is streamed by the kit's KLayout technology and layer map, with
# the routed slice's GDS merged in as one cell placed four times. The
# technology file names its LEFs relative to the DEF's folder, so it is
# generated there. The memory macros have no layout and stay empty cells.
TOP_SLICE_GDS ?= $(TOP_SLICE_DIR)/6_final.gds
TOP_KIT       := $(FLOW_HOME)/platforms/asap7
TOP_GDS_LEFS  := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_KIT)/lef/fakeram_256x64.lef $(TOP_SLICE_LEF)
TOP_GDS_CELLS := $(foreach vt,L R SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_BUILD)/klayout.lyt: $(TOP_KIT)/KLayout/asap7.lyt $(TOP_SLICE_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_GDS_LEFS) --reference-dir $(TOP_BUILD)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def $(TOP_BUILD)/klayout.lyt $(TOP_SLICE_GDS)
	GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -v -o $(TOP_LOGS)/6_gds.time \
	$(TOP_TASKSET) klayout -zz -rd design_name=sac_top -rd in_def=$< \
	  -rd in_files="$(TOP_GDS_CELLS) $(TOP_SLICE_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$(@:.gds=.partial.gds) -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_LOGS)/6_gds.log 2>&1 || (tail -n 30 $(TOP_LOGS)/6_gds.log; exit 1)
	mv $(@:.gds=.partial.gds) $@

# Liberty of the routed top, one corner a session
TOP_LIBS := $(foreach corner,SS TT FF,$(TOP_BUILD)/sac_top_$(corner).lib)

$(eval $(call top_stamp,views,$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(TOP_FLOW)/views.tcl $(TOP_TIMING) $(TOP_SLICE_LIB_TT)))

$(TOP_LIBS) &: $(TOP_BUILD)/stamps/views.sha256
	$(foreach corner,SS TT FF,$(call TOP_OPENROAD,views,views_$(corner),VIEW_CORNER=$(corner)) &&) true

# Picture of the routed top, drawn from the database by the slice's script
$(TOP_BUILD)/sac_top_route.png: $(TOP_BUILD)/6_final.odb flow/sac_slice/image.py
	openroad -python -exit flow/sac_slice/image.py $< $@ > $(TOP_LOGS)/image_route.log 2>&1 || (tail -n 30 $(TOP_LOGS)/image_route.log; exit 1)

.PHONY: final-top views-top image-top
image-top: $(TOP_BUILD)/sac_top_route.png
views-top: $(TOP_LIBS)
final-top: $(TOP_FINAL) $(TOP_BUILD)/6_final.gds $(TOP_LIBS)

# The frozen outline, held by the floorplan rules' outline check
.PHONY: check-floorplan-top
check-floorplan-top: $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/6_final.odb
	openroad -python -exit scripts/check_floorplan.py --settings $(TOP_FLOW)/2_floorplan.tcl --outline-only $(TOP_BUILD)/2_floorplan.odb
	openroad -python -exit scripts/check_floorplan.py --settings $(TOP_FLOW)/2_floorplan.tcl --outline-only $(TOP_BUILD)/6_final.odb
