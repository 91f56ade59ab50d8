# ============================================================================
# release_1_5/full_rate/func.sdc   functional mode of the full-rate grade
# ============================================================================

set clk_period 840
source constraints/release_1_5/func.sdc
