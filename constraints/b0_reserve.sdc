# Margins kept for stepping B0 (ps), read by synthesis and layout only
#
# B0 drives the eviction's accept from spare gates that take the kept
# bank_write_waiting nets, the queue count and the read enables. Sign-off
# times A0 as it is built; synthesis and layout also hold the two halves of
# that future path to these budgets, so that it meets the period on A0's
# routed database once the spares are wired.

# The waiting term settles within 230 ps of its registers' clock pins.
set_max_delay 230 -ignore_clock_latency -to [get_pins -of_objects [get_cells *u_write_waiting.u_buffer] -filter "direction == input"]

# From the accept onwards, paths keep 160 ps for the spare gates in front of it.
set_max_delay 783 -through [get_pins -of_objects [get_cells *u_accept.u_buffer] -filter "direction == output"]
