include = "signoff/amo_slice.limits.toml"
design = "designs/amo_slice.json"

[files]
synth = "build/amo_slice/synth.v"
def = "build/amo_slice/final.def"
gds = "build/amo_slice/final.gds"

# each slice copy is signed off at the activity of one busy slice, which the
# top then counts for every copy (Specification, Peak power)
[power]
workload = "test=slicepeak"

[[mode]]
name = "func"
sdc = ["constraints/amo_slice.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/amo_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amo_slice.sdc"]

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, chains and scan_out gates are added by the layout flow"


# Budgets of the slice's ports, derived from the top's in the Constraints
# chapter, section Slice port budgets.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["rst_n", "el_*", "key_*", "close_age", "ar_*", "rd_*", "wr_*", "bresp_*", "ret_*", "bist_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "slice_id"
modes = ["func", "mbist"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
