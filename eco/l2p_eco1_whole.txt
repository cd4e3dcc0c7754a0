# ============================================================================
# copy.txt : registers whose next-state cones the ECO copies whole
# ============================================================================
# Read by flow/eco1/cones.py. One register a line, * as the only wildcard.
#
# These registers' next states are the same in release 1.0 and in the
# patched RTL, but the patched RTL's synthesis built them from other gates,
# and sign-off's equivalence check then compares two unlike netlists.
#
# Check bit 0 of the fill write queue's two entries: the SEC-DED encoder's
# parity over the fill word, which the patched synthesis built as an XOR
# tree of another order (108 XNOR, 15 XOR and 47 inverters against the
# release's 118, 15 and 29). In run 13 the ECO kept the release's tree, and
# sign-off's equivalence check left both registers undecided.
u_map_cache.g_fillq[*].code[0]
