include = "signoff/recon.limits.toml"
design = "design.json"
name = "recon-$case"

# The main run takes its power from the functional peak run of the testbench, over the window in
# which both lanes and the host run at full rate. The BIST peak is a second run with -D case=bist
# -D workload=test=bist -D power_from=bist_from_ns -D power_to=bist_to_ns.
[vars]
build = "build/recon"
case = "func"
workload = "test=peak"
power_from = "saturated_from_ns"
power_to = "saturated_to_ns"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# Power and drop at the peak case's window, fed only at the ten TopMetal1 taps (the block pins)
[power]
mode = "$case"
workload = "$workload"
from_ns = "$power_from"
to_ns = "$power_to"

# Over 10,000 cells the kit's extra rules run only at a release.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/recon.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "bist"
sdc = ["constraints/recon.sdc"]
vars = { SDC_MODE = "bist" }

[[mode]]
name = "shift"
sdc = ["constraints/recon.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/recon.sdc"]
vars = { SDC_MODE = "capture" }

# ready of the sample streams, on the record stream's budget
[[timing.port]]
name = ["s0_ready", "s1_ready"]
modes = ["func", "bist"]
output_ns = [0.0, 3.65]

# record ready, BIST start and scan inputs, on the sample streams' budget
[[timing.port]]
name = ["rec_ready", "bist_start", "scan_in*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.9]

# BIST results and scan outputs, on the record stream's budget
[[timing.port]]
name = ["bist_done", "bist_fail", "scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 3.65]

# hresetn is released synchronously to hclk, so it takes the AHB-Lite budget
[[timing.port]]
name = ["hresetn"]
modes = ["func", "bist"]
input_ns = [0.0, 9.0]

# every pin while shifting at 20 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# every pin between the launch and capture edges, on the sample and record budgets
[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.65]

# drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in after placement; the RTL ties the scan outputs low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "an outside pin, released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizer is bypassed and rst_n is held inactive while shifting and through the launch and capture pulses"

# The AHB slave serves NONSEQ and SEQ alike, so htrans[1] alone decides a transfer.
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a transfer is NONSEQ or SEQ, which htrans[1] alone tells from IDLE and BUSY"

# AHB transfers cross to clk by a four-phase handshake (architecture, Clocks, resets and modes).
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_q", "u_regs.acknowledge_q"]
modes = ["func", "bist"]
reason = "request and acknowledge of the four-phase handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hold_write", "u_ahb.hold_wdata", "u_ahb.hold_address"]
modes = ["func", "bist"]
reason = "held in registers without reset while the synchronized request travels, and taken on it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_error_q", "u_regs.response_rdata_q"]
modes = ["func", "bist"]
reason = "held while the synchronized acknowledge travels back, and taken on it"

# Each domain's reset state crosses to the other through a synchronizer whose
# first stage alone the other reset clears, so logic sees it change only on its
# own clock's edges.
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_regs.u_hreset_sync.sync_stage0"]
modes = ["func", "bist"]
reason = "the AHB reset clears only the first stage of its synchronizer on clk, and the register file takes the AHB reset state from the second stage, which has no reset"

[[crossing]]
scheme = "reset"
from = ["u_reset_clk.async_stage2"]
to = ["u_ahb.u_clk_reset_sync.sync_stage0"]
modes = ["func", "bist"]
reason = "the clk domain's reset clears only the first stage of its synchronizer on hclk, and the AHB slave takes the clk domain's reset state from the second stage, which has no reset"
