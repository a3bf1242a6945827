source constraints/grade_8800/hpt_slice.func.sdc

# HOLD GUARD AT THE INPUTS
# Sign-off times the port budgets from the register nearest the mean clock arrival at SS alone, the flow from
# one near it at both corners, 12 ps later at SS, and the input registers sit up to 35 ps late in the tree.
# Their hold is repaired against least input delays 5 ps below the budgets. Without it sign-off read -0.9 ps
# at SS, with it +2.0 ps; a guard of 10 ps bought no more, as the tree moves after this stage.
set_input_delay {*}$outside -min 15 [all_inputs -no_clocks]
set_input_delay {*}$outside -min -15 [get_ports scan_in*]
