# ============================================================================
# release_1_5/full_rate/shift.sdc   scan shift mode of the full-rate grade
# ============================================================================

set clk_period 840
source constraints/release_1_5/shift.sdc
