read_slang -f design.f --top seremban_bds --blackboxed-module fakeram_256x128 --blackboxed-module ICGx1_ASAP7_75t_L --blackboxed-module DFFASRHQNx1_ASAP7_75t_L
hierarchy -top seremban_bds
proc
flatten
simplemap
opt_clean

# bits of the read data and the logic that they drive up to the next register or macro
select -set read_data c:u_cce_store.u_bank*.u_ram %co:+[rd_out] w:* %i
select -set cone @read_data %co*:-$_DFF_P_,$memwr_v2,$memrd_v2,ICGx1_ASAP7_75t_L,fakeram_256x128,DFFASRHQNx1_ASAP7_75t_L
select -set reached @cone %co t:$_DFF_P_ t:$memwr_v2 t:$memrd_v2 t:ICGx1_ASAP7_75t_L t:fakeram_256x128 t:DFFASRHQNx1_ASAP7_75t_L %u %u %u %u %u %i

# The 108 LLR bits of the words may reach the data inputs of the 16 ring entries
# through their capture data, and nothing else.
select -set ring w:u_assembler.gen_ring[*].data_q %ci:+[Q]
select -assert-count 1728 @reached
select -assert-none @reached @ring %d
select -set data_in @reached %ci:+[D] @reached %d
select -assert-none @data_in w:u_assembler.gen_ring[*].capture_data %d
select -assert-none @cone o:* %i
