# clock tree from SLVT x12 buffers, with the macros taken off the net before it and hung on it after
# The faster buffers keep the insertion within its 330 ps, and with it the derated spread between branches.
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/cts_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_SL -max_skew 45

# each macro is clocked 30 ps at SS ahead of the mean register, through a buffer of its own
export SLICE_MACRO_CLOCK_LEAD = 30
export SLICE_MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export SLICE_MACRO_CLOCK_BUFFER_DELAY = 35

# repair after the tree runs in our own hook once the constraints are read against it
export SLICE_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/cts.tcl

# repair margins in ps, at both corners
# Flat timing at the top reads hold inside a block a few ps worse than the block alone, so hold keeps 5 ps.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5
