include = ["signoff/dory_ecmp.limits.toml", "signoff/dory_ecmp.bumps.toml"]
design = "design.json"
patience = 10

[vars]
bank_views = "build/bank/views"

[files]
synth = "build/top/synth/dory_ecmp.v"
def = "build/top/6_final.def"
gds = "build/top/flow/results/asap7/dory_ecmp/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "ecmp_bank"
lef = "$bank_views/ecmp_bank.lef"
gds = "$bank_views/ecmp_bank.gds"
lib = { slow = "$bank_views/ecmp_bank_slow.lib", typical = "$bank_views/ecmp_bank_typical.lib", fast = "$bank_views/ecmp_bank_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/dory_ecmp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dory_ecmp/shift.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched by location after the first placement, and the RTL ties the top's scan outputs low"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-flop synchronizer in each domain"

# ahb bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.ack", "init_done"]
reason = "four-phase request and acknowledge of the bridge, and the core-ready status, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.send_write", "u_bridge.send_addr", "u_bridge.send_wdata", "u_bridge.send_word", "u_bridge.reply"]
reason = "held by the sender from before its request edge until the acknowledge returns, and taken only under the synchronized handshake"

# inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hburst", "hsize", "hprot", "hmastlock"]
reason = "the AHB-Lite slave takes 32-bit accesses only and ignores haddr[1:0], hsize, hburst, hprot and hmastlock, as the interface specifies; it treats SEQ like NONSEQ and BUSY like IDLE, so htrans[0] is not read"

# scan inputs in mission mode
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "a scan input reaches the partitions' scan flops only through their scan-in pins, which mission mode leaves unselected with scan_en held low"

# coverage
[[coverage.exclude]]
module = "dory_core_regs"
text = ["end else if (index == 10'h082) begin"]
reason = "the AHB slave sends across the bridge only the offsets and directions that this decode maps to an operation, so no command reaches the final return of OP_NONE"

[[coverage.exclude]]
module = "dory_core_regs"
text = ["end else if (parity_count > 32'hFFFF_FFFF - {28'd0, parity_sum}) begin"]
reason = "PARITY_ERRORS saturates only after 2^32 - 1 counted errors, and no input can give a flowlet entry a parity error, since every write stores a whole entry with its parity"

[[coverage.exclude]]
module = "dory_core_regs"
text = ["if (landed_partial) begin"]
reason = "every bucket write leaves the issue registers for all eight banks at one edge and lands in all eight copies at one edge, so the eight stat_write_done pulses never arrive in different cycles"

[[coverage.exclude]]
module = "dory_rebalancer"
text = ["default: begin"]
reason = "the state register takes only the six codes of state_t, each with an arm of its own, so the default arm is reached from no state"
