# Hold is repaired after routing to the margin of the stages before it, because hold
# inside the block reads 4 to 6 ps worse in flat timing at the top than alone, and the
# flow's extraction lies a few ps from signoff's.
export ECO_HOLD_MARGIN = 10
