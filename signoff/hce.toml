include = "signoff/hce.limits.toml"
design = "design.json"
patience = 4

related_clocks = [["clk", "lite_clk"]]


[vars]
build = "build/hce"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

# budgets the specification gives by analogy: each reset as its domain's inputs
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "lite_rst_n"
modes = ["func"]
input_ns = [0.0, 0.9]

# scan ports in functional mode, with the ingress and egress budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]

# the tester drives and strobes every port at 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from clk to lite_clk flip-flops"

# the chip grid above the M9 pins adds its own drop to the 3% per rail, so
# the block keeps to half of it
[[goal]]
figure = "ir_drop_pct"
max = 1.5

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every register access is answered OKAY (Jwaneng-HCE interface, Registers)"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "every access is 32 bits wide, so address bits 1 and 0 are ignored (Jwaneng-HCE interface, Registers)"
