# Shift-mode hold once more, with one corner loaded
#
# The port budgets of the shift SDC count from scan_clk's mean arrival, which a
# session with both corners loaded takes from one of them. Run 6 repaired hold
# so and still missed it at the rx_out ports by 4.0 ps at SS in sign-off, which
# loads one corner a session. This pass loads only ABALONE_HOLD_CORNER.
set ::env(CORNERS) $::env(ABALONE_HOLD_CORNER)
source $::env(ABALONE_FLOW)/shift_hold.tcl
