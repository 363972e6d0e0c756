# Margins kept for stepping B0 in the 1.2 GHz grade (ps), read by synthesis and layout only
#
# B0's accept path starts at the bank write-waiting registers and runs
# through the kept waiting buffer, two spare gates and the kept accept
# buffer into the bank port buffers. On the release 1.2 layout, B0 reached
# the accept buffer's output 379 ps after its registers' clock, 176 ps of
# it in the two kept buffers and the spare gates, while A0 reaches the same
# pin about 190 ps after its own clock. A bound through the accept that
# counts from A0's start therefore leaves B0 short at 833 ps. Here the
# path is cut at the accept buffer: the halves in front of it end at the
# kept buffers' inputs, and the half behind it gets the period less B0's
# arrival.

# B0's arrival at the accept buffer's output
set waiting_settle 200
set b0_kept_path 180
set b0_clock_allowance 40

# The waiting term settles within 200 ps of its registers' clock pins.
set_max_delay $waiting_settle -ignore_clock_latency -to [get_pins -of_objects [get_cells *u_write_waiting.u_buffer] -filter "direction == input"]

# A0's own term reaches the accept buffer no later than B0's would.
set_max_delay [expr {$waiting_settle + 60}] -ignore_clock_latency -to [get_pins -of_objects [get_cells *u_accept.u_buffer] -filter "direction == input"]

# From the accept on, paths keep what the period leaves after B0's arrival,
# the setup uncertainty and the launch-to-capture clock difference of the
# tile store's branches (36 ps on the release 1.2 layout).
set_max_delay [expr {$core_period - 30 - $waiting_settle - $b0_kept_path - $b0_clock_allowance}] -ignore_clock_latency \
  -from [get_pins -of_objects [get_cells *u_accept.u_buffer] -filter "direction == output"]
