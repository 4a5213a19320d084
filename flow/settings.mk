# Flow settings, by stage

# Kit
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export STDCELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export STDCELL_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export STDCELL_LIB_TYP := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export STDCELL_LIB_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_DIR := $(KIT)/sg13g2_sram
export KLAYOUT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# Setup
export WITHDRAWN_MEMORIES := RM_IHPSG13_1P_1024x64_c2_bm_bist
# The kit's cumulative antenna ratio on every metal, against which the memory
# inputs' gate areas are scaled
export ANTENNA_RATIO := 200

# Synthesis
export ABC_PERIOD_PS := 8500
export ABC_DRIVER := sg13g2_buf_2
export ABC_LOAD_FF := 10
export SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdf* sg13g2_dfrbp_2

# Floorplan
# The outline was frozen at RTL freeze from the first full synthesis (53%
# utilization, aspect 1.6, derived in the specification's floorplan section).
# From then on it is a fixed figure, and utilization is measured against it.
export DIE_WIDTH := 2259.92
export DIE_HEIGHT := 1410.80
export UTILIZATION := 0.53
export DIE_ASPECT := 1.6
export CORE_MARGIN := 25
export BUFFER_MACRO := RM_IHPSG13_1P_512x32_c2_bm_bist
export CODE_MACRO := RM_IHPSG13_1P_256x16_c2_bm_bist
export MACRO_GAP := 10
export NOTCH_WIDTH := 120
# Soft placement keep-out over the north notch (1) or none (0)
export NOTCH_KEEPOUT := 1
export PIN_STRIP := 20
export CODE_MACRO_OFFSET := 40
export CODE_MACRO_HALO := 10
# Row cells' n-well extends 0.24 um past their edge, and rule NW.b1 wants
# 1.8 um of p-well to a memory's n-well: 54 misses at a halo of 2 um in run 8.
export ROW_HALO := 2.2
export ROW_MIN_WIDTH := 10
export PIN_PITCH := 2

# Spare cells
# A base grid of SPARE_COLUMNS by SPARE_ROWS clusters over the band between
# the memory rows (y in um) without the points in SPARE_GRID_SKIP (column,row),
# and extra clusters over the control logic as
# placed in run 17 (zone, x, y in um, clock of the flop). The plan is derived
# in the specification's floorplan section.
export SPARE_COLUMNS := 6
export SPARE_ROWS := 4
export SPARE_BAND_BOTTOM := 236.34
export SPARE_BAND_TOP := 1174.46
export SPARE_GRID_SKIP := 0,0 0,3 5,0 5,3
export SPARE_EXTRA := \
  reg_file 1176 988 clk_reg reg_file 1090 1075 clk_reg \
  input 1250 850 clk_core input 1500 850 clk_core input 1380 760 clk_core \
  loop 1500 980 clk_core loop 1900 1000 clk_core loop 1700 900 clk_core \
  estimator 650 900 clk_core estimator 880 800 clk_core estimator 760 980 clk_core \
  nco 1583 712 clk_core nco 1760 680 clk_core \
  correlator 250 740 clk_core correlator 620 760 clk_core correlator 420 640 clk_core
export SPARE_SEARCH := 150
export SPARE_TIE_FANOUT := 8

# Power grid
export RAIL_WIDTH := 0.44
export STRAP_M5_WIDTH := 2.0
export STRAP_M5_PITCH := 30.24
export STRAP_TM1_WIDTH := 4.0
export STRAP_TM1_PITCH := 50.0

# Placement
export PLACE_DENSITY := 0.62
# Timing-driven global placement took setup at the slow corner from -0.363
# to +0.043 ns WNS after placement and from -0.837 to -0.283 ns after the
# repairs at global route, against run 9 at 3 threads, with 11% less placed
# wire length and 9% less global route.
export TIMING_DRIVEN := 1
export SETUP_MARGIN := 0.05
export REPAIR_PASSES := 6
export PLACE_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Reset trees
# The kit's Liberty sets a fanout limit of 8 on every net. The resets are
# static, so their slew bound only keeps recovery and removal predictable.
# The root buffer is the core reset's. Removal is checked with ideal clocks,
# so the margin is kept for the clock tree's skew.
export RESET_FANOUT := 8
export RESET_BUFFER_SIZES := sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export RESET_ROOT_BUFFER := sg13g2_buf_16
export RESET_SLEW := 0.3
export RESET_REMOVAL_MARGIN := 0.2

# Scan
export CORE_CHAINS := 7
export SYNC_FIRST_STAGE := *stage1*

# Clock tree
export CTS_FANOUT := 8
export CTS_BUFFER_SIZES := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_SLEW := 0.12
export CTS_STAGE_DELAY := 0.22
# Buffer levels below the centre buffer of the ungated flops and below the
# buffers beside each clock gate. They differ by two, for the gate and the
# buffer beside it, so that gated and ungated flops see about the same delay.
export CTS_DIRECT_LEVELS := 4
export CTS_GATED_LEVELS := 2
# Clock gates with at least this many flops hang on the second root.
export CTS_LARGE_DOMAIN := 400
# Trunk and inner tree nets, at global route
export CLOCK_TRUNK_LAYERS := Metal4-Metal5
export CLOCK_TRUNK_WIDTH := *2
export CLOCK_WIDE_LENGTH := 200
# Sign-off's extracted fast corner read hold 0.03 ns worse than the global
# route's estimate in run 7 (-0.064 against -0.038 ns at a memory's data pin).
export HOLD_MARGIN := 0.08
# Extracted long nets read up to a quarter more slew and capacitance than
# their global-route estimate in run 7, so the repairs keep 30% in hand.
export SLEW_MARGIN := 30
export CAP_MARGIN := 30
# With the refit estimate, extracted setup at the slow corner read 0.106 ns
# above the global-route estimate of one routed netlist (run 19) and 0.103 ns
# below it on another (run 20, where the NCO missed by 0.074 ns after a repair
# to +0.029 ns and the eco stage left it at -0.003 ns). The setup repair at
# global route therefore keeps 0.2 ns in hand.
export GROUTE_SETUP_MARGIN := 0.2

# Routing
export CLOCK_TRUNK_SPACING := *2
export GRT_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export GRT_ITERATIONS := 50
# Memory pins: a delay cell in front of a memory input with under 0.2 ns of
# hold in hand (and over 2 ns of setup), a buffer behind a memory output whose
# net spans over 120 um (about 38 fF extracted, 60% of the limit).
export MEMORY_HOLD_MARGIN := 0.2
export MEMORY_SETUP_FLOOR := 2.0
export HOLD_DELAY_CELL := sg13g2_dlygate4sd3_1
export MEMORY_OUTPUT_SPAN := 120
export MEMORY_OUTPUT_BUFFER := sg13g2_buf_4
export ANTENNA_DIODE := sg13g2_antennanp
export ANTENNA_ITERATIONS := 5
# At a margin of 20% on the global routes, 19 nets still broke the antenna
# rule once detailed routed in run 9, and each further diode round reran the
# detailed router for about 20 minutes.
export ANTENNA_MARGIN := 40
export ANTENNA_ROUTE_PASSES := 2
# Cumulative ratio that detailed routing and its diode passes are held to.
# The kit's deck, summing from Metal1, read 203.7 at a hold cell's input that
# check_antennas had passed against 200 in run 17, at least 1.9% more than
# the router, so the router works to 194, 3% below the kit's limit.
export ANTENNA_ROUTE_RATIO := 194
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Repair on extracted parasitics
export ECO_REPAIR ?= 1
# incremental: only the touched nets are routed again; full: every signal net
export ECO_ROUTE ?= incremental
export RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# Row cells' n-well extends 0.24 um past their edge, and rule NW.b1 wants
# 1.8 um of p-well to a memory's n-well.
export WELL_CLEARANCE := 2.1

# Final views
export KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
export STDCELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
