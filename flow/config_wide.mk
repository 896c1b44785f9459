# the wide derivative: the block's outline and pins around one row of eight 256x128 ring macros
include $(abspath $(dir $(DESIGN_CONFIG)))/config.mk

# libraries
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# floorplan
# each ring is one pair, bank 0 to the west, in a single row on the south core edge, mirrored about x so that
# the read data faces the band above it. the journal keeps its two 256x64 macros in the north-west corner
export FLOORPLAN_RING_ROWS = 1
export FLOORPLAN_RING_MACRO = fakeram_256x128
export FLOORPLAN_JOURNAL_MACRO = fakeram_256x64
# the band keeps its cells off each ring channel's mouth over this width and height (um), since without it global
# routing runs out of vertical tracks at the row's top edge beside every mouth
export FLOORPLAN_MOUTH_KEEPOUT = 20.0 8.64
# the level has bist_fail[9:0] only, and the places of the eight missing pins stay empty
export FLOORPLAN_EMPTY_PINS = bist_fail[10] bist_fail[11] bist_fail[12] bist_fail[13] bist_fail[14] \
  bist_fail[15] bist_fail[16] bist_fail[17]

# placement
# setup is repaired once more on the legal placement
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# clock tree
# built to 45 ps at the clock pins, 5 ps under the constraints' limit
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_sink_slew 45 -sink_buffer_max_cap_derate 0.06 -max_skew 30

# spare groups
# two in each ring channel, which is a whole ring macro high, and none in a gap. the counts are those that
# the spare script places in this floorplan, which the spare check expects
export SPARE_RING_CHANNEL_GROUPS = 2
export SPARE_ROW_GROUPS = 34
export SPARE_CORNER_GROUPS = 8
export SPARE_GAP_GROUPS = 0
