# ============================================================================
# backend.mk
# Top clock tree, routing and GDS
# ============================================================================

# Included from the Makefile after rules.mk, whose TOP, STAMPS, views and
# settings recipes it uses. From the tree on, the stages read the views with
# the partition's own tree propagated.
top_orfs = $(call orfs,nith_pol) PART_VIEW_DIR=$(abspath $(TREE_VIEWS)) PART_GDS=$(abspath $(PART_ECO)/6_final.gds)

.PHONY: top-cts top-grt top-route top-gds top-final-picture

$(STAMPS)/top_cts.sha256: $(TOP)/3_place.odb $(TOP)/3_place.sdc $(STAMPS)/top_cts.settings \
	flow/nith_pol/cts.tcl flow/nith_pol/sram_clocks.tcl flow/common/pre_cts.tcl flow/common/macro_clocks.tcl \
	flow/nith_pol/flow.sdc constraints/nith_pol/func.sdc \
	flow/pol_part/report.tcl $(TREE_VIEW_LIBS)
$(TOP)/4_cts.odb: $(STAMPS)/top_cts.sha256
	$(top_orfs) do-4_1_cts do-4_cts

$(STAMPS)/top_grt.sha256: $(TOP)/4_cts.odb $(STAMPS)/top_grt.settings flow/nith_pol/grt.tcl \
	flow/nith_pol/grt_report.tcl flow/pol_part/report.tcl
$(TOP)/5_1_grt.odb: $(STAMPS)/top_grt.sha256
	$(top_orfs) do-5_1_grt
	grep -q '^setup_wns_slow_ns' $(TOP_REPORTS)/5_1_grt_summary.rpt

$(STAMPS)/top_route.sha256: $(TOP)/5_1_grt.odb $(STAMPS)/top_route.settings flow/pol_part/decap.tcl
$(TOP)/5_route.odb: $(STAMPS)/top_route.sha256
	$(top_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The partition's GDS is merged into the top's, so its content counts. The
# flow's fill draws metal only, so flow/common/activ_fill.py draws the
# spine's and channels' Activ fill into the streamed GDS, clear of the
# partitions and the counter memories, which hold their own. Read with the
# macros' shapes, the top took 42 GB and was stopped by the kernel.
TOP_MACROS := pol_part,RM_IHPSG13_2P_512x32_c2_bm_bist

# The final stage's inputs and recipe, for the routed top and for its ECO.
# $(1): arguments for the flow, $(2): the variant's reports folder
TOP_FINAL_INPUTS := $(STAMPS)/top_final.settings flow/nith_pol/final_report.tcl flow/common/fill.tcl \
	flow/common/fill_clear.tcl flow/pol_part/report.tcl flow/common/activ_fill.py $(PART_ECO)/6_final.gds

define top_final_gds
	$(top_orfs) $(1) do-final do-gds
	grep -q '^setup_wns_slow_ns' $(2)/6_final_summary.rpt
	$(call no_open_wires,$(2))
	klayout -b -r flow/common/activ_fill.py -rd gds=$@ -rd out=$(@D)/6_final_activ.gds \
	  -rd prefix=nith_pol_activ_fill -rd macros=$(TOP_MACROS) -rd skip=macros > $(2)/activ_fill.log
	mv $(@D)/6_final_activ.gds $@
endef

$(STAMPS)/top_final.sha256: $(TOP)/5_route.odb $(TOP_FINAL_INPUTS)
$(TOP)/6_final.gds: $(STAMPS)/top_final.sha256
	$(call top_final_gds,,$(TOP_REPORTS))

$(TOP)/6_final.odb: $(TOP)/6_final.gds
	test -f $@

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------
# Slew, setup, hold and fanout repair on the routed top, as a variant of its
# own that starts from the routed database and ends in a GDS, as the
# partition's does. The extraction of the flow's final stage is scaled as
# sign-off scales it at each corner.
TOP_ECO_SCRIPTS := flow/common/eco_timing.tcl flow/nith_pol/grt.tcl flow/common/macro_clocks.tcl \
	flow/common/clock_trim.tcl flow/common/spef_scale.py flow/nith_pol/flow.sdc constraints/nith_pol/func.sdc

$(STAMPS)/top_eco.sha256: $(TOP)/6_final.gds $(STAMPS)/top_route.settings $(STAMPS)/top_eco.settings \
	$(TOP_ECO_SCRIPTS)
$(TOP_ECO1)/5_route.odb: $(STAMPS)/top_eco.sha256
	$(call eco_round,$(TOP),$(TOP)/6_final.spef,eco,$(top_orfs))

$(STAMPS)/top_eco_final.sha256: $(TOP_ECO1)/5_route.odb $(TOP_FINAL_INPUTS)
$(TOP_ECO1)/6_final.gds: $(STAMPS)/top_eco_final.sha256
	$(call top_final_gds,FLOW_VARIANT=eco,$(TOP_ECO1_REPORTS))

$(TOP_ECO1)/6_final.spef: $(TOP_ECO1)/6_final.gds
	test -f $@

# A second round (eco2) runs the same script on the first round's routed
# layout with the first round's final extraction, as in the partition: the
# first round's repair reached -0.039 ns on its estimates, and sign-off of
# its routed layout found -0.237 ns on the order queue's slot registers (run
# T19). Its settings are the config's second-round section, whose hook
# (flow/nith_pol/eco_refill.tcl) also puts back the decap that the repairs
# cleared.
$(STAMPS)/top_eco2.sha256: $(TOP_ECO1)/6_final.spef $(STAMPS)/top_route.settings $(STAMPS)/top_eco.settings \
	$(STAMPS)/top_eco2.settings $(TOP_ECO_SCRIPTS) flow/nith_pol/eco_refill.tcl flow/nith_pol/eco2.sdc
$(TOP_ECO2)/5_route.odb: $(STAMPS)/top_eco2.sha256
	$(call eco_round,$(TOP_ECO1),$(TOP_ECO1)/6_final.spef,eco2,$(top_orfs))
	$(call router_clean,$(TOP_ECO2_REPORTS)/5_eco_drc.rpt)

$(STAMPS)/top_eco2_final.sha256: $(TOP_ECO2)/5_route.odb $(TOP_FINAL_INPUTS)
$(TOP_ECO2)/6_final.gds: $(STAMPS)/top_eco2_final.sha256
	$(call top_final_gds,FLOW_VARIANT=eco2,$(TOP_ECO2_REPORTS))

$(TOP_ECO2)/6_final.spef: $(TOP_ECO2)/6_final.gds
	test -f $@

# A third round (eco3) runs the same script on the second round's routed
# layout with the second round's final extraction. Sign-off of the second
# round (run T21) missed setup by 6 ps at one clock-gate enable in the
# distributor's queue, where that round's repair had stopped at +0.025 ns
# on a counter-memory path that it could not improve. Its settings are the
# config's third-round section; its hook (flow/nith_pol/eco3_refill.tcl)
# refills decap as the second round's does. Its copy of the second round's
# database first has its standard cells made movable again
# (flow/nith_pol/eco3_input.tcl). It also puts a diode beside each SRAM
# input on a long net (flow/common/port_diodes.tcl).
eco3_input = ECO_INPUT_ODB=$(@D)/5_3_eco_input.odb openroad -no_splash -exit flow/nith_pol/eco3_input.tcl
$(STAMPS)/top_eco3.sha256: $(TOP_ECO2)/6_final.spef $(STAMPS)/top_route.settings $(STAMPS)/top_eco.settings \
	$(STAMPS)/top_eco3.settings $(TOP_ECO_SCRIPTS) flow/nith_pol/eco_refill.tcl flow/nith_pol/eco3_refill.tcl \
	flow/nith_pol/eco2.sdc flow/nith_pol/eco3_input.tcl flow/common/port_diodes.tcl
$(TOP_ECO3)/5_route.odb: $(STAMPS)/top_eco3.sha256
	$(call eco_round,$(TOP_ECO2),$(TOP_ECO2)/6_final.spef,eco3,$(top_orfs),$(eco3_input))
	$(call router_clean,$(TOP_ECO3_REPORTS)/5_eco_drc.rpt)

$(STAMPS)/top_eco3_final.sha256: $(TOP_ECO3)/5_route.odb $(TOP_FINAL_INPUTS)
$(TOP_ECO3)/6_final.gds: $(STAMPS)/top_eco3_final.sha256
	$(call top_final_gds,FLOW_VARIANT=eco3,$(TOP_ECO3_REPORTS))

$(TOP_ECO3)/6_final.spef: $(TOP_ECO3)/6_final.gds
	test -f $@

# A last stage (eco4) on the third round's routed layout, with that
# round's final extraction: each SRAM port's clock is moved earlier towards
# the registers that capture its read data (flow/nith_pol/sram_clocks.tcl),
# then single-drive stages over 0.25 ns on the worst setup paths take the
# next drive strength, and only the nets of the cells that it sizes or
# moves and the clock nets that it changes are routed again
# (flow/nith_pol/eco_size.tcl).
$(STAMPS)/top_eco4.sha256: $(TOP_ECO3)/6_final.spef $(STAMPS)/top_route.settings $(STAMPS)/top_eco4.settings \
	flow/nith_pol/eco_size.tcl flow/nith_pol/sram_clocks.tcl flow/common/macro_clocks.tcl flow/nith_pol/grt.tcl \
	flow/nith_pol/eco2.sdc flow/common/spef_scale.py
$(TOP_ECO)/5_route.odb: $(STAMPS)/top_eco4.sha256
	mkdir -p $(@D)
	rm -f $@
	cp $(TOP_ECO3)/5_route.odb $(@D)/5_3_eco_input.odb
	cp $(TOP_ECO3)/5_route.sdc $(TOP_ECO3)/1_2_yosys.v $(@D)/
	$(PYTHON) flow/common/spef_scale.py $(TOP_ECO3)/6_final.spef $(@D)/slow.spef 1.12
	$(PYTHON) flow/common/spef_scale.py $(TOP_ECO3)/6_final.spef $(@D)/fast.spef 0.88
	$(top_orfs) FLOW_VARIANT=eco4 run RUN_SCRIPT=flow/nith_pol/eco_size.tcl RUN_LOG_NAME_STEM=5_4_size
	$(call router_clean,$(TOP_ECO_REPORTS)/5_eco_drc.rpt)

$(STAMPS)/top_eco4_final.sha256: $(TOP_ECO)/5_route.odb $(TOP_FINAL_INPUTS)
$(TOP_ECO)/6_final.gds: $(STAMPS)/top_eco4_final.sha256
	$(call top_final_gds,FLOW_VARIANT=eco4,$(TOP_ECO_REPORTS))

$(TOP_ECO)/6_final.odb: $(TOP_ECO)/6_final.gds
	test -f $@

.PHONY: top-eco top-eco1 top-eco2 top-eco3
top-eco1: $(TOP_ECO1)/6_final.gds
top-eco2: $(TOP_ECO2)/6_final.gds
top-eco3: $(TOP_ECO3)/6_final.gds
top-eco: $(TOP_ECO)/6_final.gds

# Picture of the final layout, as for the partition
doc/images/nith_pol_final.png: $(TOP_ECO)/6_final.gds flow/common/layout_picture.py
	@mkdir -p $(@D)
	klayout -zz -r flow/common/layout_picture.py -rd gds=$< -rd png=$@ -rd width=900

top-cts:   $(TOP)/4_cts.odb
top-grt:   $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_route.odb
top-gds:   $(TOP)/6_final.gds
top-final-picture: doc/images/nith_pol_final.png
