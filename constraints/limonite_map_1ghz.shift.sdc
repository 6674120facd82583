# Limonite-MAP 1 GHz grade scan shift mode

# Shift runs at 5 ns in every grade, with the released mode's clock, case analysis and scan budgets.
source constraints/limonite_map.shift.sdc
