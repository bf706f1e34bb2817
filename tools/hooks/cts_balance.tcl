# evens out the SRAM clock branches against the register tree (sourced by flow/cts.tcl)
repair_clock_tree -max_skew 20
