include = "signoff/mcr_top.limits.toml"
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/mcr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcr_top_shift.sdc"]

[vars]
build = "build"
views = "final"

[files]
synth = "$build/mcr_top/synth.v"
odb = "$build/mcr_top/final.odb"
gds = "$build/mcr_top/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "mcr_port"
lef = "$build/mcr_port/$views/mcr_port.lef"
gds = "$build/mcr_port/final.gds"
lib = { slow = "$build/mcr_port/$views/mcr_port_slow.lib", typical = "$build/mcr_port/$views/mcr_port_typical.lib", fast = "$build/mcr_port/$views/mcr_port_fast.lib" }
report = "$build/signoff/mcr_port/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = []
stage = "layout"
reason = "the scan chains are stitched after placement through each partition and the top's flops, and are selected by scan_en"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain changes from clk_core to clk_half and where each chain leaves the top"

[[allow]]
what = "unread_input"
names = ["axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no register stores write-data bits 31:13, because the widest writable field, a group-table entry, ends at bit 12 and the bits above it are ignored on write"

# scan_clk as each partition forwards it in shift, with scan_clk's own bars
[[timing.clock]]
name = "scan_clk_mac*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# system and test ports in the functional mode
[[timing.port]]
name = "clk_core"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "half_sync"
modes = ["func"]
input_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.47]
load_ff = 10

[[timing.port]]
name = "p*_mac_clk"
modes = ["func"]
load_ff = 4

# tester; the forwarded clocks are bounded to one scan_clk edge at the pin
[[timing.port]]
name = "p*_mac_clk"
modes = ["shift"]
output_ns = [0.0, 0.0]
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
