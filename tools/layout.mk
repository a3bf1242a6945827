# The router's tree builder spends skew on timing unless a bound is given.
CTS_TOOL_ARGS := -max_skew 20

# Settings of the router's timer for the routed timing views.
VIEW_TIMER_SETTINGS := $(CURDIR)/tools/view_timing.tcl
