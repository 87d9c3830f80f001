include = "signoff/kva_slice.limits.toml"
design = "designs/kva_slice.json"

[files]
synth = "build/kva_slice/synth.v"
def = "build/kva_slice/final.def"
gds = "build/kva_slice/final.gds"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/kva_slice_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/kva_slice_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kva_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch ends every chain at the slice boundary and joins chain cells on different clock-tree branches"
