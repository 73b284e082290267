include = "signoff/recon.limits.toml"
design = "design.json"

[files]
synth = "build/recon/1_synth.v"
def = "build/recon/6_final.def"
gds = "build/recon/6_final.gds"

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
modes = ["shift"]
reason = "in test mode the reset synchronizer is bypassed and rst_n is held inactive while shifting"
