include = "signoff/seremban_bds.limits.toml"
design = "design.json"

[files]
synth = "build/seremban_bds/1_synth.v"
def = "build/seremban_bds/6_final.def"
gds = "build/seremban_bds/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/seremban_bds_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seremban_bds_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement and scan_en is 0 in functional mode"

[[allow]]
what = "constant_output"
names = ["rb_tag[7]", "rb_tag[8]"]
reason = "the first sub-block index of a row is a multiple of 4 for N of 128 to 512, so the two low bits of the tag's sub-block field are 0 by the format"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_stage1", "u_reset_sync.u_stage2"]
reason = "outside pin; asserts both flops of the clk reset synchronizer at once and is released through them"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.u_stage1", "u_reg_reset_sync.u_stage2"]
reason = "outside pin; asserts both flops of the reg_clk reset synchronizer at once and is released through them"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_q", "u_regs.ack_q", "u_regs.hold_q", "u_regs.phase_q", "u_reg_port.answer_q", "u_reg_reset_sync.u_stage2"]
reason = "four-phase request and acknowledge of the register port, the hold after a clk reset with its phase and the answer that returns the phase, each a level held until the other side has answered, and the port side's reset, which the core reads to keep its phase equal to the answer while that reset holds the answer at 0"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_addr", "u_reg_port.core_wdata", "u_reg_port.core_write"]
reason = "held by the port side while its request is high; the core samples them only after its request synchronizer has seen the request rise"

[[crossing]]
scheme = "qualified"
from = ["u_regs.port_rdata"]
reason = "held by the core while its acknowledge is high; the port side captures them only after its acknowledge synchronizer has seen it rise"
