# Bad case of the grade's flat timing (make GRADE=8800 flat_timing_bad): the slice's least input delay raised
# from the grade's 20 ps to 60 ps on every input, above what the top gives any slice input at FF, so the least
# input check must fail at every slice. Only the least input delays are read from this file.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 60 [all_inputs -no_clocks]
