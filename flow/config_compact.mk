# the compact derivative: the base settings in a smaller outline
include $(abspath $(dir $(DESIGN_CONFIG)))/config.mk

# floorplan
# the outline that 62% of the frozen netlist's area gives, by the same derivation as the base outline
export CORE_UTILIZATION_TARGET = 0.62
export CORE_OUTLINE = 223.452 149.040
# each pair channel one 2.16 um step narrower, so that the journal pair fits in the west strip. the gap
# between the macro rows keeps its 24 um, because its fill buffers and read selection must stay beside the
# macro read pins
export FLOORPLAN_GAP = 24.0
export FLOORPLAN_CHANNEL = 9.84

# clock tree
# built to 45 ps at the clock pins, 5 ps under the constraints' limit
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_sink_slew 45 -sink_buffer_max_cap_derate 0.06 -max_skew 30

# spare groups that the spare script places in this outline, which the spare check expects
export SPARE_ROW_GROUPS = 22
export SPARE_CORNER_GROUPS = 4
export SPARE_GAP_GROUPS = 9
