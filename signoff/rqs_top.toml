# ==============================================================================
# rqs_top.toml : sign-off configuration of the top level
# ==============================================================================
include = "signoff/rqs_top.limits.toml"
design  = "designs/rqs_top.json"
patience = 4

# The slice views that the top was built on (-D slice_views=... for another set)
[vars]
slice_views = "build/rqs_slice/views"

[files]
synth = "build/rqs_top/synth/1_synth.v"
odb   = "build/rqs_top/final.odb"
gds   = "build/rqs_top/final.gds"

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's: scan, clocks, resets and shift mode
# ------------------------------------------------------------------------------
# With scan_en low in func the chains carry no data: half a period outside
# for inputs, a quarter for outputs, which cross up to 500 um of spine
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.588]
output_ns = [0.0, 0.294]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*clk"
modes     = ["func", "shift"]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "*rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["dsp0_msg[1]", "dsp0_msg[2]", "dsp0_msg[3]", "dsp0_msg[4]", "dsp0_msg[5]", "dsp0_msg[6]", "dsp0_msg[7]", "dsp1_msg[1]", "dsp1_msg[2]", "dsp1_msg[3]", "dsp1_msg[4]", "dsp1_msg[5]", "dsp1_msg[6]", "dsp1_msg[7]", "dsp2_msg[1]", "dsp2_msg[2]", "dsp2_msg[3]", "dsp2_msg[4]", "dsp2_msg[5]", "dsp2_msg[6]", "dsp2_msg[7]", "dsp3_msg[1]", "dsp3_msg[2]", "dsp3_msg[3]", "dsp3_msg[4]", "dsp3_msg[5]", "dsp3_msg[6]", "dsp3_msg[7]", "dsp4_msg[1]", "dsp4_msg[2]", "dsp4_msg[3]", "dsp4_msg[4]", "dsp4_msg[5]", "dsp4_msg[6]", "dsp4_msg[7]", "dsp5_msg[1]", "dsp5_msg[2]", "dsp5_msg[3]", "dsp5_msg[4]", "dsp5_msg[5]", "dsp5_msg[6]", "dsp5_msg[7]", "dsp6_msg[1]", "dsp6_msg[2]", "dsp6_msg[3]", "dsp6_msg[4]", "dsp6_msg[5]", "dsp6_msg[6]", "dsp6_msg[7]", "dsp7_msg[1]", "dsp7_msg[2]", "dsp7_msg[3]", "dsp7_msg[4]", "dsp7_msg[5]", "dsp7_msg[6]", "dsp7_msg[7]"]
reason = "bits 7 to 1 of each dispatch message are always 0 (interface specification, section 2)"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rqs_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rqs_top_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

[[macro]]
name = "rqs_slice"
lef  = "$slice_views/rqs_slice.lef"
gds  = "build/rqs_slice/final.gds"
lib  = { slow = "$slice_views/rqs_slice_slow.lib", fast = "$slice_views/rqs_slice_fast.lib", typical = "$slice_views/rqs_slice_typical.lib" }

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops in its own domain"

[[crossing]]
scheme = "qualified"
from   = ["u_spine_regs.u_ring_node.reg_addr", "u_spine_regs.u_ring_node.reg_write", "u_spine_regs.u_ring_node.reg_wdata", "u_spine_regs.u_ring_node.core_rdata", "u_spine_regs.u_ring_node.core_status_done"]
reason = "held ring request, read data and access status of the spine's ring node, used only after the synchronized request or acknowledge (specification, section 7)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_spine_regs.*", "u_reset_regs.stage[2]"]
reason = "four-phase ring access request and acknowledge between ring_clk and clk; the spine's ring node takes its core-ready level from the core reset pipe's last stage through a two-flop synchronizer in ring_clk"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_slice*.scan_in"]
modes  = ["func"]
reason = "scan inputs in the functional mode: scan_en holds every scan flop on D there, so a scan input carries no data; the func SDC keeps their hold checks and leaves their setup to the shift mode, whose SDC clocks them (proof: scripts/prove_scan_inputs.sh)"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------
[[coverage.exclude]]
module = "rqs_enq"
text   = ["end else if (!ring_wait[4]) begin"]
reason = "a ring access that has waited 16 cycles is granted in that cycle, so the wait count never stands at 16 with the access still pending"

[[coverage.exclude]]
module = "rqs_enq"
text   = ["if (refine_sum < 0) begin", "if (refine_sum > $signed("]
reason = "old and measured costs both lie in 0 to 2^20-1, so old plus an eighth of their difference stays in that range and the clamp never acts"

[[coverage.exclude]]
module = "rqs_enq"
text   = ["default: begin"]
reason = "the refinement state is reset to idle and only ever set to one of its three coded values"
