# ============================================================================
# mbist.sdc   memory self-test mode of the full-rate grade
# ============================================================================

set clk_period 840
source constraints/mbist.sdc
