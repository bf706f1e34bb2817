read_slang gold.sv mutant.sv reg_order_miter.sv --top reg_order_miter
hierarchy -top reg_order_miter
proc
flatten
memory -nomap -nordff
memory_map

# reads past the end of the six-entry arrays
# Yosys pads next_length_q, next_offset_q and next_phase_q to eight words that nothing
# writes, and fills the other such reads with x. Both become 0 in both copies, so such
# a read gives the same value in each, in the base case and in the induction step.
select -set padding c:$memory\\*_q?6?$* c:$memory\\*_q?7?$*
select -assert-count 12 @padding
select -set padding_q @padding %co:+[Q] w:* %i
select -assert-count 12 @padding_q
delete @padding
setundef -zero -undriven @padding_q
setundef -zero
opt_clean
