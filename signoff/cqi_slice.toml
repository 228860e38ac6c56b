# CQI slice sign-off

include = ["signoff/cqi_slice.limits.toml", "signoff/power/cqi_slice_$variant.toml"]
name = "cqi_slice-$variant"
design = "designs/cqi_slice.json"

# Allow four times the tools' time-outs
# In whole runs at one job beside the top's flow, the rtl check reported 118 registers as different
# from the RTL, while alone it passed on the same files. With these time-outs it passed there too.
patience = 4

# Workload of power and IR drop, func or shift (-D variant=shift)
[vars]
variant = "func"

[files]
synth = "build/flow/cqi_slice/1_2_yosys.v"
odb = "build/flow/cqi_slice/6_final.odb"
gds = "build/flow/cqi_slice/6_final.gds"

# Modes, chosen in the SDC by SIGNOFF_MODE, with the ports driven
[[mode]]
name = "func"
sdc = ["constraints/cqi_slice.sdc"]
vars = { abstract_view = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/cqi_slice.sdc"]
vars = { abstract_view = "0" }

[[mode]]
name = "capture"
sdc = ["constraints/cqi_slice.sdc"]
vars = { abstract_view = "0" }

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# Registered inputs from the spine, 50% of the mode's clock
[[timing.port]]
name = "core_rst_n"
input_pct = [0, 50]

[[timing.port]]
name = "ce_*"
input_pct = [0, 50]

[[timing.port]]
name = "hyp_*"
input_pct = [0, 50]

[[timing.port]]
name = "job_*"
input_pct = [0, 50]

[[timing.port]]
name = "mi_*"
input_pct = [0, 50]

# Partial-sum read-out, 40% out
[[timing.port]]
name = "ps_*"
input_pct = [0, 50]
output_pct = [0, 40]

# Scan chains, 40% of the shift period, and 10% of core_clk while they stand still
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 40]

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_pct = [0, 10]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_pct = [0, 10]

# SRAMs
# Their Liberty files are the kit's without power groups (make power-libs), since the kit's charge
# about 3 mW a macro and power.macro_mw carries the specification's figures instead.
[[macro]]
name = "fakeram_256x128"
lib = "build/power_libs/fakeram_256x128.lib"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = "build/power_libs/fakeram7_128x64.lib"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lib = "build/power_libs/fakeram7_256x32.lib"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
lib = "build/power_libs/fakeram7_64x28.lib"
model = ["tb/models/fakeram7_64x28.sv"]

# Scan flops and chains are stitched after synthesis
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones and the chains are stitched after placement; scan_out is tied low in the RTL"

# Scan mode port
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice has no synchronizer for scan_mode to bypass; the port is kept so that every slice copy has the same test ports"

# Register bits that synthesis removes
[[retimed]]
registers = ["u_sinr.low_low_1", "u_sinr.low_2", "u_gram_inverse.u_reciprocal.seed_2", "u_gram_inverse.u_reciprocal.seed_3", "u_gram_inverse.u_reciprocal.seed_4", "u_gram_inverse.u_reciprocal.seed_5"]
reason = "the low bits of these partial sums feed only bits that a later shift drops, and bit 14 of every seed is 1, so synthesis removes those flip-flops"
