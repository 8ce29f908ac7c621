# ---------------------------------------------------------------------------
# layout_stages.mk  Router options of the clock tree and routing stages
# ---------------------------------------------------------------------------

# Settings that each stage after placement repeats
LAYOUT_SESSION_TCL = $(PROJECT_ROOT)/tools/layout_session.tcl

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# LVT buffers only, the flops' flavour. The router's tree builder spends skew
# on data paths unless -max_skew bounds it, and the bound also keeps the
# registers on port paths near the mean arrival that the port budgets count
# from. A slew aim of 60 ps at the slow corner leaves the typical corner well
# under sign-off's 60 ps at the clock pins.
CLOCK_BUFFERS   = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CLOCK_ROOT      = BUFx16f_ASAP7_75t_L
CLOCK_MAX_SKEW  = 30
CLOCK_MAX_SLEW  = 60

tree_args = -sink_clustering_enable -repair_clock_nets -root_buf $(CLOCK_ROOT) \
	-buf_list {$(CLOCK_BUFFERS)} -max_skew $(CLOCK_MAX_SKEW) -max_slew $(CLOCK_MAX_SLEW) \
	-apply_ndr root_only

# ---------------------------------------------------------------------------
# Hold repair
# ---------------------------------------------------------------------------
# By default the router's hold repair keeps slack in hand at endpoints that
# already meet its margin, which at the top's global route added 876 of its
# 1,283 buffers after the worst slack had passed the margin. The margins of
# each stage are set from the measured drift to sign-off instead.
HOLD_REPAIR_ARGS = -hold_missed_only
