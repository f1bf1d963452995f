# Flow settings for LAPIDARY-FXAP

# Kit, as the sign-off reads it
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export MACRO_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export RC_SETTINGS = $(PLATFORM_DIR)/setRC.tcl
# pads, bus holders and the platform's barred cells; delay cells are free for hold repair
export DONT_USE = sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* \
                  sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp

# Synthesis
export SYNTH_KEEP_MODULES = fxap_core sample_input sequencer crossbar lane_array lane adder_tree \
                            antinoise_output gram_solve reciprocal axi_slave mbist_ctrl tap_ctrl \
                            clock_reset memory_banks sram_bank

# Floorplan
# CORE_UTILIZATION is the placed standard-cell area over the core area beside the macros. The
# floorplan sizes the core from the synthesized area times PLACED_GROWTH, measured on the LANES=16
# run: 2,167,421 um2 synthesized became 2,760,793 um2 placed after dplace, 1.274 times as much.
# The scan flops add 424,860 um2 (21,328 swaps), the reset and scan_enable trees and repair add
# 164,751 um2 net of the synthesis buffers that the floorplan drops, ties and lockups 4,000.
export CORE_UTILIZATION = 0.62
export PLACED_GROWTH = 1.274
export CORE_ASPECT = 1.6
# die margin on the row and track grids, 1.6 times wider on the sides so that the die keeps the core's aspect
export DIE_MARGIN_Y = 37.8
export DIE_MARGIN_X = 60.48
export WEST_STRIP = 250
export EAST_STRIP = 100
export COLUMN_CHANNEL = 100
export MACRO_HALO = 10
export TIER_GAP = 3.78
# bank:column+tier, tiers 1 to 6 from the south
export MACRO_SLOTS = 0:A1 1:B1 2:C1 3:A2 4:B2 5:C2 13:A3 14:B3 15:C3 6:A4 7:B4 8:C4 \
                     9:A5 10:B5 11:C5 12:A6 16:B6 18:C6
export HISTORY_BANK = 17
export BAND_ESTIMATES = 150 330 240
export BAND1_LEAST = 150
# units of each region, as patterns on instance names
export BAND1_UNITS = *u_mbist* *u_tap*
export BAND2_UNITS = *u_lane* *u_crossbar* *u_sequencer* *u_adder_tree*
export BAND3_UNITS = *u_gram* *u_reciprocal* *u_axi*
export WEST_UNITS = *u_sample* *u_clock_reset*
export EAST_UNITS = *u_antinoise*
export SIGNAL_LAYERS = Metal1-Metal5
export PIN_LAYER_H = Metal3
export PIN_LAYER_V = Metal2

# Power grid
export RAIL_WIDTH = 0.44
export STRAP_M5_WIDTH = 2.0
# Metal5 straps between rails: 16 rows a pitch, over the middle of the sixth row and seven rows apart
export STRAP_M5_PITCH = 60.48
export STRAP_M5_OFFSET = 20.79
export STRAP_M5_APART = 26.46
export STRAP_TM1_WIDTH = 8.0
export STRAP_TM1_PITCH = 80.0
export MACRO_M5_WIDTH = 2.0
export MACRO_M5_PITCH = 20.0
export BAR_WIDTH = 14.0
export BAR_SPACING = 4.0
export TAPS_PER_EDGE = 3

# Scan
export SCAN_CHAINS = 16
export SCAN_FLOP = sg13g2_sdfrbp_1
export LOCKUP_LATCH = sg13g2_dllrq_1
export CHAIN_SPREAD = 8

# Placement
export PLACE_DENSITY = 0.70

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_MAX_SKEW = 0.3
# Hold into the SRAMs needs margin at the fast corner
export HOLD_MARGIN = 0.1
