# ============================================================================
# grade_1100.tcl : layout settings of the 1.1 GHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# On the released pins, two window banks took a tree net 21 ps ahead of
# their drivers at the tree, and only 2 ps once extracted after repair. A
# target of 50 ps moves them a net up the tree.
set MACRO_CLOCK_LEAD        50
