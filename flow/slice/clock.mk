# clock tree from SLVT x12 buffers, with the macros taken off the net before it and hung on it after
# The faster buffers keep the insertion within its 330 ps, and with it the derated spread between branches.
# No tree cell drives another more than 60 um away, since the upper levels' nets, with several leaf buffers
# spread over 80 um, reached them at up to 82 ps against the 60 ps that the specification sets at every
# pin of the tree.
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/cts_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_SL -max_skew 45 \
	-distance_between_buffers 60

# Each macro is clocked 20 ps at SS ahead of the mean register, through buffers of its own fed from within
# 40 um. That keeps the macros inside the 60 ps of skew that the slice's sinks may spread over, and gives
# their read paths part of the lead of 30 ps that they had before.
export SLICE_MACRO_CLOCK_LEAD = 20
export SLICE_MACRO_FEED_DISTANCE = 40
export SLICE_MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export SLICE_MACRO_CLOCK_BUFFER_DELAY = 60
export SLICE_MACRO_DELAY_BUFFER = BUFx2_ASAP7_75t_R
export SLICE_MACRO_DELAY_CHOICES = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export SLICE_CLOCK_SLEW_AIM = 45

# repair after the tree runs in our own hook once the constraints are read against it
export SLICE_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/cts.tcl

# repair margins in ps, at both corners
# Flat timing at the top reads hold inside a block a few ps worse than the block alone, so hold keeps 5 ps.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5
