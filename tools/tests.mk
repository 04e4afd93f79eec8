# ==============================================================================
# tests.mk  Simulator settings of the project's own test scripts
# ==============================================================================

# Lines of the simulator's own that a test's log excerpt leaves out
SIM_BANNER = ^poppy
