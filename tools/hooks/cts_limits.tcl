# Limits of the tree builder on skew and register slew

set cts_limits [list -max_skew $CTS_MAX_SKEW -max_slew $CTS_MAX_SLEW]
