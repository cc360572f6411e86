# ============================================================================
# back_end.mk : clock tree, routing and finishing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the clock tree too
export CTS_CLUSTER_SIZE     = 8
export CTS_BUF_DISTANCE     = 250

# Some registers behind one clock gate lie 1 mm apart, and a leaf spanning
# them gave 450 ps of clock slew
export CTS_CLUSTER_DIAMETER = 100

export PRE_CTS_TCL  = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# Timing is repaired in POST_CTS_TCL, once the SDC has been read again with
# the tree built. SDC_FILE is no longer set at that stage.
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC         = $(SDC_FILE)

export HOLD_SLACK_MARGIN ?= 0.1

# Setup is repaired after the tree and after global routing with this much
# to spare, against the estimate of flow/layer_rc.tcl (run record of the
# correlation)
export SETUP_SLACK_MARGIN ?= 0.1

# ----------------------------------------------------------------------------
# Electrical repair margins
# ----------------------------------------------------------------------------
# On run 6, nets of over 50 fF carried 20% more wire capacitance in the
# extraction than in the global-route estimate, and sign-off's slow corner
# adds 12% to the nominal extraction. Every repair_design of the flow keeps
# this much below the slew and capacitance limits.
export CAP_MARGIN  = 20
export SLEW_MARGIN = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl

# The repair at global routing runs in POST_GLOBAL_ROUTE_TCL, in passes that
# each end with a fresh estimate of the whole block
export SKIP_INCREMENTAL_REPAIR = 1

# One run ended the stock 30 rounds with one overflowed gcell at an SRAM
# corner and stopped. Other runs of the same tree needed 16 to 19 rounds.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose

# Antennas are repaired with a margin in POST_GLOBAL_ROUTE_TCL instead
export SKIP_ANTENNA_REPAIR          = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# Decap cells break M1.b of the kit's deck
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
