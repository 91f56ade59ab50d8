# ============================================================================
# func.sdc   functional mode of the full-rate grade
# ============================================================================

set clk_period 840
source constraints/func.sdc
