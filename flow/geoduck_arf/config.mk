# ============================================================================
# config.mk : geoduck_arf flow settings
# ============================================================================

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

export DESIGN_NAME     = geoduck_arf
export DESIGN_NICKNAME = geoduck_arf
export PLATFORM        = asap7

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast

# The banks are read as the placed bank's abstract and timing views. The
# register file views are loaded too, because the constraints derate them.
export BANK_VIEWS      = build/arf_bank/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(BANK_VIEWS)/arf_bank.lef
export MACRO_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(BANK_VIEWS)/arf_bank_slow.lib

# Standard cells first, so that the session keeps their ps and fF units
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BANK_VIEWS)/arf_bank_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BANK_VIEWS)/arf_bank_fast.lib

export SDC_FILE        = constraints/geoduck_arf.flow.sdc
export GDS_ALLOW_EMPTY = fake.*
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The bank comes from its timing view, so its own files stay out
export VERILOG_FILES = $(filter-out rtl/arf_bank% rtl/arf_regfile_%,$(sort $(wildcard rtl/*.sv)))
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Two bank widths and the channel across, 938 rows up. The die is one row
# taller than the core at the south and north edges, and 1.08 um wider at
# the west and east edges, so that the core grid's M5 and M6 straps end
# short of the port pins there (M6 spacing markers at the west pins, run
# R5).
export DIE_AREA            = 0    0    301.44 253.80
export CORE_AREA           = 1.08 0.27 300.36 253.53

export POST_FLOORPLAN_TCL  = flow/lib/scan_insert.tcl
export MACRO_PLACEMENT_TCL = flow/geoduck_arf/floorplan.tcl
export TAPCELL_TCL         = flow/lib/tapcell.tcl
export PDN_TCL             = flow/geoduck_arf/pdn.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL  = flow/geoduck_arf/pins.tcl
export IO_PLACER_H           = M4 M6
export IO_PLACER_V           = M5 M7
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = flow/lib/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/lib/repair_place.tcl

# Repair keeps slew and load 20% inside Liberty's limits, since routed
# wires come out longer than the placement's estimate
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20
export SCAN_CHAINS           = clk:0 clk:1 clk:2 pclk:3

# Routability-driven placement spent 25 minutes on the band's buses without
# settling, so congestion is judged at global route
export GPL_ROUTABILITY_DRIVEN = 0

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = flow/lib/clock_prepare.tcl
export POST_CTS_TCL           = flow/geoduck_arf/clock.tcl
export MACRO_CLOCK_PINS       = clk
export FLOW_SDC               = constraints/geoduck_arf.flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -balance_levels -repair_clock_nets \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                                -root_buf BUFx12_ASAP7_75t_L
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 12

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export SKIP_INCREMENTAL_REPAIR = 0

# Clock nets stay on M4 and above, whose wires have about half the
# resistance of those on M2 and M3
export MIN_CLK_ROUTING_LAYER   = M4

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# Filler and decap cells go in after detailed routing. The platform has no
# metal density rules, so no metal fill is drawn.
export USE_FILL             = 0
export PRE_FINAL_REPORT_TCL = flow/geoduck_arf/finish.tcl

# The routed bank's layout goes into the top's GDS
export ADDITIONAL_GDS       = build/arf_bank/results/asap7/arf_bank/base/6_final.gds
