# ============================================================================
# hawfinch_1100_func.sdc : functional mode constraints of the 1.1 GHz grade
# ============================================================================

# The grade's core clock runs at 909 ps. Every other constraint is that of
# the 1.0 GHz grade: the port budgets stay in ps, since the delays outside
# the block do not scale with the core clock, and the bounds of the resets
# and crossings stay at one core period.
set core_period 909
source constraints/hawfinch_func.sdc
