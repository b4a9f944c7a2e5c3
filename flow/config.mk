DESIGN ?= mosaicker
DESIGN_JSON ?= design.json
BUILD ?= build/$(DESIGN)
THREADS ?= 4

# kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
MACRO ?= RM_IHPSG13_1P_512x64_c2_bm_bist
TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
LEF_FILES ?= $(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(MACRO).lef
# the kit's own sram views: the platform's copies differ only in the read
# data pins' capacitance limit, written there as "6.4e-14" for 0.064 pF
SRAM_LIB_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SYNTH_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(SRAM_LIB_DIR)/$(MACRO)_slow_1p08V_125C.lib
SLOW_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(SRAM_LIB_DIR)/$(MACRO)_slow_1p08V_125C.lib
FAST_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(SRAM_LIB_DIR)/$(MACRO)_fast_1p32V_m55C.lib
RC_SETTINGS ?= $(PLATFORM_DIR)/setRC.tcl
DONT_USE ?= sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
TYP_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(SRAM_LIB_DIR)/$(MACRO)_typ_1p20V_25C.lib
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc

# synthesis
SYNTH_PERIOD_PS ?= 8695
ABC_SCRIPT ?= flow/abc.script
ABC_DRIVER ?= sg13g2_buf_4
ABC_LOAD_FF ?= 6
TIE_HIGH ?= sg13g2_tiehi L_HI
TIE_LOW ?= sg13g2_tielo L_LO
ADDER_MAP ?= $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# floorplan
CORE_WIDTH ?= 3240
CORE_UTILIZATION ?= 51
# outline frozen at rtl freeze (240 rows); the floorplan check then allows
# the utilization to move by UTILIZATION_TOLERANCE points
CORE_HEIGHT ?= 907.20
UTILIZATION_TOLERANCE ?= 1.0
DIE_MARGIN_SITES ?= 10
DIE_MARGIN_ROWS ?= 1
MACRO_HALO ?= 10
# space between the two SRAMs of a pair: abutted, the pairs broke the deck's
# NW.b1 (1.80 um of PWell between NWells of different nets; each SRAM's NWell
# stands 0.78 um inside its edge) and M1.b (Metal1 0.06 um inside the edge)
# in run r14s; ten sites clear both
MACRO_PAIR_GAP ?= 4.80
FB_PATTERN ?= u_frame_buffer.u_sram_*.u_macro
MAP_PATTERN ?= u_map_store.u_bank_*.u_macro
NORTH_GAP_MIN ?= 60
SOUTH_GAP_MIN ?= 80
# every cell after placement repair, spares included: 59.91% at release
# 1.0 and 60.31% with the spare cells (run r20)
PLACED_UTILIZATION_MAX ?= 61
PIN_LAYERS_VERTICAL ?= Metal2 Metal4
PIN_LAYERS_HORIZONTAL ?= Metal3
PIN_SPACING_TRACKS ?= 2
RESERVE_CELLS ?= 4300
RESERVE_OFFSET ?= 150
SCAN_CHAINS ?= 8

# power grid
RAIL_WIDTH ?= 0.44
TOP_STRAP_WIDTH ?= 2.2
TOP_STRAP_PITCH ?= 75.6
TOP_STRAP_OFFSET ?= 13.6
MACRO_STRAP_WIDTH ?= 4.0
MACRO_STRAP_SPACING ?= 4.0
MACRO_STRAP_PITCH ?= 32.0
MACRO_BAND_OFFSET ?= 4.0
MACRO_ARRAY_OFFSET ?= 50.0

# placement
PLACE_DENSITY ?= 0.70
# 1: routability-driven global placement; with 0 the placer diverged and fell
# back to a snapshot at 22% overflow in trial r14b
GPL_ROUTABILITY ?= 1
# lane anchors of global placement (flow/place.tcl)
LANE_ANCHOR_WIDTH ?= 400
LANE_ANCHOR_PITCH ?= 10
SETUP_MARGIN ?= 0.05
# slew and capacitance margin (%) of electrical repair ahead of routing,
# for the routed wires that the scaled estimate still misses
ELECTRICAL_MARGIN ?= 20
# the flow's own transition limit for electrical repair, under the kit's
# 2.5 ns (flow/setup.tcl): with the margin above, 0.8 ns before routing and
# 0.9 ns in the ECO rounds
FLOW_MAX_TRANSITION ?= 1.0
# the kit's default_max_fanout, which sign-off counts without antenna diodes
MAX_FANOUT ?= 8
ROUTING_LAYERS ?= Metal2-Metal5
GRT_ITERATIONS ?= 30
# signal wire estimates per corner, against extraction (flow/setup.tcl)
WIRE_ESTIMATE_SCALE ?= slow 1.3 fast 1.0
# Metal3 and Metal5 held back a little less than the 0.5 and 0.15 of run
# r11: with them, 9 gcells stayed one track over at a TopMetal1 strap's via
# stack mid-band after the fusion lane change (run r12), and the antenna
# repair's reroute then stopped on the congestion
LAYER_ADJUSTMENTS ?= Metal2 0.65 Metal3 0.45 Metal4 0.15 Metal5 0.1
# spare-cell groups for metal-only changes, placed after global placement
# from a committed list (make spare-list writes it from the base's grid)
SPARE_LIST ?= flow/spare_cells.txt
SPARE_ROWS ?= 2
SPARE_COLUMNS ?= 20
# Largest distance from a point of the logic band to a group's centre:
# 150 um, and half a micron for the row grid, on which the two rows of
# groups cannot stand exactly a quarter of the band's height from its edges.
SPARE_DISTANCE_MAX ?= 150.5
SPARE_DISTANCE_STEP ?= 2
CLOCK_GATE_SPAN ?= 400
CLOCK_GATE_MIN ?= 32
SCAN_COLUMN ?= 20
# flops within this distance (um) share a reset tie-high cell after global
# placement (flow/reset_ties.tcl): with a cell each the base filled 52.05%
# of the frozen outline in run r22, against 51% within 1.0 point; the final
# revision sets 0 (LM_MAKE in the Makefile)
RESET_TIE_SPAN ?= 20

# clock tree
CTS_ROOT_BUFFER ?= sg13g2_buf_16
CTS_BUFFERS ?= sg13g2_buf_16
CTS_CLUSTER_SIZE ?= 8
CTS_CLUSTER_DIAMETER ?= 50
CTS_BUFFER_DISTANCE ?= 200
CTS_DELAY_CELL ?= sg13g2_dlygate4sd3_1
SRAM_CLOCK_LEAD ?= 0.5
SRAM_CLOCK_SPACING ?= 300
HOLD_MARGIN ?= 0.05
REBUFFER_RUN ?= 4

# routing, on more threads than the other stages
ROUTE_THREADS ?= 8
ANTENNA_CELL ?= sg13g2_antennanp
ECO_HOLD_MARGIN ?= 0.03
# capacitance and slew margin, in percent, of the ECO rounds' electrical
# repair: with none, the reroute of the second round left one pin 1.6 fF
# over its 300 fF in run r14s
ECO_ELECTRICAL_MARGIN ?= 10
ECO_HOLD_ROUNDS ?= 4
ECO_SETUP_RESERVE ?= 1.0
ECO_DELAY_CELL ?= sg13g2_dlygate4sd3_1
# a hold pin with less setup slack than ECO_SETUP_RESERVE gets this buffer
# (about 0.1 ns at the slow corner) instead of the delay cell
ECO_BUFFER_RESERVE ?= 0.3
ECO_HOLD_BUFFER ?= sg13g2_buf_1
# an sram clock pin whose lead over its neighbours is within ECO_LEAD_GUARD
# of either end of SRAM_CLOCK_LEAD +- SRAM_LEAD_TOLERANCE is moved in by a
# clock buffer while its read data keep ECO_LEAD_RESERVE of setup slack
ECO_LEAD_GUARD ?= 0.05
ECO_LEAD_RESERVE ?= 0.3
# useful skew in the ECO rounds (flow/eco.tcl): endpoints under the target
# after sizing, whose register launches and holds with the reserves
USEFUL_SKEW_TARGET ?= 0.15
USEFUL_SKEW_SETUP_RESERVE ?= 0.35
USEFUL_SKEW_HOLD_RESERVE ?= 0.2
USEFUL_SKEW_STAGES ?= 2
USEFUL_SKEW_MAX ?= 40
# clock sink slew at the slow corner above which an ECO splits the leaf net
CLOCK_SLEW_SLOW ?= 0.16
# the final revision's port_clock stage (flow/eco_port_clock.tcl) takes a
# port register later than this after its clock's mean arrival off its
# useful-skew buffers; sign-off allows 0.5 ns
PORT_SKEW_TARGET ?= 0.45
FILL_CELLS ?= sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# views; sign-off takes the slow and fast corners' wires at these multiples
# of the extraction rules' nominal capacitance
SLOW_RC_SCALE ?= 1.12
FAST_RC_SCALE ?= 0.88
RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH ?= $(PLATFORM_DIR)/sg13g2.lyt
GDS_FILES ?= $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(MACRO).gds
GDS_ALLOW_EMPTY ?= RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# the project's own sign-off scripts
SRAM_NEIGHBOURHOOD ?= 200
SRAM_LEAD_TOLERANCE ?= 0.2

# the final revision's fourth ECO round (flow/eco_drive.tcl): a stage
# slower than DRIVE_STAGE_DELAY ns at the slow corner on a path under the
# setup margin on the extracted wires gets a DRIVE_BUFFER beside its driver, at most
# DRIVE_MAX a repair. Run l06's slowest stages other than its two
# drive-limited ones took 0.29 ns.
DRIVE_STAGE_DELAY ?= 0.45
DRIVE_BUFFER ?= sg13g2_buf_4
DRIVE_MAX ?= 20
