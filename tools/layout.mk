# ============================================================================
# layout.mk : place-and-route options beyond OpenROAD's own
# ============================================================================
# The tree builder spends skew on data paths unless a bound is given. The
# bound is the timing plan's 0.2 ns of skew at the slow corner.
PNR_CTS_ARGS = -max_skew 0.20
