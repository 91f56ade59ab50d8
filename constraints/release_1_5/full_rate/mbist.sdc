# ============================================================================
# release_1_5/full_rate/mbist.sdc   memory self-test mode of the full-rate grade
# ============================================================================

set clk_period 840
source constraints/release_1_5/mbist.sdc
