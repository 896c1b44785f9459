# setup repair on the legal placement
# with a single ring row the south pins are reached from the east rings across the row, where no cell may
# stand. repair_design leaves its buffers for such a wire over the macros, and legalization then moves them to
# the ends of the wire, so setup is repaired once more after legalization, as it is after the tree. this
# stage sets no cells to avoid, and repair would otherwise move the logic to rvt
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup

# channel groups after repair
source $::env(FLOW_SCRIPTS)/channel_groups.tcl

detailed_placement
optimize_mirroring
estimate_parasitics -placement
