export DESIGN_NAME = orrville_hmb
export DESIGN_NICKNAME = orrville_hmb
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_SCRIPTS = $(FLOW_DIR)/scripts

# synthesis
SYNTH_NETLIST ?= $(PROJECT_DIR)/build/synth/orrville_hmb.v
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(FLOW_DIR)/constraints/flow.sdc

# libraries
# lvt carries the logic and the scan flops, rvt only the cells that the rtl instantiates
export ASAP7_USE_VT = LVT RVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# the platform assigns its own list after this file, and repair would otherwise move lvt cells to rvt.
# the lvt clock gates stay free, so that repair can size the gates that the rtl instantiates, all but the
# DC gates, whose clock pin takes 5.7 fF against 2.1 fF and broke the slew limit on the tree nets
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*DC_ASAP7* *_ASAP7_75t_R

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/core_area.tcl
export CORE_UTILIZATION_TARGET = 0.54
export CORE_ASPECT = 1.5
# the outline fixed at RTL freeze, which 54% of the frozen netlist's area gave
export CORE_OUTLINE = 239.436 159.570
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/reserve_tracks.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_done.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/channel_groups.tcl
export SCAN_CHAINS = 26
export SCAN_CHAIN_LIMIT = 500
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
export SKIP_REPORT_METRICS = 1

# clock tree
# the constraints limit every clock pin to 50 ps at the slow corner. the sink limit holds register pins
# near 40 ps, and each tree cell drives at most 6% of its capacitance limit (22 fF for a BUFx12f), which
# keeps the inner nets of the tree under the limit too.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_sink_slew 50 -sink_buffer_max_cap_derate 0.06 -max_skew 30
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
# a BUFx12 drives the 25 fF macro pin as hard as a BUFx12f from half its input capacitance
export MACRO_CLOCK_CELL = BUFx12_ASAP7_75t_L
# the gate ahead of that buffer
export MACRO_GATE_CELL = ICGx3_ASAP7_75t_L

# timing repair after the tree runs in the hook, once the port delays follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl
export BLOCK_SDC = $(FLOW_DIR)/constraints/flow.sdc
# port paths lose about 15 ps of hold at FF to the derates between the reference register and the capturing
# one, and a 10 ps margin left one of them 0.2 ps short at sign-off
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_channels.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export ROUTING_LAYER_ADJUSTMENT = 0.25

# final report
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl
