include = "signoff/kva_top.limits.toml"
design = "design.json"

[files]
synth = "build/kva_top/synth.v"
def = "build/kva_top/final.def"
gds = "build/kva_top/final.gds"

# Outside shift the scan ports keep the core clock's budget of the constraints, so that their
# hold is timed at the multiplexers of the asynchronous-clear flops, which take the scan input
# from the chain's first port.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]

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
# Bumps stand on a 50 um checkerboard from (30, 40). Each is fed under its 16 um pad at the middle
# of every M9 strap of its rail there. The straps are 4 um wide on a 10 um pitch, with the first
# VSS strap centred 2.08 um and the first VDD strap 7.08 um from the die's west edge.
sources.VDD = [
  ["M9", 27.08, 34.0], ["M9", 27.08, 40.0], ["M9", 27.08, 46.0], ["M9", 37.08, 34.0], ["M9", 37.08, 40.0], ["M9", 37.08, 46.0],
  ["M9", 27.08, 134.0], ["M9", 27.08, 140.0], ["M9", 27.08, 146.0], ["M9", 37.08, 134.0], ["M9", 37.08, 140.0], ["M9", 37.08, 146.0],
  ["M9", 27.08, 234.0], ["M9", 27.08, 240.0], ["M9", 27.08, 246.0], ["M9", 37.08, 234.0], ["M9", 37.08, 240.0], ["M9", 37.08, 246.0],
  ["M9", 77.08, 84.0], ["M9", 77.08, 90.0], ["M9", 77.08, 96.0], ["M9", 87.08, 84.0], ["M9", 87.08, 90.0], ["M9", 87.08, 96.0],
  ["M9", 77.08, 184.0], ["M9", 77.08, 190.0], ["M9", 77.08, 196.0], ["M9", 87.08, 184.0], ["M9", 87.08, 190.0], ["M9", 87.08, 196.0],
  ["M9", 77.08, 284.0], ["M9", 77.08, 290.0], ["M9", 77.08, 296.0], ["M9", 87.08, 284.0], ["M9", 87.08, 290.0], ["M9", 87.08, 296.0],
  ["M9", 127.08, 34.0], ["M9", 127.08, 40.0], ["M9", 127.08, 46.0], ["M9", 137.08, 34.0], ["M9", 137.08, 40.0], ["M9", 137.08, 46.0],
  ["M9", 127.08, 134.0], ["M9", 127.08, 140.0], ["M9", 127.08, 146.0], ["M9", 137.08, 134.0], ["M9", 137.08, 140.0], ["M9", 137.08, 146.0],
  ["M9", 127.08, 234.0], ["M9", 127.08, 240.0], ["M9", 127.08, 246.0], ["M9", 137.08, 234.0], ["M9", 137.08, 240.0], ["M9", 137.08, 246.0],
  ["M9", 177.08, 84.0], ["M9", 177.08, 90.0], ["M9", 177.08, 96.0], ["M9", 187.08, 84.0], ["M9", 187.08, 90.0], ["M9", 187.08, 96.0],
  ["M9", 177.08, 184.0], ["M9", 177.08, 190.0], ["M9", 177.08, 196.0], ["M9", 187.08, 184.0], ["M9", 187.08, 190.0], ["M9", 187.08, 196.0],
  ["M9", 177.08, 284.0], ["M9", 177.08, 290.0], ["M9", 177.08, 296.0], ["M9", 187.08, 284.0], ["M9", 187.08, 290.0], ["M9", 187.08, 296.0],
  ["M9", 227.08, 34.0], ["M9", 227.08, 40.0], ["M9", 227.08, 46.0], ["M9", 237.08, 34.0], ["M9", 237.08, 40.0], ["M9", 237.08, 46.0],
  ["M9", 227.08, 134.0], ["M9", 227.08, 140.0], ["M9", 227.08, 146.0], ["M9", 237.08, 134.0], ["M9", 237.08, 140.0], ["M9", 237.08, 146.0],
  ["M9", 227.08, 234.0], ["M9", 227.08, 240.0], ["M9", 227.08, 246.0], ["M9", 237.08, 234.0], ["M9", 237.08, 240.0], ["M9", 237.08, 246.0],
  ["M9", 277.08, 84.0], ["M9", 277.08, 90.0], ["M9", 277.08, 96.0], ["M9", 287.08, 84.0], ["M9", 287.08, 90.0], ["M9", 287.08, 96.0],
  ["M9", 277.08, 184.0], ["M9", 277.08, 190.0], ["M9", 277.08, 196.0], ["M9", 287.08, 184.0], ["M9", 287.08, 190.0], ["M9", 287.08, 196.0],
  ["M9", 277.08, 284.0], ["M9", 277.08, 290.0], ["M9", 277.08, 296.0], ["M9", 287.08, 284.0], ["M9", 287.08, 290.0], ["M9", 287.08, 296.0],
  ["M9", 327.08, 34.0], ["M9", 327.08, 40.0], ["M9", 327.08, 46.0], ["M9", 337.08, 34.0], ["M9", 337.08, 40.0], ["M9", 337.08, 46.0],
  ["M9", 327.08, 134.0], ["M9", 327.08, 140.0], ["M9", 327.08, 146.0], ["M9", 337.08, 134.0], ["M9", 337.08, 140.0], ["M9", 337.08, 146.0],
  ["M9", 327.08, 234.0], ["M9", 327.08, 240.0], ["M9", 327.08, 246.0], ["M9", 337.08, 234.0], ["M9", 337.08, 240.0], ["M9", 337.08, 246.0],
  ["M9", 377.08, 84.0], ["M9", 377.08, 90.0], ["M9", 377.08, 96.0], ["M9", 387.08, 84.0], ["M9", 387.08, 90.0], ["M9", 387.08, 96.0],
  ["M9", 377.08, 184.0], ["M9", 377.08, 190.0], ["M9", 377.08, 196.0], ["M9", 387.08, 184.0], ["M9", 387.08, 190.0], ["M9", 387.08, 196.0],
  ["M9", 377.08, 284.0], ["M9", 377.08, 290.0], ["M9", 377.08, 296.0], ["M9", 387.08, 284.0], ["M9", 387.08, 290.0], ["M9", 387.08, 296.0],
  ["M9", 427.08, 34.0], ["M9", 427.08, 40.0], ["M9", 427.08, 46.0], ["M9", 437.08, 34.0], ["M9", 437.08, 40.0], ["M9", 437.08, 46.0],
  ["M9", 427.08, 134.0], ["M9", 427.08, 140.0], ["M9", 427.08, 146.0], ["M9", 437.08, 134.0], ["M9", 437.08, 140.0], ["M9", 437.08, 146.0],
  ["M9", 427.08, 234.0], ["M9", 427.08, 240.0], ["M9", 427.08, 246.0], ["M9", 437.08, 234.0], ["M9", 437.08, 240.0], ["M9", 437.08, 246.0],
  ["M9", 477.08, 84.0], ["M9", 477.08, 90.0], ["M9", 477.08, 96.0], ["M9", 487.08, 84.0], ["M9", 487.08, 90.0], ["M9", 487.08, 96.0],
  ["M9", 477.08, 184.0], ["M9", 477.08, 190.0], ["M9", 477.08, 196.0], ["M9", 487.08, 184.0], ["M9", 487.08, 190.0], ["M9", 487.08, 196.0],
  ["M9", 477.08, 284.0], ["M9", 477.08, 290.0], ["M9", 477.08, 296.0], ["M9", 487.08, 284.0], ["M9", 487.08, 290.0], ["M9", 487.08, 296.0],
  ["M9", 527.08, 34.0], ["M9", 527.08, 40.0], ["M9", 527.08, 46.0], ["M9", 537.08, 34.0], ["M9", 537.08, 40.0], ["M9", 537.08, 46.0],
  ["M9", 527.08, 134.0], ["M9", 527.08, 140.0], ["M9", 527.08, 146.0], ["M9", 537.08, 134.0], ["M9", 537.08, 140.0], ["M9", 537.08, 146.0],
  ["M9", 527.08, 234.0], ["M9", 527.08, 240.0], ["M9", 527.08, 246.0], ["M9", 537.08, 234.0], ["M9", 537.08, 240.0], ["M9", 537.08, 246.0],
  ["M9", 577.08, 84.0], ["M9", 577.08, 90.0], ["M9", 577.08, 96.0], ["M9", 587.08, 84.0], ["M9", 587.08, 90.0], ["M9", 587.08, 96.0],
  ["M9", 577.08, 184.0], ["M9", 577.08, 190.0], ["M9", 577.08, 196.0], ["M9", 587.08, 184.0], ["M9", 587.08, 190.0], ["M9", 587.08, 196.0],
  ["M9", 577.08, 284.0], ["M9", 577.08, 290.0], ["M9", 577.08, 296.0], ["M9", 587.08, 284.0], ["M9", 587.08, 290.0], ["M9", 587.08, 296.0],
  ["M9", 627.08, 34.0], ["M9", 627.08, 40.0], ["M9", 627.08, 46.0], ["M9", 637.08, 34.0], ["M9", 637.08, 40.0], ["M9", 637.08, 46.0],
  ["M9", 627.08, 134.0], ["M9", 627.08, 140.0], ["M9", 627.08, 146.0], ["M9", 637.08, 134.0], ["M9", 637.08, 140.0], ["M9", 637.08, 146.0],
  ["M9", 627.08, 234.0], ["M9", 627.08, 240.0], ["M9", 627.08, 246.0], ["M9", 637.08, 234.0], ["M9", 637.08, 240.0], ["M9", 637.08, 246.0],
  ["M9", 677.08, 84.0], ["M9", 677.08, 90.0], ["M9", 677.08, 96.0], ["M9", 687.08, 84.0], ["M9", 687.08, 90.0], ["M9", 687.08, 96.0],
  ["M9", 677.08, 184.0], ["M9", 677.08, 190.0], ["M9", 677.08, 196.0], ["M9", 687.08, 184.0], ["M9", 687.08, 190.0], ["M9", 687.08, 196.0],
  ["M9", 677.08, 284.0], ["M9", 677.08, 290.0], ["M9", 677.08, 296.0], ["M9", 687.08, 284.0], ["M9", 687.08, 290.0], ["M9", 687.08, 296.0],
  ["M9", 727.08, 34.0], ["M9", 727.08, 40.0], ["M9", 727.08, 46.0], ["M9", 737.08, 34.0], ["M9", 737.08, 40.0], ["M9", 737.08, 46.0],
  ["M9", 727.08, 134.0], ["M9", 727.08, 140.0], ["M9", 727.08, 146.0], ["M9", 737.08, 134.0], ["M9", 737.08, 140.0], ["M9", 737.08, 146.0],
  ["M9", 727.08, 234.0], ["M9", 727.08, 240.0], ["M9", 727.08, 246.0], ["M9", 737.08, 234.0], ["M9", 737.08, 240.0], ["M9", 737.08, 246.0],
  ["M9", 777.08, 84.0], ["M9", 777.08, 90.0], ["M9", 777.08, 96.0], ["M9", 787.08, 84.0], ["M9", 787.08, 90.0], ["M9", 787.08, 96.0],
  ["M9", 777.08, 184.0], ["M9", 777.08, 190.0], ["M9", 777.08, 196.0], ["M9", 787.08, 184.0], ["M9", 787.08, 190.0], ["M9", 787.08, 196.0],
  ["M9", 777.08, 284.0], ["M9", 777.08, 290.0], ["M9", 777.08, 296.0], ["M9", 787.08, 284.0], ["M9", 787.08, 290.0], ["M9", 787.08, 296.0],
]
sources.VSS = [
  ["M9", 22.08, 84.0], ["M9", 22.08, 90.0], ["M9", 22.08, 96.0], ["M9", 32.08, 84.0], ["M9", 32.08, 90.0], ["M9", 32.08, 96.0],
  ["M9", 22.08, 184.0], ["M9", 22.08, 190.0], ["M9", 22.08, 196.0], ["M9", 32.08, 184.0], ["M9", 32.08, 190.0], ["M9", 32.08, 196.0],
  ["M9", 22.08, 284.0], ["M9", 22.08, 290.0], ["M9", 22.08, 296.0], ["M9", 32.08, 284.0], ["M9", 32.08, 290.0], ["M9", 32.08, 296.0],
  ["M9", 72.08, 34.0], ["M9", 72.08, 40.0], ["M9", 72.08, 46.0], ["M9", 82.08, 34.0], ["M9", 82.08, 40.0], ["M9", 82.08, 46.0],
  ["M9", 72.08, 134.0], ["M9", 72.08, 140.0], ["M9", 72.08, 146.0], ["M9", 82.08, 134.0], ["M9", 82.08, 140.0], ["M9", 82.08, 146.0],
  ["M9", 72.08, 234.0], ["M9", 72.08, 240.0], ["M9", 72.08, 246.0], ["M9", 82.08, 234.0], ["M9", 82.08, 240.0], ["M9", 82.08, 246.0],
  ["M9", 122.08, 84.0], ["M9", 122.08, 90.0], ["M9", 122.08, 96.0], ["M9", 132.08, 84.0], ["M9", 132.08, 90.0], ["M9", 132.08, 96.0],
  ["M9", 122.08, 184.0], ["M9", 122.08, 190.0], ["M9", 122.08, 196.0], ["M9", 132.08, 184.0], ["M9", 132.08, 190.0], ["M9", 132.08, 196.0],
  ["M9", 122.08, 284.0], ["M9", 122.08, 290.0], ["M9", 122.08, 296.0], ["M9", 132.08, 284.0], ["M9", 132.08, 290.0], ["M9", 132.08, 296.0],
  ["M9", 172.08, 34.0], ["M9", 172.08, 40.0], ["M9", 172.08, 46.0], ["M9", 182.08, 34.0], ["M9", 182.08, 40.0], ["M9", 182.08, 46.0],
  ["M9", 172.08, 134.0], ["M9", 172.08, 140.0], ["M9", 172.08, 146.0], ["M9", 182.08, 134.0], ["M9", 182.08, 140.0], ["M9", 182.08, 146.0],
  ["M9", 172.08, 234.0], ["M9", 172.08, 240.0], ["M9", 172.08, 246.0], ["M9", 182.08, 234.0], ["M9", 182.08, 240.0], ["M9", 182.08, 246.0],
  ["M9", 222.08, 84.0], ["M9", 222.08, 90.0], ["M9", 222.08, 96.0], ["M9", 232.08, 84.0], ["M9", 232.08, 90.0], ["M9", 232.08, 96.0],
  ["M9", 222.08, 184.0], ["M9", 222.08, 190.0], ["M9", 222.08, 196.0], ["M9", 232.08, 184.0], ["M9", 232.08, 190.0], ["M9", 232.08, 196.0],
  ["M9", 222.08, 284.0], ["M9", 222.08, 290.0], ["M9", 222.08, 296.0], ["M9", 232.08, 284.0], ["M9", 232.08, 290.0], ["M9", 232.08, 296.0],
  ["M9", 272.08, 34.0], ["M9", 272.08, 40.0], ["M9", 272.08, 46.0], ["M9", 282.08, 34.0], ["M9", 282.08, 40.0], ["M9", 282.08, 46.0],
  ["M9", 272.08, 134.0], ["M9", 272.08, 140.0], ["M9", 272.08, 146.0], ["M9", 282.08, 134.0], ["M9", 282.08, 140.0], ["M9", 282.08, 146.0],
  ["M9", 272.08, 234.0], ["M9", 272.08, 240.0], ["M9", 272.08, 246.0], ["M9", 282.08, 234.0], ["M9", 282.08, 240.0], ["M9", 282.08, 246.0],
  ["M9", 322.08, 84.0], ["M9", 322.08, 90.0], ["M9", 322.08, 96.0], ["M9", 332.08, 84.0], ["M9", 332.08, 90.0], ["M9", 332.08, 96.0],
  ["M9", 322.08, 184.0], ["M9", 322.08, 190.0], ["M9", 322.08, 196.0], ["M9", 332.08, 184.0], ["M9", 332.08, 190.0], ["M9", 332.08, 196.0],
  ["M9", 322.08, 284.0], ["M9", 322.08, 290.0], ["M9", 322.08, 296.0], ["M9", 332.08, 284.0], ["M9", 332.08, 290.0], ["M9", 332.08, 296.0],
  ["M9", 372.08, 34.0], ["M9", 372.08, 40.0], ["M9", 372.08, 46.0], ["M9", 382.08, 34.0], ["M9", 382.08, 40.0], ["M9", 382.08, 46.0],
  ["M9", 372.08, 134.0], ["M9", 372.08, 140.0], ["M9", 372.08, 146.0], ["M9", 382.08, 134.0], ["M9", 382.08, 140.0], ["M9", 382.08, 146.0],
  ["M9", 372.08, 234.0], ["M9", 372.08, 240.0], ["M9", 372.08, 246.0], ["M9", 382.08, 234.0], ["M9", 382.08, 240.0], ["M9", 382.08, 246.0],
  ["M9", 422.08, 84.0], ["M9", 422.08, 90.0], ["M9", 422.08, 96.0], ["M9", 432.08, 84.0], ["M9", 432.08, 90.0], ["M9", 432.08, 96.0],
  ["M9", 422.08, 184.0], ["M9", 422.08, 190.0], ["M9", 422.08, 196.0], ["M9", 432.08, 184.0], ["M9", 432.08, 190.0], ["M9", 432.08, 196.0],
  ["M9", 422.08, 284.0], ["M9", 422.08, 290.0], ["M9", 422.08, 296.0], ["M9", 432.08, 284.0], ["M9", 432.08, 290.0], ["M9", 432.08, 296.0],
  ["M9", 472.08, 34.0], ["M9", 472.08, 40.0], ["M9", 472.08, 46.0], ["M9", 482.08, 34.0], ["M9", 482.08, 40.0], ["M9", 482.08, 46.0],
  ["M9", 472.08, 134.0], ["M9", 472.08, 140.0], ["M9", 472.08, 146.0], ["M9", 482.08, 134.0], ["M9", 482.08, 140.0], ["M9", 482.08, 146.0],
  ["M9", 472.08, 234.0], ["M9", 472.08, 240.0], ["M9", 472.08, 246.0], ["M9", 482.08, 234.0], ["M9", 482.08, 240.0], ["M9", 482.08, 246.0],
  ["M9", 522.08, 84.0], ["M9", 522.08, 90.0], ["M9", 522.08, 96.0], ["M9", 532.08, 84.0], ["M9", 532.08, 90.0], ["M9", 532.08, 96.0],
  ["M9", 522.08, 184.0], ["M9", 522.08, 190.0], ["M9", 522.08, 196.0], ["M9", 532.08, 184.0], ["M9", 532.08, 190.0], ["M9", 532.08, 196.0],
  ["M9", 522.08, 284.0], ["M9", 522.08, 290.0], ["M9", 522.08, 296.0], ["M9", 532.08, 284.0], ["M9", 532.08, 290.0], ["M9", 532.08, 296.0],
  ["M9", 572.08, 34.0], ["M9", 572.08, 40.0], ["M9", 572.08, 46.0], ["M9", 582.08, 34.0], ["M9", 582.08, 40.0], ["M9", 582.08, 46.0],
  ["M9", 572.08, 134.0], ["M9", 572.08, 140.0], ["M9", 572.08, 146.0], ["M9", 582.08, 134.0], ["M9", 582.08, 140.0], ["M9", 582.08, 146.0],
  ["M9", 572.08, 234.0], ["M9", 572.08, 240.0], ["M9", 572.08, 246.0], ["M9", 582.08, 234.0], ["M9", 582.08, 240.0], ["M9", 582.08, 246.0],
  ["M9", 622.08, 84.0], ["M9", 622.08, 90.0], ["M9", 622.08, 96.0], ["M9", 632.08, 84.0], ["M9", 632.08, 90.0], ["M9", 632.08, 96.0],
  ["M9", 622.08, 184.0], ["M9", 622.08, 190.0], ["M9", 622.08, 196.0], ["M9", 632.08, 184.0], ["M9", 632.08, 190.0], ["M9", 632.08, 196.0],
  ["M9", 622.08, 284.0], ["M9", 622.08, 290.0], ["M9", 622.08, 296.0], ["M9", 632.08, 284.0], ["M9", 632.08, 290.0], ["M9", 632.08, 296.0],
  ["M9", 672.08, 34.0], ["M9", 672.08, 40.0], ["M9", 672.08, 46.0], ["M9", 682.08, 34.0], ["M9", 682.08, 40.0], ["M9", 682.08, 46.0],
  ["M9", 672.08, 134.0], ["M9", 672.08, 140.0], ["M9", 672.08, 146.0], ["M9", 682.08, 134.0], ["M9", 682.08, 140.0], ["M9", 682.08, 146.0],
  ["M9", 672.08, 234.0], ["M9", 672.08, 240.0], ["M9", 672.08, 246.0], ["M9", 682.08, 234.0], ["M9", 682.08, 240.0], ["M9", 682.08, 246.0],
  ["M9", 722.08, 84.0], ["M9", 722.08, 90.0], ["M9", 722.08, 96.0], ["M9", 732.08, 84.0], ["M9", 732.08, 90.0], ["M9", 732.08, 96.0],
  ["M9", 722.08, 184.0], ["M9", 722.08, 190.0], ["M9", 722.08, 196.0], ["M9", 732.08, 184.0], ["M9", 732.08, 190.0], ["M9", 732.08, 196.0],
  ["M9", 722.08, 284.0], ["M9", 722.08, 290.0], ["M9", 722.08, 296.0], ["M9", 732.08, 284.0], ["M9", 732.08, 290.0], ["M9", 732.08, 296.0],
  ["M9", 772.08, 34.0], ["M9", 772.08, 40.0], ["M9", 772.08, 46.0], ["M9", 782.08, 34.0], ["M9", 782.08, 40.0], ["M9", 782.08, 46.0],
  ["M9", 772.08, 134.0], ["M9", 772.08, 140.0], ["M9", 772.08, 146.0], ["M9", 782.08, 134.0], ["M9", 782.08, 140.0], ["M9", 782.08, 146.0],
  ["M9", 772.08, 234.0], ["M9", 772.08, 240.0], ["M9", 772.08, 246.0], ["M9", 782.08, 234.0], ["M9", 782.08, 240.0], ["M9", 782.08, 246.0],
]
