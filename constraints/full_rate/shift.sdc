# ============================================================================
# shift.sdc   scan shift mode of the full-rate grade
# ============================================================================

set clk_period 840
source constraints/shift.sdc
