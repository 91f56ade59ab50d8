# ============================================================================
# sim.mk   simulator and its scripts for the project checks
# ============================================================================

SIM_EXE        ?= poppy
SIM_BENCH       = tools/poppy_bench.sh
SIM_BENCH_LOGS  = build/poppy_bench
SCAN_SHIFT      = tools/scan_shift.sh
