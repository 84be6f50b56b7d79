# ============================================================================
# rules.mk
# Partition views and top flow through placed timing
# ============================================================================

# Included from the Makefile, whose orfs, results, reports, logs, STAMPS,
# SETTINGS_*, PART, TOP and PART_CONFIG it uses.

TOP_CONFIG   := flow/nith_pol/config.mk
# The top after its first timing ECO round, after its second and after its
# third, and after the sizing stage, which is the layout that sign-off, the
# checks and the hand-off read (backend.mk)
TOP_ECO1         := build/nith_pol/results/$(PLATFORM)/nith_pol/eco
TOP_ECO1_REPORTS := build/nith_pol/reports/$(PLATFORM)/nith_pol/eco
TOP_ECO2         := build/nith_pol/results/$(PLATFORM)/nith_pol/eco2
TOP_ECO2_REPORTS := build/nith_pol/reports/$(PLATFORM)/nith_pol/eco2
TOP_ECO3         := build/nith_pol/results/$(PLATFORM)/nith_pol/eco3
TOP_ECO3_REPORTS := build/nith_pol/reports/$(PLATFORM)/nith_pol/eco3
TOP_ECO          := build/nith_pol/results/$(PLATFORM)/nith_pol/eco4
TOP_ECO_REPORTS  := build/nith_pol/reports/$(PLATFORM)/nith_pol/eco4
TOP_REPORTS  := $(call reports,nith_pol)
TOP_LOGS     := $(call logs,nith_pol)
VIEWS        := build/pol_part_views
VIEW_FILES   := $(VIEWS)/pol_part.lef $(VIEWS)/pol_part_slow.lib \
                $(VIEWS)/pol_part_fast.lib $(VIEWS)/pol_part_typ.lib

.PHONY: views top-blackbox top-sources top-floorplan top-gp top-place top-timing top-picture top-early

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# The top's synthesis, floorplan and placement read views of the placed
# and repaired partition, so that they run beside the partition's routing.
# The reset and port nets of an unrepaired placement would give setup times
# of up to 100 ns. From the clock tree on, the top reads views of the
# partition's final layout (TREE_VIEWS below).
VIEW_SOURCE := $(PART)/3_place.odb

# Views with the partition's clock tree propagated, for the top's own tree
VIEW_PROPAGATED ?= 0

views_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(VIEWS) FLOW_VARIANT=$(FLOW_VARIANT) \
            run RUN_SCRIPT=scripts/partition_views.tcl VIEW_DIR=$(abspath $(VIEWS)) \
            VIEW_SOURCE=$(abspath $(VIEW_SOURCE)) VIEW_SDC=$(abspath constraints/pol_part/func.sdc) \
            VIEW_PROPAGATED=$(VIEW_PROPAGATED)

$(STAMPS)/part_views.sha256: $(VIEW_SOURCE) constraints/pol_part/func.sdc \
	scripts/partition_views.tcl scripts/view_derates.tcl $(STAMPS)/part_synth.settings FORCE
	@mkdir -p $(@D)
	@(sha256sum $(sort $(filter-out FORCE,$^)); echo "propagated $(VIEW_PROPAGATED)") > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One openroad session for each corner. With several corners loaded, every
# view would get the slow corner's clock-to-output.
$(VIEW_FILES) &: $(STAMPS)/part_views.sha256
	@mkdir -p $(VIEWS)
	echo $(VIEW_SOURCE) > $(VIEWS)/source.txt
	for corner in slow fast typ; do \
	  $(views_run) RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner > /dev/null || exit 1; \
	done
	touch $(VIEW_FILES)

# The same views with the partition's tree propagated, for the top's tree,
# routing and sign-off, where the top's own clocks are propagated too
TREE_VIEWS      := build/pol_part_views_tree
TREE_VIEW_FILES := $(TREE_VIEWS)/pol_part.lef $(TREE_VIEWS)/pol_part_slow.lib \
                   $(TREE_VIEWS)/pol_part_fast.lib $(TREE_VIEWS)/pol_part_typ.lib
TREE_VIEW_LIBS  := $(filter %.lib,$(TREE_VIEW_FILES))

# Each corner reads the final extraction scaled as sign-off scales it, so
# that the slow view is not timed on the typical parasitics
TREE_VIEW_SOURCE := $(PART_ECO)/6_final.odb

$(STAMPS)/part_tree_views.sha256: $(TREE_VIEW_SOURCE) $(PART_ECO)/6_final.spef constraints/pol_part/func.sdc \
	scripts/partition_views.tcl scripts/view_derates.tcl flow/common/spef_scale.py $(STAMPS)/part_synth.settings

$(TREE_VIEW_FILES) &: $(STAMPS)/part_tree_views.sha256
	@mkdir -p $(TREE_VIEWS)
	echo $(TREE_VIEW_SOURCE) > $(TREE_VIEWS)/source.txt
	$(PYTHON) flow/common/spef_scale.py $(PART_ECO)/6_final.spef $(TREE_VIEWS)/slow.spef 1.12
	$(PYTHON) flow/common/spef_scale.py $(PART_ECO)/6_final.spef $(TREE_VIEWS)/fast.spef 0.88
	cp $(PART_ECO)/6_final.spef $(TREE_VIEWS)/typ.spef
	for corner in slow fast typ; do \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(TREE_VIEWS) FLOW_VARIANT=$(FLOW_VARIANT) \
	    run RUN_SCRIPT=scripts/partition_views.tcl VIEW_DIR=$(abspath $(TREE_VIEWS)) \
	    VIEW_SOURCE=$(abspath $(TREE_VIEW_SOURCE)) VIEW_SDC=$(abspath constraints/pol_part/func.sdc) \
	    VIEW_SPEF=$(abspath $(TREE_VIEWS))/$$corner.spef \
	    VIEW_PROPAGATED=1 RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner > /dev/null || exit 1; \
	done
	touch $(TREE_VIEW_FILES)

views: $(VIEW_FILES) $(TREE_VIEW_FILES)

# ----------------------------------------------------------------------------
# Top synthesis with the partition as a black box
# ----------------------------------------------------------------------------
# Enough for the early sign-off run, and independent of the partition's
# placement and views
TOP_BLACKBOX := build/nith_pol/results/$(PLATFORM)/nith_pol/blackbox

$(STAMPS)/top_blackbox.sha256: $(call rtl_of,nith_pol) $(STAMPS)/top_synth.settings \
	$(TOP_SDC) flow/nith_pol/flow.sdc flow/common/synth.tcl
$(TOP_BLACKBOX)/1_2_yosys.v: $(STAMPS)/top_blackbox.sha256
	$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
	  WORK_HOME=build/nith_pol FLOW_VARIANT=blackbox PART_VIEWS=0 do-yosys-canonicalize do-yosys

top-blackbox: $(TOP_BLACKBOX)/1_2_yosys.v

# ----------------------------------------------------------------------------
# Top synthesis and floorplan
# ----------------------------------------------------------------------------
# A stage reads only its own sections of config.mk, as in the partition flow
$(STAMPS)/top_%.settings: $(TOP_CONFIG) FORCE
	$(write_settings)

# The Makefile's top synthesis reads the partition's Liberty as a black box
# and the flow's own SDC.
$(STAMPS)/top_synth.sha256: $(VIEWS)/pol_part_typ.lib flow/nith_pol/flow.sdc

$(TOP)/1_synth.odb $(TOP)/1_synth.sdc &: $(TOP)/1_2_yosys.v
	$(call orfs,nith_pol) do-1_synth

$(STAMPS)/top_floorplan.sha256: $(TOP)/1_synth.odb $(TOP)/1_synth.sdc $(STAMPS)/top_floorplan.settings \
	$(VIEWS)/pol_part.lef flow/nith_pol/outline.tcl flow/common/scan_setup.tcl \
	flow/nith_pol/pins.tcl flow/nith_pol/floorplan.tcl flow/nith_pol/pdn.tcl \
	flow/nith_pol/taps.tcl flow/pol_part/tracks.tcl flow/nith_pol/geometry.tcl
$(TOP)/2_floorplan.odb $(TOP)/2_floorplan.sdc &: $(STAMPS)/top_floorplan.sha256
	$(call orfs,nith_pol) do-floorplan

# The taps as sign-off's power sources. The toml must hold the same lines.
$(TOP_REPORTS)/power_sources.toml: $(TOP)/2_floorplan.odb flow/nith_pol/sources.tcl
	$(call orfs,nith_pol) run RUN_SCRIPT=flow/nith_pol/sources.tcl \
	  RUN_LOG_NAME_STEM=2_5_power_sources > /dev/null
	if grep -vxF -f signoff/nith_pol.toml $@; then \
	  echo "signoff/nith_pol.toml lacks the lines above" >&2; exit 1; fi

top-sources: $(TOP_REPORTS)/power_sources.toml

# ----------------------------------------------------------------------------
# Top placement
# ----------------------------------------------------------------------------
$(STAMPS)/top_gp.sha256: $(TOP)/2_floorplan.odb $(TOP)/2_floorplan.sdc $(STAMPS)/top_place.settings \
	flow/nith_pol/place.tcl flow/nith_pol/global_place.tcl flow/nith_pol/release.tcl \
	flow/nith_pol/stitch.tcl flow/nith_pol/geometry.tcl
$(TOP)/3_3_place_gp.odb: $(STAMPS)/top_gp.sha256
	$(call orfs,nith_pol) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair reads the views' timing, so their content counts from here on
VIEW_LIBS := $(filter %.lib,$(VIEW_FILES))

$(STAMPS)/top_place.sha256: $(TOP)/3_3_place_gp.odb $(TOP)/2_floorplan.sdc $(STAMPS)/top_place.settings \
	flow/common/supplies.tcl flow/common/spares.tcl $(VIEW_LIBS)
$(TOP)/3_5_place_dp.odb $(TOP)/3_place.sdc &: $(STAMPS)/top_place.sha256
	$(call orfs,nith_pol) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc

# As in the partition flow, 3_place.odb holds the repaired database. The
# stock step would repair hold with ideal clocks too, so the top has its own.
$(STAMPS)/top_repair.sha256: $(TOP)/3_5_place_dp.odb $(TOP)/3_place.sdc $(STAMPS)/top_place.settings \
	flow/common/place_repair.tcl flow/common/supplies.tcl $(VIEW_LIBS)
$(TOP)/3_place.odb: $(STAMPS)/top_repair.sha256
	$(call orfs,nith_pol) run RUN_SCRIPT=flow/common/place_repair.tcl \
	  RUN_LOG_NAME_STEM=3_6_place_repair_timing > /dev/null
	cp $(TOP)/3_6_place_repair_timing.odb $@

# ----------------------------------------------------------------------------
# Placed timing, utilization and picture
# ----------------------------------------------------------------------------
$(STAMPS)/top_timing.sha256: $(TOP)/3_place.odb constraints/nith_pol/func.sdc \
	flow/common/placed_timing.tcl $(VIEW_LIBS)
$(TOP_REPORTS)/placed_timing.rpt: $(STAMPS)/top_timing.sha256
	$(call orfs,nith_pol) run RUN_SCRIPT=flow/common/placed_timing.tcl \
	  RUN_LOG_NAME_STEM=3_7_placed_timing \
	  PLACED_ODB=3_place.odb MODE_SDC=constraints/nith_pol/func.sdc
	grep -q '^setup_wns_ns' $@

# The GUI's save_image leaves out cells under a pixel, so the picture is
# drawn by layout.py
$(STAMPS)/top_picture.sha256: $(TOP)/3_place.odb flow/nith_pol/report.tcl flow/nith_pol/layout.py
doc/images/nith_pol_layout.png: $(STAMPS)/top_picture.sha256
	@mkdir -p $(@D)
	$(call orfs,nith_pol) run RUN_SCRIPT=flow/nith_pol/report.tcl \
	  RUN_LOG_NAME_STEM=3_8_placed_report PLACED_ODB=3_place.odb
	$(call orfs,nith_pol) run RUN_SCRIPT=flow/nith_pol/layout.py \
	  RUN_LOG_NAME_STEM=3_9_placed_picture PLACED_ODB=3_place.odb \
	  PICTURE=$(abspath $@) PICTURE_WIDTH=900
	test -s $@ && grep -q '^spine_utilization_pct' $(TOP_REPORTS)/placed_utilization.rpt

top-floorplan: $(TOP)/2_floorplan.odb
top-gp:        $(TOP)/3_3_place_gp.odb
top-place:     $(TOP)/3_place.odb
top-timing:    $(TOP_REPORTS)/placed_timing.rpt
top-picture:   doc/images/nith_pol_layout.png

# ----------------------------------------------------------------------------
# Early sign-off of the placed top
# ----------------------------------------------------------------------------
# The partition's views stand in for its final ones
top-early: $(TOP)/3_place.odb $(VIEW_FILES)
	signoff run signoff/nith_pol.toml --early $(TOP)/3_place.odb -j 4 \
	  --out build/signoff_ci/nith_pol_placed_early

# ----------------------------------------------------------------------------
# Scan shift simulation of the final netlists
# ----------------------------------------------------------------------------
# The simulation reads the partition's final netlist and the top's after its
# timing ECO, with the lengths traced from the same databases (run T15: SCAN
# PASS on all 20 chains; the top's placed netlist of run T8 before it).
.PHONY: top-scan
TOP_SCAN := $(TOP_ECO)/scan

$(TOP_SCAN)/pol_part.v $(TOP_SCAN)/pol_part_lengths.txt &: $(PART_ECO)/6_final.odb tests/scan/chains.tcl
	@mkdir -p $(@D)
	SCAN_ODB=$< SCAN_NETLIST=$(TOP_SCAN)/pol_part.v SCAN_LENGTHS=$(TOP_SCAN)/pol_part_lengths.txt \
	  openroad -no_splash -exit tests/scan/chains.tcl > $(TOP_SCAN)/pol_part_chains.log

$(TOP_SCAN)/nith_pol.v $(TOP_SCAN)/nith_pol_lengths.txt &: $(TOP_ECO)/6_final.odb \
	$(TOP_SCAN)/pol_part_lengths.txt tests/scan/chains.tcl
	SCAN_ODB=$< SCAN_NETLIST=$(TOP_SCAN)/nith_pol.v SCAN_LENGTHS=$(TOP_SCAN)/nith_pol_lengths.txt \
	  SCAN_PART_LENGTHS=$(TOP_SCAN)/pol_part_lengths.txt \
	  openroad -no_splash -exit tests/scan/chains.tcl > $(TOP_SCAN)/nith_pol_chains.log

top-scan: $(TOP_SCAN)/nith_pol.v $(TOP_SCAN)/nith_pol_lengths.txt $(TOP_SCAN)/pol_part.v
	printf '%s\n' $(TOP_SCAN)/nith_pol.v $(TOP_SCAN)/pol_part.v > $(TOP_SCAN)/files.txt
	tests/scan/run.sh -f $(TOP_SCAN)/files.txt -l $(TOP_SCAN)/nith_pol_lengths.txt -o $(TOP_SCAN)/sim
