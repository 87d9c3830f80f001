include = "signoff/kva_top.limits.toml"
design = "design.json"

[files]
synth = "build/kva_top/synth.v"
def = "build/kva_top/final.def"
gds = "build/kva_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kva_top_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/kva_top_mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/kva_top_tap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kva_top_shift.sdc"]

[[macro]]
name = "kva_slice"
lef = "build/kva_slice/views/kva_slice.lef"
gds = "build/kva_slice/views/kva_slice.gds"
lib = { slow = "build/kva_slice/views/kva_slice_slow.lib", typical = "build/kva_slice/views/kva_slice_typical.lib", fast = "build/kva_slice/views/kva_slice_fast.lib" }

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
reason = "a DLLx1 lockup latch joins chain cells on different clock-tree branches and the chains of the slices"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist", "tap"]
reason = "asserted at any time and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode holds the reset synchronizer's clear inactive while the chains shift, so its stages shift as plain scan cells"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the test access port directly, as IEEE 1149.1 defines it, and the port's own state then waits for tck"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_seq.fail*"]
to = ["u_tap.data_shift*"]
reason = "the fail flags are held while done is high and captured only once the synchronized done is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_request", "u_mbist_seq.done*"]
reason = "levels into two-flop synchronizers, the memory test request towards the core clock and done towards tck"

[power]
# Bumps on a 50 um checkerboard from (30, 40). Each is fed at nine points under its 16 um pad,
# on its own rail's 20 um M9 strap, which runs 12.5 um west of the bump column for VDD and east for VSS.
sources.VDD = [
  ["M9", 23.0, 34.0], ["M9", 23.0, 40.0], ["M9", 23.0, 46.0], ["M9", 25.0, 34.0], ["M9", 25.0, 40.0], ["M9", 25.0, 46.0], ["M9", 27.0, 34.0], ["M9", 27.0, 40.0], ["M9", 27.0, 46.0],
  ["M9", 23.0, 134.0], ["M9", 23.0, 140.0], ["M9", 23.0, 146.0], ["M9", 25.0, 134.0], ["M9", 25.0, 140.0], ["M9", 25.0, 146.0], ["M9", 27.0, 134.0], ["M9", 27.0, 140.0], ["M9", 27.0, 146.0],
  ["M9", 23.0, 234.0], ["M9", 23.0, 240.0], ["M9", 23.0, 246.0], ["M9", 25.0, 234.0], ["M9", 25.0, 240.0], ["M9", 25.0, 246.0], ["M9", 27.0, 234.0], ["M9", 27.0, 240.0], ["M9", 27.0, 246.0],
  ["M9", 73.0, 84.0], ["M9", 73.0, 90.0], ["M9", 73.0, 96.0], ["M9", 75.0, 84.0], ["M9", 75.0, 90.0], ["M9", 75.0, 96.0], ["M9", 77.0, 84.0], ["M9", 77.0, 90.0], ["M9", 77.0, 96.0],
  ["M9", 73.0, 184.0], ["M9", 73.0, 190.0], ["M9", 73.0, 196.0], ["M9", 75.0, 184.0], ["M9", 75.0, 190.0], ["M9", 75.0, 196.0], ["M9", 77.0, 184.0], ["M9", 77.0, 190.0], ["M9", 77.0, 196.0],
  ["M9", 73.0, 284.0], ["M9", 73.0, 290.0], ["M9", 73.0, 296.0], ["M9", 75.0, 284.0], ["M9", 75.0, 290.0], ["M9", 75.0, 296.0], ["M9", 77.0, 284.0], ["M9", 77.0, 290.0], ["M9", 77.0, 296.0],
  ["M9", 123.0, 34.0], ["M9", 123.0, 40.0], ["M9", 123.0, 46.0], ["M9", 125.0, 34.0], ["M9", 125.0, 40.0], ["M9", 125.0, 46.0], ["M9", 127.0, 34.0], ["M9", 127.0, 40.0], ["M9", 127.0, 46.0],
  ["M9", 123.0, 134.0], ["M9", 123.0, 140.0], ["M9", 123.0, 146.0], ["M9", 125.0, 134.0], ["M9", 125.0, 140.0], ["M9", 125.0, 146.0], ["M9", 127.0, 134.0], ["M9", 127.0, 140.0], ["M9", 127.0, 146.0],
  ["M9", 123.0, 234.0], ["M9", 123.0, 240.0], ["M9", 123.0, 246.0], ["M9", 125.0, 234.0], ["M9", 125.0, 240.0], ["M9", 125.0, 246.0], ["M9", 127.0, 234.0], ["M9", 127.0, 240.0], ["M9", 127.0, 246.0],
  ["M9", 173.0, 84.0], ["M9", 173.0, 90.0], ["M9", 173.0, 96.0], ["M9", 175.0, 84.0], ["M9", 175.0, 90.0], ["M9", 175.0, 96.0], ["M9", 177.0, 84.0], ["M9", 177.0, 90.0], ["M9", 177.0, 96.0],
  ["M9", 173.0, 184.0], ["M9", 173.0, 190.0], ["M9", 173.0, 196.0], ["M9", 175.0, 184.0], ["M9", 175.0, 190.0], ["M9", 175.0, 196.0], ["M9", 177.0, 184.0], ["M9", 177.0, 190.0], ["M9", 177.0, 196.0],
  ["M9", 173.0, 284.0], ["M9", 173.0, 290.0], ["M9", 173.0, 296.0], ["M9", 175.0, 284.0], ["M9", 175.0, 290.0], ["M9", 175.0, 296.0], ["M9", 177.0, 284.0], ["M9", 177.0, 290.0], ["M9", 177.0, 296.0],
  ["M9", 223.0, 34.0], ["M9", 223.0, 40.0], ["M9", 223.0, 46.0], ["M9", 225.0, 34.0], ["M9", 225.0, 40.0], ["M9", 225.0, 46.0], ["M9", 227.0, 34.0], ["M9", 227.0, 40.0], ["M9", 227.0, 46.0],
  ["M9", 223.0, 134.0], ["M9", 223.0, 140.0], ["M9", 223.0, 146.0], ["M9", 225.0, 134.0], ["M9", 225.0, 140.0], ["M9", 225.0, 146.0], ["M9", 227.0, 134.0], ["M9", 227.0, 140.0], ["M9", 227.0, 146.0],
  ["M9", 223.0, 234.0], ["M9", 223.0, 240.0], ["M9", 223.0, 246.0], ["M9", 225.0, 234.0], ["M9", 225.0, 240.0], ["M9", 225.0, 246.0], ["M9", 227.0, 234.0], ["M9", 227.0, 240.0], ["M9", 227.0, 246.0],
  ["M9", 273.0, 84.0], ["M9", 273.0, 90.0], ["M9", 273.0, 96.0], ["M9", 275.0, 84.0], ["M9", 275.0, 90.0], ["M9", 275.0, 96.0], ["M9", 277.0, 84.0], ["M9", 277.0, 90.0], ["M9", 277.0, 96.0],
  ["M9", 273.0, 184.0], ["M9", 273.0, 190.0], ["M9", 273.0, 196.0], ["M9", 275.0, 184.0], ["M9", 275.0, 190.0], ["M9", 275.0, 196.0], ["M9", 277.0, 184.0], ["M9", 277.0, 190.0], ["M9", 277.0, 196.0],
  ["M9", 273.0, 284.0], ["M9", 273.0, 290.0], ["M9", 273.0, 296.0], ["M9", 275.0, 284.0], ["M9", 275.0, 290.0], ["M9", 275.0, 296.0], ["M9", 277.0, 284.0], ["M9", 277.0, 290.0], ["M9", 277.0, 296.0],
  ["M9", 323.0, 34.0], ["M9", 323.0, 40.0], ["M9", 323.0, 46.0], ["M9", 325.0, 34.0], ["M9", 325.0, 40.0], ["M9", 325.0, 46.0], ["M9", 327.0, 34.0], ["M9", 327.0, 40.0], ["M9", 327.0, 46.0],
  ["M9", 323.0, 134.0], ["M9", 323.0, 140.0], ["M9", 323.0, 146.0], ["M9", 325.0, 134.0], ["M9", 325.0, 140.0], ["M9", 325.0, 146.0], ["M9", 327.0, 134.0], ["M9", 327.0, 140.0], ["M9", 327.0, 146.0],
  ["M9", 323.0, 234.0], ["M9", 323.0, 240.0], ["M9", 323.0, 246.0], ["M9", 325.0, 234.0], ["M9", 325.0, 240.0], ["M9", 325.0, 246.0], ["M9", 327.0, 234.0], ["M9", 327.0, 240.0], ["M9", 327.0, 246.0],
  ["M9", 373.0, 84.0], ["M9", 373.0, 90.0], ["M9", 373.0, 96.0], ["M9", 375.0, 84.0], ["M9", 375.0, 90.0], ["M9", 375.0, 96.0], ["M9", 377.0, 84.0], ["M9", 377.0, 90.0], ["M9", 377.0, 96.0],
  ["M9", 373.0, 184.0], ["M9", 373.0, 190.0], ["M9", 373.0, 196.0], ["M9", 375.0, 184.0], ["M9", 375.0, 190.0], ["M9", 375.0, 196.0], ["M9", 377.0, 184.0], ["M9", 377.0, 190.0], ["M9", 377.0, 196.0],
  ["M9", 373.0, 284.0], ["M9", 373.0, 290.0], ["M9", 373.0, 296.0], ["M9", 375.0, 284.0], ["M9", 375.0, 290.0], ["M9", 375.0, 296.0], ["M9", 377.0, 284.0], ["M9", 377.0, 290.0], ["M9", 377.0, 296.0],
  ["M9", 423.0, 34.0], ["M9", 423.0, 40.0], ["M9", 423.0, 46.0], ["M9", 425.0, 34.0], ["M9", 425.0, 40.0], ["M9", 425.0, 46.0], ["M9", 427.0, 34.0], ["M9", 427.0, 40.0], ["M9", 427.0, 46.0],
  ["M9", 423.0, 134.0], ["M9", 423.0, 140.0], ["M9", 423.0, 146.0], ["M9", 425.0, 134.0], ["M9", 425.0, 140.0], ["M9", 425.0, 146.0], ["M9", 427.0, 134.0], ["M9", 427.0, 140.0], ["M9", 427.0, 146.0],
  ["M9", 423.0, 234.0], ["M9", 423.0, 240.0], ["M9", 423.0, 246.0], ["M9", 425.0, 234.0], ["M9", 425.0, 240.0], ["M9", 425.0, 246.0], ["M9", 427.0, 234.0], ["M9", 427.0, 240.0], ["M9", 427.0, 246.0],
  ["M9", 473.0, 84.0], ["M9", 473.0, 90.0], ["M9", 473.0, 96.0], ["M9", 475.0, 84.0], ["M9", 475.0, 90.0], ["M9", 475.0, 96.0], ["M9", 477.0, 84.0], ["M9", 477.0, 90.0], ["M9", 477.0, 96.0],
  ["M9", 473.0, 184.0], ["M9", 473.0, 190.0], ["M9", 473.0, 196.0], ["M9", 475.0, 184.0], ["M9", 475.0, 190.0], ["M9", 475.0, 196.0], ["M9", 477.0, 184.0], ["M9", 477.0, 190.0], ["M9", 477.0, 196.0],
  ["M9", 473.0, 284.0], ["M9", 473.0, 290.0], ["M9", 473.0, 296.0], ["M9", 475.0, 284.0], ["M9", 475.0, 290.0], ["M9", 475.0, 296.0], ["M9", 477.0, 284.0], ["M9", 477.0, 290.0], ["M9", 477.0, 296.0],
  ["M9", 523.0, 34.0], ["M9", 523.0, 40.0], ["M9", 523.0, 46.0], ["M9", 525.0, 34.0], ["M9", 525.0, 40.0], ["M9", 525.0, 46.0], ["M9", 527.0, 34.0], ["M9", 527.0, 40.0], ["M9", 527.0, 46.0],
  ["M9", 523.0, 134.0], ["M9", 523.0, 140.0], ["M9", 523.0, 146.0], ["M9", 525.0, 134.0], ["M9", 525.0, 140.0], ["M9", 525.0, 146.0], ["M9", 527.0, 134.0], ["M9", 527.0, 140.0], ["M9", 527.0, 146.0],
  ["M9", 523.0, 234.0], ["M9", 523.0, 240.0], ["M9", 523.0, 246.0], ["M9", 525.0, 234.0], ["M9", 525.0, 240.0], ["M9", 525.0, 246.0], ["M9", 527.0, 234.0], ["M9", 527.0, 240.0], ["M9", 527.0, 246.0],
  ["M9", 573.0, 84.0], ["M9", 573.0, 90.0], ["M9", 573.0, 96.0], ["M9", 575.0, 84.0], ["M9", 575.0, 90.0], ["M9", 575.0, 96.0], ["M9", 577.0, 84.0], ["M9", 577.0, 90.0], ["M9", 577.0, 96.0],
  ["M9", 573.0, 184.0], ["M9", 573.0, 190.0], ["M9", 573.0, 196.0], ["M9", 575.0, 184.0], ["M9", 575.0, 190.0], ["M9", 575.0, 196.0], ["M9", 577.0, 184.0], ["M9", 577.0, 190.0], ["M9", 577.0, 196.0],
  ["M9", 573.0, 284.0], ["M9", 573.0, 290.0], ["M9", 573.0, 296.0], ["M9", 575.0, 284.0], ["M9", 575.0, 290.0], ["M9", 575.0, 296.0], ["M9", 577.0, 284.0], ["M9", 577.0, 290.0], ["M9", 577.0, 296.0],
  ["M9", 623.0, 34.0], ["M9", 623.0, 40.0], ["M9", 623.0, 46.0], ["M9", 625.0, 34.0], ["M9", 625.0, 40.0], ["M9", 625.0, 46.0], ["M9", 627.0, 34.0], ["M9", 627.0, 40.0], ["M9", 627.0, 46.0],
  ["M9", 623.0, 134.0], ["M9", 623.0, 140.0], ["M9", 623.0, 146.0], ["M9", 625.0, 134.0], ["M9", 625.0, 140.0], ["M9", 625.0, 146.0], ["M9", 627.0, 134.0], ["M9", 627.0, 140.0], ["M9", 627.0, 146.0],
  ["M9", 623.0, 234.0], ["M9", 623.0, 240.0], ["M9", 623.0, 246.0], ["M9", 625.0, 234.0], ["M9", 625.0, 240.0], ["M9", 625.0, 246.0], ["M9", 627.0, 234.0], ["M9", 627.0, 240.0], ["M9", 627.0, 246.0],
  ["M9", 673.0, 84.0], ["M9", 673.0, 90.0], ["M9", 673.0, 96.0], ["M9", 675.0, 84.0], ["M9", 675.0, 90.0], ["M9", 675.0, 96.0], ["M9", 677.0, 84.0], ["M9", 677.0, 90.0], ["M9", 677.0, 96.0],
  ["M9", 673.0, 184.0], ["M9", 673.0, 190.0], ["M9", 673.0, 196.0], ["M9", 675.0, 184.0], ["M9", 675.0, 190.0], ["M9", 675.0, 196.0], ["M9", 677.0, 184.0], ["M9", 677.0, 190.0], ["M9", 677.0, 196.0],
  ["M9", 673.0, 284.0], ["M9", 673.0, 290.0], ["M9", 673.0, 296.0], ["M9", 675.0, 284.0], ["M9", 675.0, 290.0], ["M9", 675.0, 296.0], ["M9", 677.0, 284.0], ["M9", 677.0, 290.0], ["M9", 677.0, 296.0],
  ["M9", 723.0, 34.0], ["M9", 723.0, 40.0], ["M9", 723.0, 46.0], ["M9", 725.0, 34.0], ["M9", 725.0, 40.0], ["M9", 725.0, 46.0], ["M9", 727.0, 34.0], ["M9", 727.0, 40.0], ["M9", 727.0, 46.0],
  ["M9", 723.0, 134.0], ["M9", 723.0, 140.0], ["M9", 723.0, 146.0], ["M9", 725.0, 134.0], ["M9", 725.0, 140.0], ["M9", 725.0, 146.0], ["M9", 727.0, 134.0], ["M9", 727.0, 140.0], ["M9", 727.0, 146.0],
  ["M9", 723.0, 234.0], ["M9", 723.0, 240.0], ["M9", 723.0, 246.0], ["M9", 725.0, 234.0], ["M9", 725.0, 240.0], ["M9", 725.0, 246.0], ["M9", 727.0, 234.0], ["M9", 727.0, 240.0], ["M9", 727.0, 246.0],
  ["M9", 773.0, 84.0], ["M9", 773.0, 90.0], ["M9", 773.0, 96.0], ["M9", 775.0, 84.0], ["M9", 775.0, 90.0], ["M9", 775.0, 96.0], ["M9", 777.0, 84.0], ["M9", 777.0, 90.0], ["M9", 777.0, 96.0],
  ["M9", 773.0, 184.0], ["M9", 773.0, 190.0], ["M9", 773.0, 196.0], ["M9", 775.0, 184.0], ["M9", 775.0, 190.0], ["M9", 775.0, 196.0], ["M9", 777.0, 184.0], ["M9", 777.0, 190.0], ["M9", 777.0, 196.0],
  ["M9", 773.0, 284.0], ["M9", 773.0, 290.0], ["M9", 773.0, 296.0], ["M9", 775.0, 284.0], ["M9", 775.0, 290.0], ["M9", 775.0, 296.0], ["M9", 777.0, 284.0], ["M9", 777.0, 290.0], ["M9", 777.0, 296.0],
]
sources.VSS = [
  ["M9", 33.0, 84.0], ["M9", 33.0, 90.0], ["M9", 33.0, 96.0], ["M9", 35.0, 84.0], ["M9", 35.0, 90.0], ["M9", 35.0, 96.0], ["M9", 37.0, 84.0], ["M9", 37.0, 90.0], ["M9", 37.0, 96.0],
  ["M9", 33.0, 184.0], ["M9", 33.0, 190.0], ["M9", 33.0, 196.0], ["M9", 35.0, 184.0], ["M9", 35.0, 190.0], ["M9", 35.0, 196.0], ["M9", 37.0, 184.0], ["M9", 37.0, 190.0], ["M9", 37.0, 196.0],
  ["M9", 33.0, 284.0], ["M9", 33.0, 290.0], ["M9", 33.0, 296.0], ["M9", 35.0, 284.0], ["M9", 35.0, 290.0], ["M9", 35.0, 296.0], ["M9", 37.0, 284.0], ["M9", 37.0, 290.0], ["M9", 37.0, 296.0],
  ["M9", 83.0, 34.0], ["M9", 83.0, 40.0], ["M9", 83.0, 46.0], ["M9", 85.0, 34.0], ["M9", 85.0, 40.0], ["M9", 85.0, 46.0], ["M9", 87.0, 34.0], ["M9", 87.0, 40.0], ["M9", 87.0, 46.0],
  ["M9", 83.0, 134.0], ["M9", 83.0, 140.0], ["M9", 83.0, 146.0], ["M9", 85.0, 134.0], ["M9", 85.0, 140.0], ["M9", 85.0, 146.0], ["M9", 87.0, 134.0], ["M9", 87.0, 140.0], ["M9", 87.0, 146.0],
  ["M9", 83.0, 234.0], ["M9", 83.0, 240.0], ["M9", 83.0, 246.0], ["M9", 85.0, 234.0], ["M9", 85.0, 240.0], ["M9", 85.0, 246.0], ["M9", 87.0, 234.0], ["M9", 87.0, 240.0], ["M9", 87.0, 246.0],
  ["M9", 133.0, 84.0], ["M9", 133.0, 90.0], ["M9", 133.0, 96.0], ["M9", 135.0, 84.0], ["M9", 135.0, 90.0], ["M9", 135.0, 96.0], ["M9", 137.0, 84.0], ["M9", 137.0, 90.0], ["M9", 137.0, 96.0],
  ["M9", 133.0, 184.0], ["M9", 133.0, 190.0], ["M9", 133.0, 196.0], ["M9", 135.0, 184.0], ["M9", 135.0, 190.0], ["M9", 135.0, 196.0], ["M9", 137.0, 184.0], ["M9", 137.0, 190.0], ["M9", 137.0, 196.0],
  ["M9", 133.0, 284.0], ["M9", 133.0, 290.0], ["M9", 133.0, 296.0], ["M9", 135.0, 284.0], ["M9", 135.0, 290.0], ["M9", 135.0, 296.0], ["M9", 137.0, 284.0], ["M9", 137.0, 290.0], ["M9", 137.0, 296.0],
  ["M9", 183.0, 34.0], ["M9", 183.0, 40.0], ["M9", 183.0, 46.0], ["M9", 185.0, 34.0], ["M9", 185.0, 40.0], ["M9", 185.0, 46.0], ["M9", 187.0, 34.0], ["M9", 187.0, 40.0], ["M9", 187.0, 46.0],
  ["M9", 183.0, 134.0], ["M9", 183.0, 140.0], ["M9", 183.0, 146.0], ["M9", 185.0, 134.0], ["M9", 185.0, 140.0], ["M9", 185.0, 146.0], ["M9", 187.0, 134.0], ["M9", 187.0, 140.0], ["M9", 187.0, 146.0],
  ["M9", 183.0, 234.0], ["M9", 183.0, 240.0], ["M9", 183.0, 246.0], ["M9", 185.0, 234.0], ["M9", 185.0, 240.0], ["M9", 185.0, 246.0], ["M9", 187.0, 234.0], ["M9", 187.0, 240.0], ["M9", 187.0, 246.0],
  ["M9", 233.0, 84.0], ["M9", 233.0, 90.0], ["M9", 233.0, 96.0], ["M9", 235.0, 84.0], ["M9", 235.0, 90.0], ["M9", 235.0, 96.0], ["M9", 237.0, 84.0], ["M9", 237.0, 90.0], ["M9", 237.0, 96.0],
  ["M9", 233.0, 184.0], ["M9", 233.0, 190.0], ["M9", 233.0, 196.0], ["M9", 235.0, 184.0], ["M9", 235.0, 190.0], ["M9", 235.0, 196.0], ["M9", 237.0, 184.0], ["M9", 237.0, 190.0], ["M9", 237.0, 196.0],
  ["M9", 233.0, 284.0], ["M9", 233.0, 290.0], ["M9", 233.0, 296.0], ["M9", 235.0, 284.0], ["M9", 235.0, 290.0], ["M9", 235.0, 296.0], ["M9", 237.0, 284.0], ["M9", 237.0, 290.0], ["M9", 237.0, 296.0],
  ["M9", 283.0, 34.0], ["M9", 283.0, 40.0], ["M9", 283.0, 46.0], ["M9", 285.0, 34.0], ["M9", 285.0, 40.0], ["M9", 285.0, 46.0], ["M9", 287.0, 34.0], ["M9", 287.0, 40.0], ["M9", 287.0, 46.0],
  ["M9", 283.0, 134.0], ["M9", 283.0, 140.0], ["M9", 283.0, 146.0], ["M9", 285.0, 134.0], ["M9", 285.0, 140.0], ["M9", 285.0, 146.0], ["M9", 287.0, 134.0], ["M9", 287.0, 140.0], ["M9", 287.0, 146.0],
  ["M9", 283.0, 234.0], ["M9", 283.0, 240.0], ["M9", 283.0, 246.0], ["M9", 285.0, 234.0], ["M9", 285.0, 240.0], ["M9", 285.0, 246.0], ["M9", 287.0, 234.0], ["M9", 287.0, 240.0], ["M9", 287.0, 246.0],
  ["M9", 333.0, 84.0], ["M9", 333.0, 90.0], ["M9", 333.0, 96.0], ["M9", 335.0, 84.0], ["M9", 335.0, 90.0], ["M9", 335.0, 96.0], ["M9", 337.0, 84.0], ["M9", 337.0, 90.0], ["M9", 337.0, 96.0],
  ["M9", 333.0, 184.0], ["M9", 333.0, 190.0], ["M9", 333.0, 196.0], ["M9", 335.0, 184.0], ["M9", 335.0, 190.0], ["M9", 335.0, 196.0], ["M9", 337.0, 184.0], ["M9", 337.0, 190.0], ["M9", 337.0, 196.0],
  ["M9", 333.0, 284.0], ["M9", 333.0, 290.0], ["M9", 333.0, 296.0], ["M9", 335.0, 284.0], ["M9", 335.0, 290.0], ["M9", 335.0, 296.0], ["M9", 337.0, 284.0], ["M9", 337.0, 290.0], ["M9", 337.0, 296.0],
  ["M9", 383.0, 34.0], ["M9", 383.0, 40.0], ["M9", 383.0, 46.0], ["M9", 385.0, 34.0], ["M9", 385.0, 40.0], ["M9", 385.0, 46.0], ["M9", 387.0, 34.0], ["M9", 387.0, 40.0], ["M9", 387.0, 46.0],
  ["M9", 383.0, 134.0], ["M9", 383.0, 140.0], ["M9", 383.0, 146.0], ["M9", 385.0, 134.0], ["M9", 385.0, 140.0], ["M9", 385.0, 146.0], ["M9", 387.0, 134.0], ["M9", 387.0, 140.0], ["M9", 387.0, 146.0],
  ["M9", 383.0, 234.0], ["M9", 383.0, 240.0], ["M9", 383.0, 246.0], ["M9", 385.0, 234.0], ["M9", 385.0, 240.0], ["M9", 385.0, 246.0], ["M9", 387.0, 234.0], ["M9", 387.0, 240.0], ["M9", 387.0, 246.0],
  ["M9", 433.0, 84.0], ["M9", 433.0, 90.0], ["M9", 433.0, 96.0], ["M9", 435.0, 84.0], ["M9", 435.0, 90.0], ["M9", 435.0, 96.0], ["M9", 437.0, 84.0], ["M9", 437.0, 90.0], ["M9", 437.0, 96.0],
  ["M9", 433.0, 184.0], ["M9", 433.0, 190.0], ["M9", 433.0, 196.0], ["M9", 435.0, 184.0], ["M9", 435.0, 190.0], ["M9", 435.0, 196.0], ["M9", 437.0, 184.0], ["M9", 437.0, 190.0], ["M9", 437.0, 196.0],
  ["M9", 433.0, 284.0], ["M9", 433.0, 290.0], ["M9", 433.0, 296.0], ["M9", 435.0, 284.0], ["M9", 435.0, 290.0], ["M9", 435.0, 296.0], ["M9", 437.0, 284.0], ["M9", 437.0, 290.0], ["M9", 437.0, 296.0],
  ["M9", 483.0, 34.0], ["M9", 483.0, 40.0], ["M9", 483.0, 46.0], ["M9", 485.0, 34.0], ["M9", 485.0, 40.0], ["M9", 485.0, 46.0], ["M9", 487.0, 34.0], ["M9", 487.0, 40.0], ["M9", 487.0, 46.0],
  ["M9", 483.0, 134.0], ["M9", 483.0, 140.0], ["M9", 483.0, 146.0], ["M9", 485.0, 134.0], ["M9", 485.0, 140.0], ["M9", 485.0, 146.0], ["M9", 487.0, 134.0], ["M9", 487.0, 140.0], ["M9", 487.0, 146.0],
  ["M9", 483.0, 234.0], ["M9", 483.0, 240.0], ["M9", 483.0, 246.0], ["M9", 485.0, 234.0], ["M9", 485.0, 240.0], ["M9", 485.0, 246.0], ["M9", 487.0, 234.0], ["M9", 487.0, 240.0], ["M9", 487.0, 246.0],
  ["M9", 533.0, 84.0], ["M9", 533.0, 90.0], ["M9", 533.0, 96.0], ["M9", 535.0, 84.0], ["M9", 535.0, 90.0], ["M9", 535.0, 96.0], ["M9", 537.0, 84.0], ["M9", 537.0, 90.0], ["M9", 537.0, 96.0],
  ["M9", 533.0, 184.0], ["M9", 533.0, 190.0], ["M9", 533.0, 196.0], ["M9", 535.0, 184.0], ["M9", 535.0, 190.0], ["M9", 535.0, 196.0], ["M9", 537.0, 184.0], ["M9", 537.0, 190.0], ["M9", 537.0, 196.0],
  ["M9", 533.0, 284.0], ["M9", 533.0, 290.0], ["M9", 533.0, 296.0], ["M9", 535.0, 284.0], ["M9", 535.0, 290.0], ["M9", 535.0, 296.0], ["M9", 537.0, 284.0], ["M9", 537.0, 290.0], ["M9", 537.0, 296.0],
  ["M9", 583.0, 34.0], ["M9", 583.0, 40.0], ["M9", 583.0, 46.0], ["M9", 585.0, 34.0], ["M9", 585.0, 40.0], ["M9", 585.0, 46.0], ["M9", 587.0, 34.0], ["M9", 587.0, 40.0], ["M9", 587.0, 46.0],
  ["M9", 583.0, 134.0], ["M9", 583.0, 140.0], ["M9", 583.0, 146.0], ["M9", 585.0, 134.0], ["M9", 585.0, 140.0], ["M9", 585.0, 146.0], ["M9", 587.0, 134.0], ["M9", 587.0, 140.0], ["M9", 587.0, 146.0],
  ["M9", 583.0, 234.0], ["M9", 583.0, 240.0], ["M9", 583.0, 246.0], ["M9", 585.0, 234.0], ["M9", 585.0, 240.0], ["M9", 585.0, 246.0], ["M9", 587.0, 234.0], ["M9", 587.0, 240.0], ["M9", 587.0, 246.0],
  ["M9", 633.0, 84.0], ["M9", 633.0, 90.0], ["M9", 633.0, 96.0], ["M9", 635.0, 84.0], ["M9", 635.0, 90.0], ["M9", 635.0, 96.0], ["M9", 637.0, 84.0], ["M9", 637.0, 90.0], ["M9", 637.0, 96.0],
  ["M9", 633.0, 184.0], ["M9", 633.0, 190.0], ["M9", 633.0, 196.0], ["M9", 635.0, 184.0], ["M9", 635.0, 190.0], ["M9", 635.0, 196.0], ["M9", 637.0, 184.0], ["M9", 637.0, 190.0], ["M9", 637.0, 196.0],
  ["M9", 633.0, 284.0], ["M9", 633.0, 290.0], ["M9", 633.0, 296.0], ["M9", 635.0, 284.0], ["M9", 635.0, 290.0], ["M9", 635.0, 296.0], ["M9", 637.0, 284.0], ["M9", 637.0, 290.0], ["M9", 637.0, 296.0],
  ["M9", 683.0, 34.0], ["M9", 683.0, 40.0], ["M9", 683.0, 46.0], ["M9", 685.0, 34.0], ["M9", 685.0, 40.0], ["M9", 685.0, 46.0], ["M9", 687.0, 34.0], ["M9", 687.0, 40.0], ["M9", 687.0, 46.0],
  ["M9", 683.0, 134.0], ["M9", 683.0, 140.0], ["M9", 683.0, 146.0], ["M9", 685.0, 134.0], ["M9", 685.0, 140.0], ["M9", 685.0, 146.0], ["M9", 687.0, 134.0], ["M9", 687.0, 140.0], ["M9", 687.0, 146.0],
  ["M9", 683.0, 234.0], ["M9", 683.0, 240.0], ["M9", 683.0, 246.0], ["M9", 685.0, 234.0], ["M9", 685.0, 240.0], ["M9", 685.0, 246.0], ["M9", 687.0, 234.0], ["M9", 687.0, 240.0], ["M9", 687.0, 246.0],
  ["M9", 733.0, 84.0], ["M9", 733.0, 90.0], ["M9", 733.0, 96.0], ["M9", 735.0, 84.0], ["M9", 735.0, 90.0], ["M9", 735.0, 96.0], ["M9", 737.0, 84.0], ["M9", 737.0, 90.0], ["M9", 737.0, 96.0],
  ["M9", 733.0, 184.0], ["M9", 733.0, 190.0], ["M9", 733.0, 196.0], ["M9", 735.0, 184.0], ["M9", 735.0, 190.0], ["M9", 735.0, 196.0], ["M9", 737.0, 184.0], ["M9", 737.0, 190.0], ["M9", 737.0, 196.0],
  ["M9", 733.0, 284.0], ["M9", 733.0, 290.0], ["M9", 733.0, 296.0], ["M9", 735.0, 284.0], ["M9", 735.0, 290.0], ["M9", 735.0, 296.0], ["M9", 737.0, 284.0], ["M9", 737.0, 290.0], ["M9", 737.0, 296.0],
  ["M9", 783.0, 34.0], ["M9", 783.0, 40.0], ["M9", 783.0, 46.0], ["M9", 785.0, 34.0], ["M9", 785.0, 40.0], ["M9", 785.0, 46.0], ["M9", 787.0, 34.0], ["M9", 787.0, 40.0], ["M9", 787.0, 46.0],
  ["M9", 783.0, 134.0], ["M9", 783.0, 140.0], ["M9", 783.0, 146.0], ["M9", 785.0, 134.0], ["M9", 785.0, 140.0], ["M9", 785.0, 146.0], ["M9", 787.0, 134.0], ["M9", 787.0, 140.0], ["M9", 787.0, 146.0],
  ["M9", 783.0, 234.0], ["M9", 783.0, 240.0], ["M9", 783.0, 246.0], ["M9", 785.0, 234.0], ["M9", 785.0, 240.0], ["M9", 785.0, 246.0], ["M9", 787.0, 234.0], ["M9", 787.0, 240.0], ["M9", 787.0, 246.0],
]
