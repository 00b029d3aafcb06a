# ============================================================================
# config.mk : arf_bank flow settings
# ============================================================================

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

export DESIGN_NAME     = arf_bank
export DESIGN_NICKNAME = arf_bank
export PLATFORM        = asap7

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast

export MACRO_LEFS      = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export MACRO_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# Standard cells first, so that the session keeps their ps and fF units
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

export SDC_FILE        = constraints/arf_bank.flow.sdc
export GDS_ALLOW_EMPTY = fake.*
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES      = rtl/arf_bank.sv \
                            rtl/arf_bank_ctrl.sv \
                            rtl/arf_bank_lane.sv \
                            rtl/arf_bank_adder.sv \
                            rtl/arf_regfile_wide.sv \
                            rtl/arf_regfile_int.sv \
                            rtl/arf_clock_gate.sv
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 2,680 sites by 267 rows, which puts the final layout's cells, taps and
# macros at 52% of the core. The width is 80 sites under release 1.1's, a
# multiple of 4 sites, so that the mirrored east banks move by a whole number
# of M3 pitches. The die is one row taller than the core at the south and
# north edges, so the outer rails keep their vias.
export DIE_AREA            = 0 0    144.72 72.63
export CORE_AREA           = 0 0.27 144.72 72.36

export POST_FLOORPLAN_TCL  = flow/lib/scan_insert.tcl
export MACRO_PLACEMENT_TCL = flow/arf_bank/floorplan.tcl
export TAPCELL_TCL         = flow/lib/tapcell.tcl
export PDN_TCL             = flow/arf_bank/pdn.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL  = flow/arf_bank/pins.tcl
export IO_PLACER_H           = M4
# Every port on M3, whose tracks the mirrored banks keep at the top. Pins on
# M5 as well left one pin of each mirrored bank without an access point at
# every offset tried (DRT-0073), since M3 and M5 cannot both be on track.
# Pins on neighbouring tracks left shorts at the edge, so they stand two
# tracks apart.
export IO_PLACER_V           = M3
export PLACE_PINS_ARGS       = -min_distance 2 -min_distance_in_tracks
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = flow/lib/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/lib/repair_place.tcl

# Repair keeps slew and load 20% inside Liberty's limits, since routed
# wires come out longer than the placement's estimate
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20
export SCAN_CHAINS           = clk:0 clk:1 clk:2 clk:3

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The typical view is only written for the top's typical corner
export TYPICAL_LIB_FILES     = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = flow/lib/clock_prepare.tcl
export POST_CTS_TCL           = flow/arf_bank/clock.tcl
export MACRO_CLOCK_PINS       = rclk wclk
export FLOW_SDC               = constraints/arf_bank.flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -balance_levels -repair_clock_nets \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                                -root_buf BUFx12_ASAP7_75t_L
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 12

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export SKIP_INCREMENTAL_REPAIR  = 0

# Clock nets stay on M4 and above, whose wires have about half the
# resistance of those on M2 and M3
export MIN_CLK_ROUTING_LAYER   = M4

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# Filler and decap cells go in after detailed routing. The platform has no
# metal density rules, so no metal fill is drawn.
export USE_FILL = 0
