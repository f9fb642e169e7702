# design
export DESIGN        = lfr
ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set; it names the OpenROAD-flow-scripts folder that holds the ASAP7 platform)
endif
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export BUILD_DIR    ?= build/$(DESIGN)
export REPORT_DIR    = $(BUILD_DIR)/reports
export LIB_DIR       = $(BUILD_DIR)/lib
export THREADS      ?= 8

# libraries
export VT_MAIN      = LVT
export VT_FAST      = SLVT
export SRAM_MASTERS = fakeram7_128x64 fakeram_256x64
export TECH_LEF     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS    = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                      $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export SRAM_LEFS    = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export SRAM_LIBS    = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export RC_TCL       = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_TCL   = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# synthesis
RTL_FILES              ?= $(sort $(wildcard rtl/*.sv))
export RTL_FILES
export SYNTH_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* FAx1_ASAP7*
export FLOP_DONT_USE    = DFFHQx4_ASAP7* DFFHQNx2_ASAP7* DFFHQNx3_ASAP7* DFFLQ* DFFASRHQNx1_ASAP7* \
                          SDF* ICG* DHL* DLL*
export ABC_DELAY_PS     = 600
export TIE_CELLS        = TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L
export BUFFER_CELL      = BUFx2_ASAP7_75t_L A Y

# floorplan
# The outline is derived at floorplan from the netlist and the spare plan, and is fixed
# in CORE_SIZE (width and height in um) only once the release's netlist is frozen.
export CORE_UTILIZATION = 54
export CORE_UTILIZATION_MAX = 54.5
export DIE_ASPECT       = 1.6
export DIE_ASPECT_TOLERANCE = 0.005
export DIE_AREA_MAX     = 30576.6
export CORE_MARGIN      = 2.16
export CORE_SIZE       ?=
export SCAN_FLOP        = SDFHx1_ASAP7_75t_L
export PLAIN_FLOP       = DFFHQNx1_ASAP7_75t_L
export ROUTING_LAYERS   = M1-M7
export CLOCK_LAYERS     = M6-M7

# zones, in um of the 180 um reference core, scaled to the core width
export REFERENCE_WIDTH  = 180
export REFERENCE_HEIGHT = 112
export ZONE_WEST        = 0 35
export ZONE_CENTRE      = 35 75
export ZONE_EAST        = 75 180
export ZONE_NORTH       = 10 70
export NORTH_DEPTH      = 20

# macros
export MACRO_HALO       = 2.16
export PIN_CHANNEL      = 16.2
export PIN_CHANNEL_MIN  = 15

# pins
export PIN_LAYER_HOR    = M4
export PIN_LAYER_VER    = M5

# power grid
export TAP_CELL         = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE     = 25
export TOP_SUPPLY_LAYER = M7

# placement
export PLACE_DENSITY    = 0.60
# port flops start at their pins, apart from the scan ports, whose chain heads and tails stay
# where stitching puts them, and the clocks and resets
export PORT_FLOP_EXCLUDE = scan_* clk pclk rst_n presetn
export RESET_COPY_EAST  = u_reset.u_pin_east.*
export PLACE_PAD        = 1
export ZONE_DENSITY_MAX = 65
# slvt is held back for timing repair after the clock tree
export FLOW_DONT_USE    = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ* DHL* DLL* *_ASAP7_75t_SL
export PICTURE          = runs/$(DESIGN)_placed.png
export ROUTED_PICTURE   = runs/$(DESIGN)_routed.png
export OVERVIEW_PICTURE = runs/$(DESIGN)_overview.png

# scan
export SCAN_CHAINS      = 16
export SCAN_ENABLE_FANOUT = 32

# spare cells
# bank cluster centre in um of the reference core, between release 2.0's two strobe gate
# copies, which the placer puts beside the APB pins
export SPARE_BANK_AT    = 65.7 94.1

# clock gates cloned per cluster of flops
export GATE_CLUSTER_SIZE = 32
export GATE_CLUSTER_LOAD = 16
export GATE_CLUSTER_SPAN = 25
export CLOCK_CELL_VT    = SL

# clock tree, SLVT throughout since it is worth about 40 ps of insertion
export CLOCK_PORT_CELL  = BUFx24_ASAP7_75t_SL
export ZONE_GATES       = u_zone_front_gate.u_icg u_zone_back_gate.u_icg
export ZONE_GATE_CELL   = ICGx5_ASAP7_75t_SL
export CLOCK_ROOT_CELL  = BUFx16f_ASAP7_75t_SL
export CLOCK_TOP_CELL   = BUFx24_ASAP7_75t_SL
export CLOCK_TAP_CELL   = BUFx16f_ASAP7_75t_SL
export ISLAND_TAP_SINKS = 24
export ISLAND_PAD_CELL  = BUFx12f_ASAP7_75t_SL
export ISLAND_PAD_PS    = 22
# Below each tap, leaf buffers drive at most ten clock gates or flops within 40 um, about
# 30 fF, and a tap with more than six leaves drives them through branch buffers.
export CLOCK_LEAF_CELL  = BUFx8_ASAP7_75t_SL
export CLOCK_LEAF_SINKS = 10
export CLOCK_LEAF_SPAN  = 40
export CLOCK_BRANCH_CELL = BUFx12f_ASAP7_75t_SL
export CLOCK_TAP_FANOUT = 6
export CLOCK_SRAM_CELL  = BUFx6f_ASAP7_75t_SL
# pclk's stock tree
export CLOCK_BUFFERS    = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CLOCK_MAX_FANOUT = 8
export SETUP_MARGIN     = 10
export HOLD_MARGIN      = 10
# The last general repair, on extracted parasitics, must leave 10 ps of hold at FF after its
# own reroute. Apart from the scan_in paths, which the scan_hold stage repairs on the final
# wiring, paths came out at most 0.9 ps under the target in releases 1.1 and 2.0 and 3 to
# 4 ps under it in route-3 and route-4, so the target is 14 ps.
export ECO_HOLD_MARGIN  = 14
# hold buffers in the final layout, release 2.0's count
export HOLD_BUFFER_LIMIT = 1894
# percent of the slew limit kept by the ECO's repair: route-6 left three scan enable pins
# 0.1 ps over 320 ps in sign-off's extraction after a repair to the limit in OpenROAD's
export ECO_SLEW_MARGIN  = 5
# placed beside a driver that has no stronger drive, such as a flop on a long wire
export ECO_SLEW_BUFFER  = BUFx4f_ASAP7_75t_L

# scan_in paths on the ECO's extraction: buffers beside the pin up to the margin, and the
# stage stops if a path ends below the floor after its own route
export SCAN_HOLD_MARGIN = 14
export SCAN_HOLD_FLOOR  = 10
export SCAN_HOLD_BUFFER = BUFx2_ASAP7_75t_L

# routing, with M1 left to the cells' pins and rails
export SIGNAL_ROUTE_LAYERS = M2-M7
# M2 and M3 are held back so that long nets go up: at global route this moved M2 from 36%
# to 21% of the wire with no overflow, and detailed routing spends most of its time on M2
export ROUTING_ADJUSTMENT = M2 0.65 M3 0.5 M4 0.3 M5 0.15 M6 0.1 M7 0.1

# fill
# rows that hold SLVT cells take SLVT fill, since the implant differs
export FILL_CELLS       = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
                          DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L \
                          FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL \
                          DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL
export CELL_GDS         = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                          $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export LAYOUT_TECH      = $(PLATFORM_DIR)/KLayout/asap7.lyt

# release 2.1's ECO on release 2.0's final database: hold on the changed paths is repaired on
# the ECO's extraction up to the same margin that release 2.0's ECO aimed at less its 5 ps
# reserve, with release 2.0's hold buffer
export ECO1_HOLD_MARGIN = 10
export ECO1_HOLD_BUFFER = BUFx2_ASAP7_75t_L
