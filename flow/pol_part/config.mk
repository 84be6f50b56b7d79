# ============================================================================
# config.mk
# Flow settings of the pol_part partition
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)
PART_DIR    := $(PROJECT_DIR)/flow/pol_part
COMMON_DIR  := $(PROJECT_DIR)/flow/common
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = pol_part
export DESIGN_NICKNAME = pol_part
export PLATFORM        = ihp-sg13g2

# The RTL list is the one that sign-off reads
PART_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
              $(PROJECT_DIR)/designs/pol_part.json)

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(PART_RTL))
export SDC_FILE      = $(PART_DIR)/flow.sdc

# Read again once the clock tree is built, when SDC_FILE is no longer set
export POL_FLOW_SDC  = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Macros and corners
# ----------------------------------------------------------------------------
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist \
         RM_IHPSG13_1P_256x64_c2_bm_bist \
         RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)

export CORNERS = slow fast

# ----------------------------------------------------------------------------
# Run control
# ----------------------------------------------------------------------------
export NUM_CORES = 8
export OR_SEED   = 42

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_SCRIPT           = $(COMMON_DIR)/synth.tcl
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# Inferred gates cover groups of at least this many registers
export CLOCK_GATE_MIN_REGISTERS = 8

# Plain flops map to sg13g2_dfrbp_1, whose scan twin is sg13g2_sdfrbp_1
export DONT_USE_CELLS = sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 \
                        sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# 1.5:1 outline sized from the cell area after the clock tree (run F2),
# with 2% for routing repair and 6.5% for decap and spares, at 52% of the
# core less the macros and their halos. The core edges sit on the site and
# row grid.
export DIE_AREA  = 0 0 1459.20 974.28
export CORE_AREA = 10.08 11.34 1449.12 963.90

export REMOVE_ABC_BUFFERS  = 1
export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/scan_setup.tcl
export IO_CONSTRAINTS      = $(PART_DIR)/pins.tcl
export PIN_CLUSTER_UM      = 220
export PLACE_PINS_ARGS     = -min_distance 1 -min_distance_in_tracks

# Every bus of the subscriber and port/class collars leaves its band east
# across the band's height of Metal3 and Metal5. Strips of 15 um and halos of
# 5 um leave each band 161 um, 1.38 times what failed detailed route in run R1.
export MACRO_PLACEMENT_TCL = $(PART_DIR)/floorplan.tcl
export MACRO_HALO          = 5
export REAR_STRIP_UM       = 15
export MIDDLE_STRIP_UM     = 15

export PDN_TCL             = $(PART_DIR)/pdn.tcl
export MAKE_TRACKS         = $(PART_DIR)/tracks.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The bands hold only the collars, and the east region takes the rest of the
# logic.
export PLACE_DENSITY                     = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL      = $(PART_DIR)/regions.tcl
export PRE_RESIZE_TCL                    = $(PART_DIR)/unregion.tcl

# Timing-driven global placement stays off with scan stitching on this kit
export GPL_TIMING_DRIVEN                 = 0
export POST_GLOBAL_PLACE_TCL             = $(PART_DIR)/place.tcl
export POST_RESIZE_TCL                   = $(COMMON_DIR)/supplies.tcl

# Spare groups within 120 um of every core point, macros included. They
# are held FIRM from the spare step on, as at the top, since the tree's
# repair spread group 22 over 60.5 um (run E8).
export POST_DETAIL_PLACE_TCL             = $(COMMON_DIR)/spares.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(COMMON_DIR)/supplies.tcl
export SPARE_HOLD                        = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export PRE_CTS_TCL            = $(COMMON_DIR)/pre_cts.tcl
export CTS_CLUSTER_SIZE       = 8

# The stock tree was built of sg13g2_buf_16 alone, 1,094 of them, whose
# switching set the idle power. Buffers up to sg13g2_buf_8, a stage every
# 100 um and sg13g2_buf_2 in the latency chains took the free branch from
# 1.06 to 0.22 mW and the tree's mean latency from 1.76 to 1.62 ns at no
# cost in setup (runs K0 to K6, on run E7's placement).
export CTS_BUF_LIST           = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_BUF_DISTANCE       = 100
export CTS_DELAY_BUFFER       = sg13g2_buf_2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PART_DIR)/cts.tcl
export HOLD_SLACK_MARGIN      = 0.08

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5
export PRE_GLOBAL_ROUTE_TCL  = $(PART_DIR)/grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(PART_DIR)/grt_report.tcl

# Timing is repaired once, after the tree. Repair at global route would
# buffer nets across the macro stack again, where no vertical track exists.
export SKIP_INCREMENTAL_REPAIR = 1

# Decap as a share of the cell area, aimed at and required
export PRE_DETAIL_ROUTE_TCL  = $(PART_DIR)/decap.tcl
export DECAP_PCT             = 5
export DECAP_MIN_PCT         = 4

# Decap cells break M1.b once wires are in, so the gaps get plain fill
export FILL_CELLS            = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
export USE_FILL              = 1
export PRE_DENSITY_FILL_TCL  = $(COMMON_DIR)/fill.tcl

# TopMetal2 fill belongs to the top, whose straps cross the partition
export FILL_OMIT_LAYERS        = TopMetal2
export FILL_MARGIN_OMIT_LAYERS = TopMetal1

# The die margin outside the core is the top's: its wires run there, up to
# the abstract's obstructions, and its fill fills it. Fill of the partition's
# own there would stand within 0.42 um of those wires (MnFil.c), so the
# margin stays empty, and the core's fill keeps off its edge
# (flow/common/fill_edge.tcl).
export FILL_MARGIN           = 0
export POST_DENSITY_FILL_TCL = $(COMMON_DIR)/fill_edge.tcl
export FILL_EDGE_UM          = Metal1 1.0 Metal2 1.0 Metal3 1.0 Metal4 1.0 Metal5 1.0 TopMetal1 3.5
export POST_FINAL_REPORT_TCL = $(PART_DIR)/final_report.tcl

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------
# The ECO on the routed layout buffers every SRAM output whose extracted
# load is over this, 70% of the SRAM views' 64 fF limit
export ECO_MACRO_OUTPUT_FF     = 45
export ECO_MACRO_OUTPUT_BUFFER = sg13g2_buf_4
# Setup is repaired to 0.3 ns over: after the full reroute, sign-off read
# -0.267 ns where the repair had reached +0.052 ns (run E2)
export ECO_SETUP_MARGIN        = 0.30
export ECO_SLEW_MARGIN         = 70
# Latency chain stages come off where a register's clock arrives more than
# this after the mean at the slow corner, 0.1 ns inside the port skew limit
# of the specification (run E9's routed tree: +0.531 ns, flow/common/clock_trim.tcl)
export ECO_CLOCK_SPREAD        = 0.40
# Antenna diodes from 40% under the ratio limit. Two nets passed the router's
# check and failed sign-off's in run E2; at 20% under, 90 diodes went in and
# four nets still failed sign-off's check, at ratios up to 272.9 (run E3).
export ECO_ANTENNA_MARGIN      = 40
export ECO_ANTENNA_ROUNDS      = 4

# ----------------------------------------------------------------------------
# Second ECO round
# ----------------------------------------------------------------------------
# The second round (FLOW_VARIANT eco2) reads the first round's final
# extraction. Setup is repaired only where it misses (sign-off of run E10:
# +0.121 ns), so that few nets are routed again, and scan inputs get the
# buffer of their own that the first round's repair can take away (E10:
# scan_in[2] met a scan flop and a diode directly).
ifeq ($(FLOW_VARIANT),eco2)
export ECO_SETUP_MARGIN        = 0.0
export ECO_INPUT_PORTS         = scan_in*
endif

# ----------------------------------------------------------------------------
# Third ECO round
# ----------------------------------------------------------------------------
# The third round (FLOW_VARIANT eco3) starts from the kept-wire layout and
# reads its final extraction. Run E13's sign-off read one endpoint 0.5 ps
# short of setup, where the second round's repair had estimated +0.021 ns,
# so setup is repaired to 0.02 ns over. The hook routes again the nets that
# the second round's detailed route left in violation (a Metal5 short to
# VDD in E13), named by that round's report (flow/pol_part/eco_drc_nets.tcl).
# The same hook moves each SRAM's clock buffer up its latency chain to even
# its read and write setup, and buffers again the SRAM outputs that the
# repair left unbuffered (run E16, flow/pol_part/eco_macro_pins.tcl).
ifeq ($(FLOW_VARIANT),eco3)
export ECO_SETUP_MARGIN        = 0.02
export ECO_INPUT_PORTS         = scan_in*
export PRE_GLOBAL_ROUTE_TCL    = $(PART_DIR)/eco_drc_nets.tcl
# Every gate on an input port but the clock gets a diode beside it, after the
# repair, since the top's routes to the pins are long and its own diodes
# there can be joined above the judged layer (T22's stricter antenna deck:
# four hold cells on partition inputs over 220)
export ECO_PORT_DIODES         = *
export ECO_PORT_DIODE_SKIP     = clk
# A diode left farther than this from its gate takes the place of a decap
# cell nearer to it (flow/common/port_diodes.tcl)
export ECO_PORT_DIODE_REACH_UM = 5
export ECO_PORT_DIODE_SWAP_UM  = 20
# SRAM inputs on nets that span over 100 um get a diode beside the pin, for
# the SRAM's own wire that the router's check leaves out: 223 of 1,120
# inputs on the placed partition
export ECO_MACRO_DIODE_UM      = 100
endif

# ----------------------------------------------------------------------------
# Kept wires
# ----------------------------------------------------------------------------
# Nets that take their wires back from the first ECO round after the second
# (flow/common/keep_wires.tcl): the second round's detailed route left the
# clock port's net in two pieces with no router violation (run E11)
export ECO_KEEP_WIRES = clk
