# Flow settings for LAPIDARY-FXAP

# Kit, as the sign-off reads it
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export MACRO_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export RC_SETTINGS = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export LAYER_MAP = $(PLATFORM_DIR)/sg13g2.lyt
# The kit's layouts. Its SRAM files share cells by name, so the stream takes one SRAM layout, made in
# the build, in which each cell appears once (scripts/gds_cells.py merge; runs/gds_cells.rst).
export KIT_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(PLATFORM_DIR)/gds/$(m).gds)
export SRAM_GDS = $(BUILD)/sram/sram_macros.gds
export CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)
# pads, bus holders and the platform's barred cells; delay cells are free for hold repair
export DONT_USE = sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* \
                  sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp

# Synthesis
export SYNTH_KEEP_MODULES = fxap_core sample_input sequencer crossbar lane_array lane adder_tree \
                            antinoise_output gram_solve reciprocal axi_slave mbist_ctrl tap_ctrl \
                            clock_reset memory_banks sram_bank

# Constraints of the flow
# mbist mode times the functional paths and the BIST paths that func's case analysis removes, so
# every stage repairs against it. The ECO stage for scan repairs hold in shift mode first.
export FLOW_SDC ?= constraints/mbist.sdc

# Floorplan
# CORE_UTILIZATION is the routed standard-cell area over the core area beside the macros, fill
# aside. The floorplan's estimate and the placement check take the synthesized area times
# CELL_GROWTH, measured on r12_route: 1,728,492 um2 synthesized became 2,275,254 um2 routed, 1.316
# times as much. The scan flops add 0.15 of it, the clock tree and the hold cells 0.05, and repair
# the rest, less the synthesis buffers that the floorplan drops. (The first routed run at 8 lanes,
# with the larger scan flop, grew 1.360 times.)
export CORE_UTILIZATION = 0.62
export CELL_GROWTH = 1.316
export CORE_ASPECT = 1.6
# Core of the RTL freeze (d2155f9), which the specification's die area and aspect limits hold;
# leave both empty to size the core from the synthesized area
export CORE_WIDTH = 3195.84
export CORE_HEIGHT = 1995.84
# die margin on the row and track grids, 1.6 times wider on the sides so that the die keeps the core's aspect
export DIE_MARGIN_Y = 41.58
export DIE_MARGIN_X = 66.72
export WEST_STRIP = 250
export EAST_STRIP = 100
export COLUMN_CHANNEL = 100
export MACRO_HALO = 10
export TIER_GAP = 3.78
# least gap that the snap may leave between tiers stacked back to back: the kit's n-well spacing
# (NW.b1, 1.8 um) and a margin
export WELL_GAP = 2.1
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
# The flops' Q_N outputs are never used, so the scan flop without one saves 5.4 um2 a flop
export SCAN_FLOP = sg13g2_sdfrbpq_1
export LOCKUP_LATCH = sg13g2_dllrq_1
export CHAIN_SPREAD = 8

# Placement
export PLACE_DENSITY = 0.70

# Placement repair
# Repair after legalizing reads the chains' wires and the trees of the stitch step. Setup reads
# worse once wires go round the macros at global route, so placement and the tree repair with
# margin. Repeaters are sized for the flow's own slew bound: at the library's limit the repair left
# sg13g2_buf_1 repeaters driving 0.2 pF at 1.2 ns of slew on the MBIST buses.
export PLACE_SETUP_MARGIN = 0.15
export CTS_SETUP_MARGIN = 0.15
export GRT_SETUP_MARGIN = 0.1
export FLOW_MAX_SLEW = 0.75
export MAX_WIRE_LENGTH = 800

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# Under about 0.17 ns the builder balances the whole tree and spends no skew on timing
export CTS_MAX_SKEW = 0.1
# Buffer at the head of each logic band's branch
export CLOCK_BAND_BUFFER = sg13g2_buf_16
# The macros' clocks lead the registers' 5th percentile by this much, so that the SRAM inputs
# need less hold delay; each macro's gate moves up at most MACRO_CLOCK_LEVELS levels
export MACRO_CLOCK_LEAD = 0.1
export MACRO_CLOCK_LEVELS = 3
# Hold into the SRAMs needs margin at the fast corner
export HOLD_MARGIN = 0.1
# Buffer for an input port that the repairs joined to logic again
export PORT_BUFFER = sg13g2_buf_2
# Buffer beside each signal pin, placed before global placement
export PIN_BUFFER = sg13g2_buf_4

# Global route
# Metal1 carries the rails and pin access, Metal2 the pin escapes; the upper layers keep more tracks.
export GRT_ADJUST = Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_MARGIN = 30

# Most passes of setup repair on global routes, the flow's two included
export GRT_REPAIR_PASSES = 6
# Detailed routing starts only with setup at global route within 5% of the clk period
export GRT_SETUP_FLOOR = 0.388

# Detailed route and fill
# Fillers only, since decap cells break the Metal1 rule M1.b
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export ROUTE_ITERATIONS = 64
# Nets within this many microns of a marker are routed again with its own (flow/mend.tcl)
export MEND_REACH = 4

# Repair on the routed layout
# The sign-off extracts with the kit's nominal rules and the technology LEF's cut resistances, which
# the database does not take from the LEF, and reads 1.12 times the capacitance at the slow corner and
# 0.88 times at the fast one. The repair extracts the same way, setup from the slow reading and hold
# from the fast one. On the layout of run r3_route this reading gave -0.122 ns of setup where the
# sign-off gave -0.056, and -0.008 ns of hold where it gave -0.009 (runs/eco_r4.rst).
export SLOW_CAP_SCALE = 1.12
export FAST_CAP_SCALE = 0.88
export CUT_RESISTANCE = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
# The setup margin aims above the block's goal of 0.155 ns, which the sign-off reads a few ps apart.
export ROUTED_SETUP_MARGIN = 0.19
export ROUTED_HOLD_MARGIN = 0.04
export DESIGN_MARGIN = 10
