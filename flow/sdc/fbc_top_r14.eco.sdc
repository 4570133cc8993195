# fbc_top_r14, the third ECO round's constraints (ps): the top's functional
# mode with 15 ps more setup uncertainty, so that the round repairs setup to
# 15 ps of slack on the old wires of the nets that it changes and leaves that
# room for their new route. Without it the round read +1.4 ps before its
# route and the routed database -6.3 ps on the core reset's paths to
# u_return_channel (closure record, fbc_top_r14). The round reads this file
# alone; the database keeps the functional SDC, which every later step and
# the sign-off read.
source [file join [file dirname $::env(FBC_SCRIPTS)] sdc fbc_top.func.sdc]
set_clock_uncertainty -setup 45 [all_clocks]
