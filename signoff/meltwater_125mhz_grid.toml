include = "signoff/meltwater_125mhz.toml"

# The grade's partition has no whole sign-off run yet, so the top would count
# each partition at its Liberty's power, which is none. Each is given the power
# of the partition's own power check at 8.0 ns instead (54.592 mW).
[power]
macro_mw.lane_partition = 54.592
