read_slang cce_store_gold.sv cce_store_mutant.sv bds_sram.sv sram_mutant.sv fakeram_read_model.sv bds_assembler.sv bds_reg_order.sv bds_lane.sv bds_gold.sv bds_clock_gate.sv ICGx1_ASAP7_75t_L.v cce_store_miter.sv --top cce_store_miter --blackboxed-module ICGx1_ASAP7_75t_L
hierarchy -top cce_store_miter
proc
flatten
memory -nomap
opt_clean

# The proof steps every register on the one clock, so nothing that the
# assertions read may sit behind a clock gate.
select -assert-none t:ICGx1_ASAP7_75t_L

# words of the macros, then the x of reads past the list builder's arrays
setundef -undriven -anyseq
setundef -anyseq
opt_clean
