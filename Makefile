# ============================================================================
# Makefile
# Partition flow, sign-off runs and CI checks
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

# Yosys's ABC hangs with a long TMPDIR
export TMPDIR := /tmp

PYTHON       ?= python3
FLOW_VARIANT ?= base
PLATFORM     := ihp-sg13g2

# ----------------------------------------------------------------------------
# Flow paths
# ----------------------------------------------------------------------------
orfs    = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
          DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/$(1) FLOW_VARIANT=$(FLOW_VARIANT)
results = build/$(1)/results/$(PLATFORM)/$(1)/$(FLOW_VARIANT)
reports = build/$(1)/reports/$(PLATFORM)/$(1)/$(FLOW_VARIANT)
logs    = build/$(1)/logs/$(PLATFORM)/$(1)/$(FLOW_VARIANT)
rtl_of  = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

PART         := $(call results,pol_part)
PART_REPORTS := $(call reports,pol_part)
PART_LOGS    := $(call logs,pol_part)
TOP          := $(call results,nith_pol)
STAMPS       := build/stamps/$(FLOW_VARIANT)

PART_CONFIG  := flow/pol_part/config.mk
PART_SDC     := constraints/pol_part/func.sdc constraints/pol_part/scan.sdc constraints/pol_part/mbist.sdc
TOP_SDC      := constraints/nith_pol/func.sdc constraints/nith_pol/scan.sdc constraints/nith_pol/mbist.sdc
MODES        := func scan mbist

.PHONY: all synth floorplan gp place timing cts grt route gds eco picture top-synth check-floorplan early \
        signoff-function function-pol_part function-nith_pol signoff-pol_part ci ci-flow clean FORCE
all: timing

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Each stage depends on a stamp that holds the checksums of its inputs. The
# stamp is rewritten only when a checksum changes, so a stage reruns on new
# content and never on a touched file.
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# A stage reads only some sections of config.mk, named by their ruled titles.
# Comments are left out, so that only a changed setting reruns a stage. A
# title is the line between a section's two rules; a comment right below
# the closing rule once ended the section early, so the stamps missed every
# setting after it (SPARE_HOLD in the partition's placement, run E9).
COMMON_SETTINGS    := Design|Macros and corners|Run control
SETTINGS_synth     := $(COMMON_SETTINGS)|Synthesis
SETTINGS_floorplan := $(COMMON_SETTINGS)|Floorplan
SETTINGS_place     := $(COMMON_SETTINGS)|Placement
SETTINGS_cts       := $(COMMON_SETTINGS)|Clock tree
SETTINGS_grt       := $(COMMON_SETTINGS)|Clock tree|Routing
SETTINGS_route     := $(COMMON_SETTINGS)|Routing
SETTINGS_final     := $(COMMON_SETTINGS)|Finishing
SETTINGS_eco       := $(COMMON_SETTINGS)|Timing ECO
SETTINGS_eco2      := $(COMMON_SETTINGS)|Timing ECO|Second ECO round
SETTINGS_keep      := $(COMMON_SETTINGS)|Kept wires
SETTINGS_eco3      := $(COMMON_SETTINGS)|Timing ECO|Third ECO round
SETTINGS_eco4      := $(COMMON_SETTINGS)|Sizing stage

define write_settings
	@mkdir -p $(@D)
	@awk -v sections='$(SETTINGS_$*)' \
	  '/^# -+$$/ { header = !header; next } \
	   header && /^# [A-Z]/ { keep = ($$0 ~ "^# (" sections ")$$"); next } \
	   keep && NF && !/^#/ { print }' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/part_%.settings: $(PART_CONFIG) FORCE
	$(write_settings)

# ----------------------------------------------------------------------------
# Partition stages
# ----------------------------------------------------------------------------
# Synthesis counts the RTL files that designs/NAME.json lists, each by name
# and content, and not the file itself, whose bench runs do not change the
# netlist.
$(STAMPS)/part_synth.sha256: $(call rtl_of,pol_part) $(STAMPS)/part_synth.settings \
	flow/pol_part/flow.sdc $(PART_SDC) flow/common/synth.tcl
#
# The synthesized netlist is a target too, since the gate-level four-state
# check reads it: without it an empty build stopped there (No rule to make
# target).
#
# Each stage's SDC is written by the stage before it from the constraints
# as they were then, so from the floorplan on a stage counts the SDC that it
# reads, as the top's stages do. Run E12's floorplan and placement had read
# an SDC written before the input delays of rsp_ready and verd_ready went
# from 5.0 to 3.33 ns, since the floorplan's stamp counted only the
# synthesized database, which that change left as it was.
$(PART)/1_synth.odb $(PART)/1_synth.sdc $(PART)/1_2_yosys.v &: $(STAMPS)/part_synth.sha256
	$(call orfs,pol_part) do-yosys-canonicalize do-yosys do-1_synth

$(STAMPS)/part_floorplan.sha256: $(PART)/1_synth.odb $(PART)/1_synth.sdc $(STAMPS)/part_floorplan.settings \
	flow/common/scan_setup.tcl flow/pol_part/pins.tcl flow/pol_part/floorplan.tcl flow/pol_part/pdn.tcl \
	flow/pol_part/tracks.tcl
$(PART)/2_floorplan.odb $(PART)/2_floorplan.sdc &: $(STAMPS)/part_floorplan.sha256
	$(call orfs,pol_part) do-floorplan

$(STAMPS)/part_gp.sha256: $(PART)/2_floorplan.odb $(PART)/2_floorplan.sdc $(STAMPS)/part_place.settings \
	flow/pol_part/place.tcl flow/pol_part/regions.tcl
$(PART)/3_3_place_gp.odb: $(STAMPS)/part_gp.sha256
	$(call orfs,pol_part) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(STAMPS)/part_place.sha256: $(PART)/3_3_place_gp.odb $(PART)/2_floorplan.sdc $(STAMPS)/part_place.settings \
	flow/common/supplies.tcl flow/pol_part/unregion.tcl flow/common/spares.tcl
$(PART)/3_5_place_dp.odb $(PART)/3_place.sdc &: $(STAMPS)/part_place.sha256
	$(call orfs,pol_part) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc

# The clock tree starts from 3_place.odb, which therefore holds the repaired
# database rather than the stock copy of the detailed placement.
$(STAMPS)/part_repair.sha256: $(PART)/3_5_place_dp.odb $(PART)/3_place.sdc $(STAMPS)/part_place.settings \
	flow/common/supplies.tcl flow/common/place_repair.tcl
$(PART)/3_place.odb: $(STAMPS)/part_repair.sha256
	$(call orfs,pol_part) run RUN_SCRIPT=flow/common/place_repair.tcl \
	  RUN_LOG_NAME_STEM=3_6_place_repair_timing
	cp $(PART)/3_6_place_repair_timing.odb $@

$(STAMPS)/part_timing.sha256: $(PART)/3_place.odb constraints/pol_part/func.sdc \
	flow/common/placed_timing.tcl
$(PART_REPORTS)/placed_timing.rpt: $(STAMPS)/part_timing.sha256
	$(call orfs,pol_part) run RUN_SCRIPT=flow/common/placed_timing.tcl \
	  RUN_LOG_NAME_STEM=3_7_placed_timing \
	  PLACED_ODB=3_place.odb MODE_SDC=constraints/pol_part/func.sdc
	grep -q '^setup_wns_ns' $@

$(STAMPS)/part_cts.sha256: $(PART)/3_place.odb $(STAMPS)/part_cts.settings flow/pol_part/cts.tcl \
	flow/common/pre_cts.tcl flow/common/macro_clocks.tcl flow/pol_part/eco.tcl flow/pol_part/report.tcl \
	flow/pol_part/flow.sdc constraints/pol_part/func.sdc
$(PART)/4_cts.odb: $(STAMPS)/part_cts.sha256
	$(call orfs,pol_part) do-4_1_cts do-4_cts

$(STAMPS)/part_grt.sha256: $(PART)/4_cts.odb $(STAMPS)/part_grt.settings flow/pol_part/grt.tcl \
	flow/pol_part/grt_report.tcl flow/pol_part/report.tcl
$(PART)/5_1_grt.odb: $(STAMPS)/part_grt.sha256
	$(call orfs,pol_part) do-5_1_grt
	grep -q '^setup_wns_slow_ns' $(PART_REPORTS)/5_1_grt_summary.rpt

$(STAMPS)/part_route.sha256: $(PART)/5_1_grt.odb $(STAMPS)/part_route.settings flow/pol_part/decap.tcl
$(PART)/5_route.odb: $(STAMPS)/part_route.sha256
	$(call orfs,pol_part) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The GDS is streamed from the folder of 6_final.def, where the .lyt finds
# its LEF files. From anywhere else the vias would be lost.
$(STAMPS)/part_final.sha256: $(PART)/5_route.odb $(STAMPS)/part_final.settings flow/common/fill.tcl flow/common/fill_edge.tcl \
	flow/pol_part/final_report.tcl flow/pol_part/report.tcl
$(PART)/6_final.gds: $(STAMPS)/part_final.sha256
	$(call orfs,pol_part) do-final do-gds
	grep -q '^setup_wns_slow_ns' $(PART_REPORTS)/6_final_summary.rpt

# ----------------------------------------------------------------------------
# Partition ECO
# ----------------------------------------------------------------------------
# Slew, setup and hold repair on the extracted routed layout, as a variant of
# its own that starts from the routed database and ends in a GDS (eco).
# The routed database is copied under a name of its own, so that the
# variant's 5_route.odb exists only once the ECO has written it: a stopped
# run leaves no target behind that make would take for its result.
#
# A second round (eco2) runs the same script on the first round's routed
# layout with the first round's final extraction, for what that round's
# reroute left: an SRAM output whose rerouted wire grew from 38.6 to 60.3 fF
# and a scan input whose buffer the repair took away (run E10). Its
# settings are the config's second-round section. The nets named in the
# config's kept-wires section then take their wires back from the first
# round (variant eco2w, flow/common/keep_wires.tcl). A third round (eco3)
# repairs on that layout's extraction and routes again the nets that the
# second round's detailed route left in violation, and the kept-wire nets
# then take their wires back once more (eco3w). Every round routes inside
# the abstract's box, with the die margin obstructed from the first round's
# input on, and a last stage (eco3c, flow/pol_part/eco_core_wires.tcl)
# removes the obstructions, so that the final abstract is the placed one;
# its layout is the one that sign-off, the views and the hand-off read.
PART_ECO1         := build/pol_part/results/$(PLATFORM)/pol_part/eco
PART_ECO1_REPORTS := build/pol_part/reports/$(PLATFORM)/pol_part/eco
PART_ECO2         := build/pol_part/results/$(PLATFORM)/pol_part/eco2
PART_ECO2_REPORTS := build/pol_part/reports/$(PLATFORM)/pol_part/eco2
PART_ECO2W        := build/pol_part/results/$(PLATFORM)/pol_part/eco2w
PART_ECO2W_REPORTS:= build/pol_part/reports/$(PLATFORM)/pol_part/eco2w
PART_ECO3         := build/pol_part/results/$(PLATFORM)/pol_part/eco3
PART_ECO3_REPORTS := build/pol_part/reports/$(PLATFORM)/pol_part/eco3
PART_ECO3W        := build/pol_part/results/$(PLATFORM)/pol_part/eco3w
PART_ECO3W_REPORTS:= build/pol_part/reports/$(PLATFORM)/pol_part/eco3w
PART_ECO          := build/pol_part/results/$(PLATFORM)/pol_part/eco3c
PART_ECO_REPORTS  := build/pol_part/reports/$(PLATFORM)/pol_part/eco3c
ECO_INPUTS := flow/common/eco_timing.tcl flow/pol_part/grt.tcl flow/common/macro_clocks.tcl flow/common/clock_trim.tcl \
	flow/common/spef_scale.py flow/pol_part/flow.sdc constraints/pol_part/func.sdc

# SOURCE, SPEF, VARIANT, FLOW, PREPARE: one ECO round
# (flow/common/eco_timing.tcl) in VARIANT on a copy of SOURCE's routed
# layout, with SPEF scaled per corner as sign-off scales it; FLOW is the
# level's call of the flow, PREPARE an optional command run on the copy. The
# top's ECO (flow/nith_pol/backend.mk) uses it too.
define eco_round
	mkdir -p $(@D)
	rm -f $@
	cp $(1)/5_route.odb $(@D)/5_3_eco_input.odb
	$(5)
	cp $(1)/5_route.sdc $(1)/1_2_yosys.v $(@D)/
	$(PYTHON) flow/common/spef_scale.py $(2) $(@D)/slow.spef 1.12
	$(PYTHON) flow/common/spef_scale.py $(2) $(@D)/fast.spef 0.88
	$(4) FLOW_VARIANT=$(3) run RUN_SCRIPT=flow/common/eco_timing.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco
endef

# The detailed router of an ECO round may end its iterations with
# violations and go on (run E13's second round: a Metal5 short to VDD that
# sign-off then found). A level's last round must leave its violation
# report empty; its database is then kept under another name, so that make
# does not take it for a result.
router_clean = test -f $(1) && if grep -q 'violation type' $(1); then \
	  echo "$(1) lists router violations" >&2; mv $@ $@.violations; exit 1; fi

$(PART_ECO2_REPORTS)/5_eco_drc.rpt: $(PART_ECO2)/5_route.odb
	test -f $@

# The first round's input gets routing obstructions over the die margin
# outside the abstract's box, which stay through every later round
# (flow/pol_part/eco_core_wires.tcl; the eco3c stage below removes them)
core_box = ECO_CORE_STEP=obstruct ECO_INPUT_ODB=$(@D)/5_3_eco_input.odb CORE_BOX_TOP_LAYER=Metal5 \
	openroad -no_splash -exit flow/pol_part/eco_core_wires.tcl > $(@D)/5_3_core_box.log
$(STAMPS)/part_eco.sha256: $(PART)/6_final.gds $(STAMPS)/part_route.settings $(STAMPS)/part_final.settings $(STAMPS)/part_eco.settings \
	$(ECO_INPUTS) flow/pol_part/eco_core_wires.tcl
$(PART_ECO1)/5_route.odb: $(STAMPS)/part_eco.sha256
	$(call eco_round,$(PART),$(PART)/6_final.spef,eco,$(call orfs,pol_part),$(core_box))

# The flow's fill draws metal only, so flow/common/activ_fill.py draws the
# Activ fill into the streamed GDS, clear of the SRAM macros
comma := ,
PART_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist,RM_IHPSG13_1P_256x64_c2_bm_bist,RM_IHPSG13_1P_64x64_c2_bm_bist

# The extraction of the final stage warns where a routed net does not start
# at a pin (RCX-0114): the detailed route of run E11's second ECO round left
# the clock port's net open that way, with no router violation, and only
# sign-off's routing check named it. REPORTS: the stage's reports folder.
no_open_wires = test -s $(subst /reports/,/logs/,$(1))/6_report.log && ! grep 'RCX-0114' $(subst /reports/,/logs/,$(1))/6_report.log

# VARIANT, REPORTS: the flow's final stage, the GDS and its Activ fill
define part_final_gds
	$(call orfs,pol_part) FLOW_VARIANT=$(1) do-final do-gds
	grep -q '^setup_wns_slow_ns' $(2)/6_final_summary.rpt
	$(call no_open_wires,$(2))
	klayout -b -r flow/common/activ_fill.py -rd gds=$@ -rd out=$(@D)/6_final_activ.gds \
	  -rd prefix=pol_part_activ_fill -rd macros=$(PART_MACROS) > $(2)/activ_fill.log
	mv $(@D)/6_final_activ.gds $@
endef

$(STAMPS)/part_eco_final.sha256: $(PART_ECO1)/5_route.odb $(STAMPS)/part_final.settings flow/common/fill.tcl flow/common/fill_edge.tcl \
	flow/pol_part/final_report.tcl flow/pol_part/report.tcl flow/common/activ_fill.py
$(PART_ECO1)/6_final.gds: $(STAMPS)/part_eco_final.sha256
	$(call part_final_gds,eco,$(PART_ECO1_REPORTS))

$(PART_ECO1)/6_final.spef: $(PART_ECO1)/6_final.gds
	test -f $@

$(STAMPS)/part_eco2.sha256: $(PART_ECO1)/6_final.spef $(STAMPS)/part_eco.settings $(STAMPS)/part_eco2.settings \
	$(ECO_INPUTS)
$(PART_ECO2)/5_route.odb: $(STAMPS)/part_eco2.sha256
	$(call eco_round,$(PART_ECO1),$(PART_ECO1)/6_final.spef,eco2,$(call orfs,pol_part))

# SOURCE, VARIANT, FROM: the nets of the kept-wires section take their
# wires from FROM's routed layout into a copy of SOURCE's, in VARIANT
# (flow/common/keep_wires.tcl)
define keep_round
	mkdir -p $(@D)
	rm -f $@
	cp $(1)/5_route.odb $(@D)/5_3_keep_input.odb
	cp $(1)/5_route.sdc $(1)/1_2_yosys.v $(@D)/
	$(call orfs,pol_part) FLOW_VARIANT=$(2) run RUN_SCRIPT=flow/common/keep_wires.tcl \
	  RUN_LOG_NAME_STEM=5_5_keep_wires KEEP_WIRES_FROM=$(abspath $(3))/5_route.odb
endef

$(STAMPS)/part_keep.sha256: $(PART_ECO2)/5_route.odb $(PART_ECO1)/5_route.odb $(STAMPS)/part_keep.settings \
	flow/common/keep_wires.tcl
$(PART_ECO2W)/5_route.odb: $(STAMPS)/part_keep.sha256
	$(call keep_round,$(PART_ECO2),eco2w,$(PART_ECO1))

$(STAMPS)/part_eco2_final.sha256: $(PART_ECO2W)/5_route.odb $(STAMPS)/part_final.settings flow/common/fill.tcl flow/common/fill_edge.tcl \
	flow/pol_part/final_report.tcl flow/pol_part/report.tcl flow/common/activ_fill.py
$(PART_ECO2W)/6_final.gds: $(STAMPS)/part_eco2_final.sha256
	$(call part_final_gds,eco2w,$(PART_ECO2W_REPORTS))

$(PART_ECO2W)/6_final.spef: $(PART_ECO2W)/6_final.gds
	test -f $@

# The third round reads the second round's router report for the nets that
# it routes again, and puts a diode beside each gate on an input port and
# beside each SRAM input on a long net (flow/common/port_diodes.tcl), which
# only this round reads
$(STAMPS)/part_eco3.sha256: $(PART_ECO2W)/6_final.spef $(PART_ECO2_REPORTS)/5_eco_drc.rpt $(STAMPS)/part_eco.settings \
	$(STAMPS)/part_eco3.settings $(ECO_INPUTS) flow/pol_part/eco_drc_nets.tcl flow/pol_part/eco_macro_pins.tcl \
	flow/common/port_diodes.tcl
$(PART_ECO3)/5_route.odb: $(STAMPS)/part_eco3.sha256
	$(call eco_round,$(PART_ECO2W),$(PART_ECO2W)/6_final.spef,eco3,$(call orfs,pol_part) \
	  ECO_DRC_REPORT=$(abspath $(PART_ECO2_REPORTS))/5_eco_drc.rpt)
	$(call router_clean,$(PART_ECO3_REPORTS)/5_eco_drc.rpt)

# The nets of the kept-wires section then take their wires back from the
# kept-wire layout (variant eco3w), as after the second round: the third
# round of E15, with its 108 port diodes, left the clock port's net open
# again (RCX-0114 at the final stage, run E15), where E14's had not. Its
# layout is routed once more by the metal-only stage below.
$(STAMPS)/part_keep3.sha256: $(PART_ECO3)/5_route.odb $(PART_ECO2W)/5_route.odb $(STAMPS)/part_keep.settings \
	flow/common/keep_wires.tcl
$(PART_ECO3W)/5_route.odb: $(STAMPS)/part_keep3.sha256
	$(call keep_round,$(PART_ECO3),eco3w,$(PART_ECO2W))

# The top is placed with the abstract of the placed partition, whose
# obstructions are the core area joined with the port pins, and signed off
# against the abstract of the final layout. The routing obstructions that
# kept every ECO round's wires inside that box come off here (variant
# eco3c), and the stage stops if a net leaves the box or the layout's
# bounding box is not the box. Its layout is the one that sign-off, the
# views and the hand-off read.
$(STAMPS)/part_core.sha256: $(PART_ECO3W)/5_route.odb $(STAMPS)/part_route.settings \
	flow/pol_part/eco_core_wires.tcl
$(PART_ECO)/5_route.odb: $(STAMPS)/part_core.sha256
	mkdir -p $(@D)
	rm -f $@
	cp $(PART_ECO3W)/5_route.odb $(@D)/5_3_core_input.odb
	cp $(PART_ECO3W)/5_route.sdc $(PART_ECO3W)/1_2_yosys.v $(@D)/
	$(call orfs,pol_part) FLOW_VARIANT=eco3c run RUN_SCRIPT=flow/pol_part/eco_core_wires.tcl \
	  RUN_LOG_NAME_STEM=5_8_core_finish ECO_CORE_STEP=finish

$(STAMPS)/part_eco3_final.sha256: $(PART_ECO)/5_route.odb $(STAMPS)/part_final.settings flow/common/fill.tcl flow/common/fill_edge.tcl \
	flow/pol_part/final_report.tcl flow/pol_part/report.tcl flow/common/activ_fill.py
$(PART_ECO)/6_final.gds: $(STAMPS)/part_eco3_final.sha256
	$(call part_final_gds,eco3c,$(PART_ECO_REPORTS))

$(PART_ECO)/6_final.odb $(PART_ECO)/6_final.spef: $(PART_ECO)/6_final.gds
	test -f $@

eco: $(PART_ECO)/6_final.gds

# The partition as one subcircuit of the kit's cells and SRAM macros, which
# the top's LVS reads (scripts/write_cdl.tcl)
SRAM_CDL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/cdl
$(PART_ECO)/pol_part.cdl: $(PART_ECO)/6_final.odb scripts/write_cdl.tcl
	CDL_ODB=$< CDL_OUT=$@ \
	  CDL_MASTERS="$(FLOW_HOME)/platforms/$(PLATFORM)/cdl/sg13g2_stdcell.cdl $(foreach m,$(subst $(comma), ,$(PART_MACROS)),$(SRAM_CDL)/$(m).cdl)" \
	  openroad -no_splash -exit scripts/write_cdl.tcl

doc/images/pol_part_layout.png: $(PART_ECO)/6_final.gds flow/common/layout_picture.py
	@mkdir -p $(@D)
	klayout -zz -r flow/common/layout_picture.py -rd gds=$< -rd png=$@ -rd width=800

synth:     $(PART)/1_synth.odb
floorplan: $(PART)/2_floorplan.odb
gp:        $(PART)/3_3_place_gp.odb
place:     $(PART)/3_place.odb
timing:    $(PART_REPORTS)/placed_timing.rpt
cts:       $(PART)/4_cts.odb
grt:       $(PART)/5_1_grt.odb
route:     $(PART)/5_route.odb
gds:       $(PART)/6_final.gds
picture:   doc/images/pol_part_layout.png

# ----------------------------------------------------------------------------
# Top synthesis
# ----------------------------------------------------------------------------
$(STAMPS)/top_synth.sha256: $(call rtl_of,nith_pol) $(STAMPS)/top_synth.settings \
	$(TOP_SDC) flow/common/synth.tcl
$(TOP)/1_2_yosys.v: $(STAMPS)/top_synth.sha256
	$(call orfs,nith_pol) do-yosys-canonicalize do-yosys

top-synth: $(TOP)/1_2_yosys.v

include flow/nith_pol/rules.mk
include flow/nith_pol/backend.mk
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Floorplan, constraint and scan checks
# ----------------------------------------------------------------------------
# The facts of each mode come from the partition's global placement by
# default. FACTS_ODB picks another database, as CI does.
FACTS_ODB   ?= $(PART)/3_3_place_gp.odb
FACTS_STAGE ?= placed
# The folder names the database's variant too, so that base/6_final.odb and
# eco/6_final.odb never share facts
FACTS_DIR := $(PART_REPORTS)/facts_$(notdir $(patsubst %/,%,$(dir $(FACTS_ODB))))_$(basename $(notdir $(FACTS_ODB)))

$(FACTS_DIR)/%.json: $(FACTS_ODB) constraints/pol_part/%.sdc flow/common/floorplan_facts.tcl
	@mkdir -p $(@D)
	$(call orfs,pol_part) run RUN_SCRIPT=flow/common/floorplan_facts.tcl \
	  RUN_LOG_NAME_STEM=facts_$* FACTS_ODB=$(FACTS_ODB) \
	  FACTS_SDC=constraints/pol_part/$*.sdc FACTS_JSON=$@ > /dev/null
	cp $(PART_LOGS)/facts_$*.log $(FACTS_DIR)/$*.log
	test -s $@

check-floorplan: $(foreach mode,$(MODES),$(FACTS_DIR)/$(mode).json)
	$(PYTHON) scripts/check_floorplan.py --config $(PART_CONFIG) --stage $(FACTS_STAGE) \
	  $(foreach mode,$(MODES),--facts $(FACTS_DIR)/$(mode).json --log $(FACTS_DIR)/$(mode).log)

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
signoff-function: function-pol_part function-nith_pol

# Both benches, with coverage and mutants
function-pol_part:
	signoff run signoff/pol_part.toml --only lock,design,bench,coverage,mutants -j 4 \
	  --out build/signoff_ci/pol_part

function-nith_pol:
	signoff run signoff/nith_pol.toml --only lock,design,bench,coverage,mutants -j 4 \
	  --out build/signoff_ci/nith_pol

# Every check of the routed partition. It holds eight threads.
signoff-pol_part: $(PART_ECO)/6_final.gds
	signoff run signoff/pol_part.toml -j 8 --out build/signoff/pol_part

# The top is synthesized with the partition as a black box and no views, so
# it needs nothing of the partition past global placement
early: $(PART)/3_3_place_gp.odb $(TOP_BLACKBOX)/1_2_yosys.v
	signoff run signoff/pol_part.toml --early $(PART)/3_3_place_gp.odb --out build/signoff_ci/pol_part_early
	signoff run signoff/nith_pol.toml --early $(TOP_BLACKBOX)/1_2_yosys.v -D views=none -j 4 \
	  --out build/signoff_ci/nith_pol_early

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# The benches and the flow run side by side. The flow holds four threads.
ci:
	$(MAKE) --no-print-directory --output-sync=target --keep-going -j 3 function-pol_part function-nith_pol ci-flow

# Utilization is judged after placement repair, whose buffers the 52% target
# includes. At global placement the partition reads about four points lower.
ci-flow:
	$(MAKE) --no-print-directory place top-blackbox
	$(MAKE) --no-print-directory --keep-going early check-floorplan check-fourstate check-scan-in-cases \
	  check-tap-cases check-layout-cases FACTS_ODB=$(PART)/3_place.odb

clean:
	rm -rf build/pol_part build/pol_part_views build/nith_pol build/stamps build/signoff_ci

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
.PHONY: check-fourstate check-fourstate-gate check-mbist check-scan check-layout signoff check-scan-in-cases check-layout-cases \
	check-tap-cases

check-fourstate:
	tests/fourstate/run.sh

check-fourstate-gate: $(TOP)/1_2_yosys.v $(PART)/1_2_yosys.v
	tests/fourstate/run.sh -g -f <(printf '%s\n' $^)

check-mbist:
	tests/mbist/run.sh

# The scan inputs' load check on small netlists, good and bad
check-scan-in-cases:
	tests/scan/scan_in_loads.sh

# The tap current script on a small drop solution, good and bad
check-tap-cases:
	tests/power/tap_currents.sh

# Hand-made cases of the layout checks, also in CI
check-layout-cases:
	tests/layout/run.sh

# The scan shift simulation of both levels' final netlists
check-scan: top-scan

# Layout checks of the partition's final layout, after its sign-off run
check-layout: signoff-pol_part check-layout-cases
	$(PYTHON) scripts/check_decap_spares.py $(PART_ECO)/6_final.odb
	$(PYTHON) scripts/check_ir_em.py build/signoff/pol_part/ir --report build/signoff/pol_part/report.json \
	  --layout $(PART_ECO)/6_final.odb --level partition

# ----------------------------------------------------------------------------
# Sign-off and own checks of the routed top
# ----------------------------------------------------------------------------
.PHONY: signoff-nith_pol check-layout-top check-flat-timing check-final-netlists check-antenna-strict check-edge-drc
TOP_SIGNOFF  := build/signoff/nith_pol
PART_SIGNOFF := build/signoff/pol_part
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),$(PYTHON))

# Every check of the top after its timing ECO, which reads the partition's
# final layout too, and its sign-off report for the levels check and LVS.
# It holds eight threads.
signoff-nith_pol: $(TOP_ECO)/6_final.gds $(PART_ECO)/6_final.gds | signoff-pol_part
	signoff run signoff/nith_pol.toml -j 8 --out $(TOP_SIGNOFF)

# TM2.bR on the top's GDS, which holds every TopMetal2 shape (the
# partition has none); the top's decap, spare
# groups (the partitions' points are served by their own), IR and strap
# current, and the current through each supply tap (doc/integration.rst)
check-layout-top: signoff-nith_pol
	$(PYTHON_KLAYOUT) scripts/check_tm2_spacing.py $(TOP_ECO)/6_final.gds
	$(PYTHON) scripts/check_decap_spares.py $(TOP_ECO)/6_final.odb --own-spares pol_part
	$(PYTHON) scripts/check_ir_em.py $(TOP_SIGNOFF)/ir --report $(TOP_SIGNOFF)/report.json \
	  --layout $(TOP_ECO)/6_final.odb --level top
	$(PYTHON) scripts/tap_currents.py $(TOP_SIGNOFF)/ir --config signoff/nith_pol.toml

# The stricter antenna deck on the top's GDS, with the partitions' metal and
# gates and the SRAMs', which sign-off's antenna check does not see; and the
# kit's main and extra decks on the bands where the copies meet the top,
# which sign-off takes as black boxes and whose extra rules it leaves out at
# this size. The band reaches 15 um into each copy, past the core's edge,
# and 10 um out of it. The antenna deck holds four threads; the DRC runs
# eight single-threaded decks side by side, since the maximal deck uses one
# core whatever it is given.
check-antenna-strict: $(TOP_ECO)/6_final.gds
	scripts/check_antenna_strict.sh -g $< -t nith_pol -o build/antenna_strict -j 4

check-edge-drc: $(TOP_ECO)/6_final.gds
	$(PYTHON_KLAYOUT) scripts/check_edge_drc.py --gds $< --top nith_pol --block pol_part --out build/edge_drc \
	  --inner 15 --outer 10 --guard 5 --threads 1 --jobs 8

# Flat timing of both final netlists, written again with their antenna
# diodes, whose pins the extraction names. Each corner reads the parasitics
# that sign-off extracted at it, for the top and for one partition copy,
# and each mode and corner the constraints as sign-off resolved them, so
# that the ports are timed from sign-off's reference registers.
FLAT_NETLISTS := build/h_sta/netlists
spef_of = $(firstword $(wildcard $(1)/parasitics/$(2)_*.spef) $(1)/parasitics/$(2)_missing.spef)

$(FLAT_NETLISTS)/top_6_final.v: $(TOP_ECO)/6_final.odb scripts/timing_netlist.tcl
	@mkdir -p $(@D)
	TIMING_ODB=$< TIMING_NETLIST=$@ openroad -no_splash -exit scripts/timing_netlist.tcl

$(FLAT_NETLISTS)/part_6_final.v: $(PART_ECO)/6_final.odb scripts/timing_netlist.tcl
	@mkdir -p $(@D)
	TIMING_ODB=$< TIMING_NETLIST=$@ openroad -no_splash -exit scripts/timing_netlist.tcl

check-flat-timing: signoff-nith_pol signoff-pol_part $(FLAT_NETLISTS)/top_6_final.v $(FLAT_NETLISTS)/part_6_final.v
	scripts/flat_timing.sh -t $(FLAT_NETLISTS)/top_6_final.v -p $(FLAT_NETLISTS)/part_6_final.v -c slow \
	  -r $(TOP_SIGNOFF)/timing -s $(call spef_of,$(TOP_SIGNOFF),slow) -q $(call spef_of,$(PART_SIGNOFF),slow) -o build/h_sta/flat_slow
	scripts/flat_timing.sh -t $(FLAT_NETLISTS)/top_6_final.v -p $(FLAT_NETLISTS)/part_6_final.v -c fast \
	  -r $(TOP_SIGNOFF)/timing -s $(call spef_of,$(TOP_SIGNOFF),fast) -q $(call spef_of,$(PART_SIGNOFF),fast) -o build/h_sta/flat_fast

# The premise of the scan inputs' functional false path, MBIST and idle
# power on both final netlists, idle power with the typical parasitics
check-final-netlists: signoff-nith_pol signoff-pol_part
	$(PYTHON) scripts/check_scan_in_loads.py --top $(TOP_ECO)/6_final.v --part $(PART_ECO)/6_final.v
	scripts/mbist_final.sh -t $(TOP_ECO)/6_final.v -p $(PART_ECO)/6_final.v
	scripts/idle_power.sh -t $(TOP_ECO)/6_final.v -p $(PART_ECO)/6_final.v \
	  -s $(call spef_of,$(TOP_SIGNOFF),typ) -q $(call spef_of,$(PART_SIGNOFF),typ)

# Not signed off until every step passes
signoff: signoff-pol_part signoff-nith_pol check-fourstate check-fourstate-gate check-mbist \
	check-scan check-layout check-layout-top check-flat-timing check-final-netlists check-antenna-strict \
	check-edge-drc
