# ============================================================================
# bench.mk : the release 1.1 sources, cases and bench runs
# ============================================================================
