# ============================================================================
# config.mk
# Flow settings of the nith_pol top level
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)
TOP_DIR     := $(PROJECT_DIR)/flow/nith_pol
export PART_DIR := $(PROJECT_DIR)/flow/pol_part
COMMON_DIR  := $(PROJECT_DIR)/flow/common
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Written by scripts/partition_views.tcl from the partition's latest stage
PART_VIEW_DIR ?= $(PROJECT_DIR)/build/pol_part_views

# With PART_VIEWS = 0 the partition is a black box with the ports of its
# RTL. Only synthesis is run that way, for the early sign-off run in CI,
# which then needs no placed partition.
PART_VIEWS ?= 1
PART_GDS ?= $(PROJECT_DIR)/build/pol_part/results/ihp-sg13g2/pol_part/eco3c/6_final.gds

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = nith_pol
export DESIGN_NICKNAME = nith_pol
export PLATFORM        = ihp-sg13g2

# The RTL list is the one that sign-off reads
TOP_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
             $(PROJECT_DIR)/designs/nith_pol.json)

# The partition's own modules stay out of synthesis. The partition comes from
# its Liberty, and slang stops on the partition memories, which have no view
# at this level. As a black box it is read from its RTL, of which synthesis
# keeps only the ports.
PART_RTL := $(filter rtl/pol_part%.sv rtl/sram_1p_%.sv,$(TOP_RTL))

ifeq ($(PART_VIEWS),0)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(TOP_RTL))
else
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(filter-out $(PART_RTL),$(TOP_RTL)))
endif
export SDC_FILE      = $(TOP_DIR)/flow.sdc

# Read again once the clock tree is built, when SDC_FILE is no longer set
export POL_FLOW_SDC  = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Macros and corners
# ----------------------------------------------------------------------------
# The partition is a hardened block, read from its abstract and timing views
COUNTER_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
PART_VIEW    = $(if $(filter 0,$(PART_VIEWS)),,$(PART_VIEW_DIR)/pol_part$(1))

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(COUNTER_SRAM).lef \
                              $(call PART_VIEW,.lef)
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(COUNTER_SRAM).gds \
                              $(if $(filter 0,$(PART_VIEWS)),,$(PART_GDS))
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(COUNTER_SRAM)_typ_1p20V_25C.lib \
                              $(call PART_VIEW,_typ.lib)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(COUNTER_SRAM)_slow_1p08V_125C.lib \
                              $(call PART_VIEW,_slow.lib)
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(COUNTER_SRAM)_fast_1p32V_m55C.lib \
                              $(call PART_VIEW,_fast.lib)

# As a black box the partition is read from its RTL, whose memories are
# resolved by their own Liberty
PART_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
             RM_IHPSG13_1P_64x64_c2_bm_bist
ifeq ($(PART_VIEWS),0)
export ADDITIONAL_TYP_LIBS += $(foreach sram,$(PART_SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
endif
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)

export CORNERS = slow fast

# ----------------------------------------------------------------------------
# Run control
# ----------------------------------------------------------------------------
export NUM_CORES           = 8
export OR_SEED             = 42
export SKIP_REPORT_METRICS = 0

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_SCRIPT           = $(COMMON_DIR)/synth.tcl
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_BLACKBOXES       = pol_part

# Inferred gates cover groups of at least this many registers
export CLOCK_GATE_MIN_REGISTERS = 8

# Plain flops map to sg13g2_dfrbp_1, whose scan twin is sg13g2_sdfrbp_1
export DONT_USE_CELLS = sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 \
                        sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is built around the partition's LEF and the synthesized area,
# so no DIE_AREA is given here.
export PRE_FLOORPLAN_TCL  = $(TOP_DIR)/outline.tcl
export EDGE_MARGIN_UM     = 10.08

# The outline leaves this much between the partition rows. Each row then
# moves into it, to the first Metal3 track that its pins land on
# (geometry.tcl), which leaves 39.48 um.
export CHANNEL_UM         = 39.84

# Scan-mapped logic over the spine's free rows. The tree, repair, decap and
# spare cells take it to about 61%.
export SPINE_UTILIZATION  = 0.50

export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_setup.tcl
export IO_CONSTRAINTS     = $(TOP_DIR)/pins.tcl

# Routing tracks on the cell grid, as in the partition. With the platform's
# tracks (0.42 um across on the upright layers, 0.48 um up on the others)
# the standard cells' pins sit off track, and detailed routing of run T10
# still had 6,688 violations after five iterations, most of them Metal2
# shorts and spacing.
export MAKE_TRACKS        = $(PART_DIR)/tracks.tcl

# The 112 west pins share the 39.84 um channel mouth, which takes two
# horizontal layers
export IO_PLACER_H        = Metal3 Metal5
export IO_PLACER_V        = Metal2 Metal4
export PLACE_PINS_ARGS    = -min_distance 1 -min_distance_in_tracks

export MACRO_PLACEMENT_TCL = $(TOP_DIR)/floorplan.tcl
export MACRO_HALO          = 5

# Six rows between each counter memory and the core edge, for spare groups
# that reach the memory's far side
export COUNTER_MEM_STRIP_UM = 22.68

export PDN_TCL      = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/taps.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY                     = 0.60
export GPL_TIMING_DRIVEN                 = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL      = $(TOP_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL             = $(TOP_DIR)/global_place.tcl
export EDGE_REGION_UTILIZATION           = 0.50
export POST_RESIZE_TCL                   = $(COMMON_DIR)/supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(COMMON_DIR)/supplies.tcl

# Spare groups over the spine, the channels and the counter memories, as in
# the partition. Points over a partition are served by its own groups.
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/spares.tcl
export SPARE_SKIP_MASTERS    = pol_part
export SPARE_HOLD            = 1

# Slow transitions count from 70% under the limit (0.75 of 2.51 ns at the
# slow corner), which takes weak gates off the long spine and channel wires
# (run T3: nand2_1 and buf_1 stages at 0.8 to 1.4 ns on the verdict queues'
# backpressure path)
export SLEW_MARGIN = 70

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export PRE_CTS_TCL            = $(COMMON_DIR)/pre_cts.tcl
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100

# Clock nets take the default wire rule: with wider rules, global route gave
# up the rules on 24 clock nets at the spine's centre to remove overflow
# (run T3). The tree builder's latency balancing stays on: without it
# (-no_insertion_delay) the skew inside the verdict queues reached 2.9 ns
# and setup -6.07 ns after the tree (run T4).
#
# Buffers up to sg13g2_buf_8 and sg13g2_buf_2 in the latency chains, as in
# the partition: the stock tree's 381 sg13g2_buf_16 on the free branch drew
# 7.6 of the 8.9 mW that the top's clock takes when idle (run T15)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) -apply_ndr none \
                  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
export CTS_DELAY_BUFFER = sg13g2_buf_2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_DIR)/cts.tcl
export HOLD_SLACK_MARGIN      = 0.05

# A partition's clock pin hangs below the root buffer, ahead of its own tree
export MACRO_CLOCK_ROOT_MASTERS = pol_part

# The port registers at the die edges get trees of their own, from a
# buffer on the clock port's net
export EDGE_CLOCK_MODULES   = u_west_port u_east_port
export EDGE_CLOCK_PORT      = clk
export EDGE_CLOCK_TOLERANCE = 0.05
# Each counter memory's clock pin is fed from the tree net that clocks it
# nearest to this lead over the mean register arrival (flow/nith_pol/cts.tcl;
# a negative lead is a lag). Run T18 clocked the north memory 0.75 ns after
# the mean: its 96 read bits failed sign-off by up to 0.29 ns, while its
# write data met by 0.15 ns, so its clock has a window of -0.14 ns and the
# read side, which no repair can shorten, gets it. A lead of 0.30 put that
# memory 1.09 ns earlier at the tree (run T19, first try), and its write
# data then read -1.04 ns at global route behind 1.45 ns of hold delay
# cells. A lag of 0.30 (4.60 ns on T18's tree, mean 4.30) moves the north
# memory about 0.3 ns earlier and leaves the south one (4.63 ns) where it is.
export SRAM_CLOCK_LEAD = -0.30

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export PRE_GLOBAL_ROUTE_TCL    = $(TOP_DIR)/grt.tcl
export POST_GLOBAL_ROUTE_TCL   = $(TOP_DIR)/grt_report.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# The flow's incremental steps after global route stop on any overflow that
# is left. With the counter memories across the spine's ends, ten extra
# iterations left one overflowed track at the south memory's pin edge (runs
# T8 and T9, 29% of all tracks used), and each iteration takes seconds, so
# global route gets up to 40. The overflow it leaves is listed with the run.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 40 -congestion_report_iter_step 10 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 30

# The routed top's antennas are repaired in its ECO, whose rounds judge the
# routed wires and legalize with a wider reach where the default one fails.
# The route stage's own repair stopped the flow when it could not place two
# of its diodes (run T16, DPL-0036), after a route with no violation.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Decap as a share of the cell area. The ECO removes the decap next to each
# cell that it adds (ECO_DECAP_CLEAR_UM), which took run T18 from 5.00% to
# 3.49% (1,075 cells), and its refill stops the run (DPL-0054: insert_decap
# refuses while decap cells are placed). The route stage therefore places
# 6.5%, so that the same removal leaves the top above DECAP_MIN_PCT.
export PRE_DETAIL_ROUTE_TCL    = $(PART_DIR)/decap.tcl
export DECAP_PCT               = 6.5
export DECAP_MIN_PCT           = 4
export FILL_CELLS              = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
export USE_FILL              = 1
export PRE_DENSITY_FILL_TCL  = $(COMMON_DIR)/fill.tcl

# Every layer is filled here, TopMetal2 over the partitions too
export FILL_OMIT_LAYERS        =
export FILL_MARGIN_OMIT_LAYERS =
export FILL_MARGIN             = 1

# The partitions hold their own fill up to TopMetal1 inside their abstracts'
# boxes, 1 um off the core's edge and 3.5 um on TopMetal1. The top's fill is
# taken off each box and a halo around it, 3 um on TopMetal1 for the 3 um of
# TM1Fil.b; in the die margin around the box the top's fill stays, since the
# top routes there (flow/common/fill_clear.tcl).
export POST_DENSITY_FILL_TCL   = $(COMMON_DIR)/fill_clear.tcl
export FILL_CLEAR_MASTERS      = pol_part
export FILL_CLEAR_HALO_UM      = Metal1 1.0 Metal2 1.0 Metal3 1.0 Metal4 1.0 Metal5 1.0 TopMetal1 3.0
export POST_FINAL_REPORT_TCL = $(TOP_DIR)/final_report.tcl

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------
# Slew, setup, hold and fanout repair on the routed top with its extraction
# (flow/common/eco_timing.tcl, as in the partition). The flow repairs
# timing only after the tree, with placement estimates, and run T14 ended
# at setup -1.689 ns and hold -0.285 ns in sign-off.
export ECO_MACRO_OUTPUT_MASTERS = RM_IHPSG13_*
export ECO_MACRO_OUTPUT_FF      = 45
export ECO_MACRO_OUTPUT_BUFFER  = sg13g2_buf_4
export ECO_SETUP_MARGIN         = 0.30
export ECO_SLEW_MARGIN          = 70
export ECO_ANTENNA_ROUNDS       = 4

# Antenna diodes from 40% under the ratio limit, as in the partition, where
# 20% left four nets over sign-off's limit (run E3)
export ECO_ANTENNA_MARGIN       = 40


# New buffers at the die edge land in the channel mouths, whose rows the
# port registers and decap cells fill. The placer's default reach (500
# sites, 100 rows) left 58 cells unplaced there (run T15, first try), and a
# reach of 1,500 by 400 um shoved port registers and output buffers up to
# 1,280 um along the channels (third try). Decap cells near each added cell
# now make room first; the wider reach (in um) is used only where the
# default one fails. Within 10 um (543 decap cells) the rows at the east
# channel mouth stayed full, 1,436 of their 1,448 um taken, and ten cells
# found no place (fourth try).
export ECO_DECAP_CLEAR_UM       = 20
export ECO_MAX_DISPLACEMENT     = 600 400

# No refill after the repair: insert_decap refuses while the placed decap
# cells, which the database counts as fillers, are there (DPL-0054, run T18)
export ECO_DECAP_REFILL         = 0
# Latency chain stages cut above registers clocked more than this (ns) after
# the mean, as in the partition (flow/common/clock_trim.tcl): in run T18 the
# configuration decoder's output registers were clocked up to 0.82 ns after
# the mean, against sign-off's 0.5 ns for registers on port paths
export ECO_CLOCK_SPREAD         = 0.40

# Edge registers' clocks balanced again on the extraction
export ECO_EDGE_CLOCKS          = 1

# The kit's fanout limit, which two hold buffers broke in run T14
export ECO_MAX_FANOUT           = 8

# Chains 16 to 19 end at the top's scan ports, which the chains reach after
# the flow buffered the ports (run T14: 7 ports met logic directly)
export ECO_OUTPUT_PORTS         = scan_out*
export ECO_INPUT_PORTS          = scan_in*

# ----------------------------------------------------------------------------
# Second ECO round
# ----------------------------------------------------------------------------
# The second round (FLOW_VARIANT eco2) reads the first round's final
# extraction, so only the nets that it changes take estimates. Sign-off of
# the first round (run T19) found -0.237 ns on 83 order-queue slot registers
# whose paths its repair had estimated at -0.039 ns or better, so setup is
# repaired to a margin of 0.15 ns here, not 0.30, to route few nets again.
# The clocks are left as the first round built them: the edge buffers are
# not moved and no latency chain is cut again.
ifeq ($(FLOW_VARIANT),eco2)
export ECO_SETUP_MARGIN         = 0.15
export ECO_EDGE_CLOCKS          = 0
export ECO_CLOCK_SPREAD         =

# The reset tree into the partitions gets a bound of its own
# (flow/nith_pol/eco2.sdc)
export POL_FLOW_SDC             = $(TOP_DIR)/eco2.sdc

# Decap goes back ahead of the reroute, up to this share of the cell area,
# into free row lengths away from the cells that the round added
# (flow/nith_pol/eco_refill.tcl). The first round took the top from 6.5% to
# 3.97% (run T19), under DECAP_MIN_PCT.
export PRE_GLOBAL_ROUTE_TCL     = $(TOP_DIR)/eco_refill.tcl
export ECO_REFILL_PCT           = 4.6
endif

# ----------------------------------------------------------------------------
# Third ECO round
# ----------------------------------------------------------------------------
# The third round (FLOW_VARIANT eco3) reads the second round's final
# extraction. Sign-off of the second round (run T21) read one clock-gate
# enable in the distributor's queue 6 ps short of setup, through a hold
# delay cell. That round's repair had stopped at +0.025 ns on a
# counter-memory path that resizing could not improve, with 40 endpoints
# still under its 0.15 ns margin. On the second round's final extraction,
# scaled as sign-off scales it, the same enable reads -0.01 ns, one more
# enable +0.01 ns, and the counter-memory collar's inputs +0.04 ns and up,
# so a margin of 0.03 ns repairs the two enables and leaves that path out.
# The clocks are left as the first round built them, and the reset bound of
# the second round's SDC is kept.
ifeq ($(FLOW_VARIANT),eco3)
export ECO_SETUP_MARGIN         = 0.03
export ECO_EDGE_CLOCKS          = 0
export ECO_CLOCK_SPREAD         =
export POL_FLOW_SDC             = $(TOP_DIR)/eco2.sdc

# Decap into free rows as in the second round, without that round's renaming
# of antenna diodes (flow/nith_pol/eco3_refill.tcl)
export PRE_GLOBAL_ROUTE_TCL     = $(TOP_DIR)/eco3_refill.tcl
export ECO_REFILL_PCT           = 4.6

# SRAM inputs on nets that span over 100 um get a diode beside the pin, as
# in the partition (flow/common/port_diodes.tcl)
export ECO_MACRO_DIODE_UM       = 100
endif

# ----------------------------------------------------------------------------
# Sizing stage
# ----------------------------------------------------------------------------
# The sizing stage (FLOW_VARIANT eco4) reads the third round's routed layout
# and final extraction with the second round's SDC. Every stage over 0.25
# ns on the 200 worst paths under 0.05 ns of setup slack at the slow corner
# takes the next drive strength, in up to four passes
# (flow/nith_pol/eco_size.tcl).
ifeq ($(FLOW_VARIANT),eco4)
export POL_FLOW_SDC             = $(TOP_DIR)/eco2.sdc
export ECO_SIZE_SLACK_NS        = 0.05
export ECO_SIZE_DELAY_NS        = 0.25
export ECO_SIZE_PATHS           = 200
export ECO_SIZE_PASSES          = 4
# Before sizing, each SRAM port is clocked no later than ECO_SRAM_READ_LAG ns
# after the earliest register that captures its read data, as far as its
# own inputs' setup allows with ECO_SRAM_INPUT_MARGIN ns left
# (flow/nith_pol/sram_clocks.tcl). The margin covers the wire from the new
# feeding net, which the stage times on the old extraction.
export ECO_SRAM_READ_LAG        = 0.25
export ECO_SRAM_INPUT_MARGIN    = 0.30
# Diode repairs after the stage's route while a net is over the antenna limit
export ECO_SIZE_ANTENNA_ROUNDS  = 3
endif
