include = ["signoff/amo_top.limits.toml", "signoff/amo_top.bumps.toml"]
design = "design.json"

# the top's GDS holds eight routed slices and three million fill cells
patience = 3

[files]
synth = "build/amo_top/synth.v"
def = "build/amo_top/final.def"
gds = "build/amo_top/final.gds"

# the supply bumps are in their own file, written from the final DEF by
# scripts/bumps.py (make bumps)

[[mode]]
name = "func"
sdc = ["constraints/amo_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/amo_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amo_top.sdc"]

[[macro]]
name = "amo_slice"
lef = "build/amo_slice/amo_slice.lef"
gds = "build/amo_slice/final.gds"
lib = { slow = "build/amo_slice/amo_slice_ss.lib", typical = "build/amo_slice/amo_slice_tt.lib", fast = "build/amo_slice/amo_slice_ff.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0, "u_slice_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, chains, lockup latches and scan_out gates are added by the layout flow; the layout feeds each slice's scan_in pins from the top's chain segments where the RTL takes them from the scan_in ports, and a slice reads them only while scan_en is 1"

[[allow]]
what = "latch"
names = ["scan_chain_*_lockup_*"]
reason = "lockup latches where a scan chain changes clock or enters and leaves a slice"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port addresses 32-bit words and ignores the byte offset (Interface, Register port)"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "outside resets, asserted asynchronously and released through reset_sync in their own clock. rst_n is also released through a reset_sync in reg_clk (u_regs.u_core_sync), which holds back the register port's acknowledge and its next request during a core reset"

# In shift test_mode bypasses the register port's copy of the core reset,
# so rst_n, a tester input on clk, reaches the reg_clk registers of the
# port through plain muxes; the tester drives clk and reg_clk in phase and
# the SDC times the two together there.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_regs.u_core_sync.stage", "u_regs.hold_addr", "u_regs.hold_wdata", "u_regs.hold_we", "u_regs.reg_ack", "u_regs.reg_rdata", "u_regs.req_level"]
modes = ["shift"]
reason = "in shift test_mode bypasses u_regs.u_core_sync, and rst_n, a tester input timed on clk, reaches the register port's reg_clk registers through the bypass; the tester drives clk and reg_clk in phase and the SDC times them together in this mode"

# handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_level", "u_regs.ack_level", "u_tap.mbist_request", "u_mbist.done"]
reason = "register port request and acknowledge levels and the BIST start toggle, each into a sync_2ff, and BIST done into the TAP's two tck stages that trst_n clears"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_we", "u_regs.hold_addr", "u_regs.hold_wdata"]
reason = "held by reg_clk from the request until the acknowledge, and read in clk only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_hold"]
reason = "held by clk from the access until the request falls, and read in reg_clk only behind the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_mbist.chain"]
reason = "the result register, which no reset clears and which changes only while a run shifts, more than 600 clk cycles after its start has cleared done. A run is started by Update-DR of MBIST_START, at least eleven TCK edges before the TAP can capture MBIST_STATUS, which shows the synchronized done in bit 0, so a capture that reads done 1 reads a result that has not changed since done was set. Until a run has finished since trst_n the TAP shows zeros in its place"

# scan chains
[[crossing]]
scheme = "other"
from = ["scan_chain_*_lockup_*"]
reason = "a chain that leaves the reg_clk registers enters a slice through a lockup latch; only the scan path crosses, which scan_en holds idle in func and mbist, and shift drives clk and reg_clk in phase"
