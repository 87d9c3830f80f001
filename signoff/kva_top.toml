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
# Bumps stand on a 50 um checkerboard from (30, 40). Each is fed under its 16 um pad at the middle
# of every M9 strap of its rail there. The straps are 4 um wide on a 10 um pitch, with the first
# VDD strap centred 4.08 um and the first VSS strap 9.08 um from the die's west edge.
sources.VDD = [
  ["M9", 24.08, 34.0], ["M9", 24.08, 40.0], ["M9", 24.08, 46.0], ["M9", 34.08, 34.0], ["M9", 34.08, 40.0], ["M9", 34.08, 46.0],
  ["M9", 24.08, 134.0], ["M9", 24.08, 140.0], ["M9", 24.08, 146.0], ["M9", 34.08, 134.0], ["M9", 34.08, 140.0], ["M9", 34.08, 146.0],
  ["M9", 24.08, 234.0], ["M9", 24.08, 240.0], ["M9", 24.08, 246.0], ["M9", 34.08, 234.0], ["M9", 34.08, 240.0], ["M9", 34.08, 246.0],
  ["M9", 74.08, 84.0], ["M9", 74.08, 90.0], ["M9", 74.08, 96.0], ["M9", 84.08, 84.0], ["M9", 84.08, 90.0], ["M9", 84.08, 96.0],
  ["M9", 74.08, 184.0], ["M9", 74.08, 190.0], ["M9", 74.08, 196.0], ["M9", 84.08, 184.0], ["M9", 84.08, 190.0], ["M9", 84.08, 196.0],
  ["M9", 74.08, 284.0], ["M9", 74.08, 290.0], ["M9", 74.08, 296.0], ["M9", 84.08, 284.0], ["M9", 84.08, 290.0], ["M9", 84.08, 296.0],
  ["M9", 124.08, 34.0], ["M9", 124.08, 40.0], ["M9", 124.08, 46.0], ["M9", 134.08, 34.0], ["M9", 134.08, 40.0], ["M9", 134.08, 46.0],
  ["M9", 124.08, 134.0], ["M9", 124.08, 140.0], ["M9", 124.08, 146.0], ["M9", 134.08, 134.0], ["M9", 134.08, 140.0], ["M9", 134.08, 146.0],
  ["M9", 124.08, 234.0], ["M9", 124.08, 240.0], ["M9", 124.08, 246.0], ["M9", 134.08, 234.0], ["M9", 134.08, 240.0], ["M9", 134.08, 246.0],
  ["M9", 174.08, 84.0], ["M9", 174.08, 90.0], ["M9", 174.08, 96.0], ["M9", 184.08, 84.0], ["M9", 184.08, 90.0], ["M9", 184.08, 96.0],
  ["M9", 174.08, 184.0], ["M9", 174.08, 190.0], ["M9", 174.08, 196.0], ["M9", 184.08, 184.0], ["M9", 184.08, 190.0], ["M9", 184.08, 196.0],
  ["M9", 174.08, 284.0], ["M9", 174.08, 290.0], ["M9", 174.08, 296.0], ["M9", 184.08, 284.0], ["M9", 184.08, 290.0], ["M9", 184.08, 296.0],
  ["M9", 224.08, 34.0], ["M9", 224.08, 40.0], ["M9", 224.08, 46.0], ["M9", 234.08, 34.0], ["M9", 234.08, 40.0], ["M9", 234.08, 46.0],
  ["M9", 224.08, 134.0], ["M9", 224.08, 140.0], ["M9", 224.08, 146.0], ["M9", 234.08, 134.0], ["M9", 234.08, 140.0], ["M9", 234.08, 146.0],
  ["M9", 224.08, 234.0], ["M9", 224.08, 240.0], ["M9", 224.08, 246.0], ["M9", 234.08, 234.0], ["M9", 234.08, 240.0], ["M9", 234.08, 246.0],
  ["M9", 274.08, 84.0], ["M9", 274.08, 90.0], ["M9", 274.08, 96.0], ["M9", 284.08, 84.0], ["M9", 284.08, 90.0], ["M9", 284.08, 96.0],
  ["M9", 274.08, 184.0], ["M9", 274.08, 190.0], ["M9", 274.08, 196.0], ["M9", 284.08, 184.0], ["M9", 284.08, 190.0], ["M9", 284.08, 196.0],
  ["M9", 274.08, 284.0], ["M9", 274.08, 290.0], ["M9", 274.08, 296.0], ["M9", 284.08, 284.0], ["M9", 284.08, 290.0], ["M9", 284.08, 296.0],
  ["M9", 324.08, 34.0], ["M9", 324.08, 40.0], ["M9", 324.08, 46.0], ["M9", 334.08, 34.0], ["M9", 334.08, 40.0], ["M9", 334.08, 46.0],
  ["M9", 324.08, 134.0], ["M9", 324.08, 140.0], ["M9", 324.08, 146.0], ["M9", 334.08, 134.0], ["M9", 334.08, 140.0], ["M9", 334.08, 146.0],
  ["M9", 324.08, 234.0], ["M9", 324.08, 240.0], ["M9", 324.08, 246.0], ["M9", 334.08, 234.0], ["M9", 334.08, 240.0], ["M9", 334.08, 246.0],
  ["M9", 374.08, 84.0], ["M9", 374.08, 90.0], ["M9", 374.08, 96.0], ["M9", 384.08, 84.0], ["M9", 384.08, 90.0], ["M9", 384.08, 96.0],
  ["M9", 374.08, 184.0], ["M9", 374.08, 190.0], ["M9", 374.08, 196.0], ["M9", 384.08, 184.0], ["M9", 384.08, 190.0], ["M9", 384.08, 196.0],
  ["M9", 374.08, 284.0], ["M9", 374.08, 290.0], ["M9", 374.08, 296.0], ["M9", 384.08, 284.0], ["M9", 384.08, 290.0], ["M9", 384.08, 296.0],
  ["M9", 424.08, 34.0], ["M9", 424.08, 40.0], ["M9", 424.08, 46.0], ["M9", 434.08, 34.0], ["M9", 434.08, 40.0], ["M9", 434.08, 46.0],
  ["M9", 424.08, 134.0], ["M9", 424.08, 140.0], ["M9", 424.08, 146.0], ["M9", 434.08, 134.0], ["M9", 434.08, 140.0], ["M9", 434.08, 146.0],
  ["M9", 424.08, 234.0], ["M9", 424.08, 240.0], ["M9", 424.08, 246.0], ["M9", 434.08, 234.0], ["M9", 434.08, 240.0], ["M9", 434.08, 246.0],
  ["M9", 474.08, 84.0], ["M9", 474.08, 90.0], ["M9", 474.08, 96.0], ["M9", 484.08, 84.0], ["M9", 484.08, 90.0], ["M9", 484.08, 96.0],
  ["M9", 474.08, 184.0], ["M9", 474.08, 190.0], ["M9", 474.08, 196.0], ["M9", 484.08, 184.0], ["M9", 484.08, 190.0], ["M9", 484.08, 196.0],
  ["M9", 474.08, 284.0], ["M9", 474.08, 290.0], ["M9", 474.08, 296.0], ["M9", 484.08, 284.0], ["M9", 484.08, 290.0], ["M9", 484.08, 296.0],
  ["M9", 524.08, 34.0], ["M9", 524.08, 40.0], ["M9", 524.08, 46.0], ["M9", 534.08, 34.0], ["M9", 534.08, 40.0], ["M9", 534.08, 46.0],
  ["M9", 524.08, 134.0], ["M9", 524.08, 140.0], ["M9", 524.08, 146.0], ["M9", 534.08, 134.0], ["M9", 534.08, 140.0], ["M9", 534.08, 146.0],
  ["M9", 524.08, 234.0], ["M9", 524.08, 240.0], ["M9", 524.08, 246.0], ["M9", 534.08, 234.0], ["M9", 534.08, 240.0], ["M9", 534.08, 246.0],
  ["M9", 574.08, 84.0], ["M9", 574.08, 90.0], ["M9", 574.08, 96.0], ["M9", 584.08, 84.0], ["M9", 584.08, 90.0], ["M9", 584.08, 96.0],
  ["M9", 574.08, 184.0], ["M9", 574.08, 190.0], ["M9", 574.08, 196.0], ["M9", 584.08, 184.0], ["M9", 584.08, 190.0], ["M9", 584.08, 196.0],
  ["M9", 574.08, 284.0], ["M9", 574.08, 290.0], ["M9", 574.08, 296.0], ["M9", 584.08, 284.0], ["M9", 584.08, 290.0], ["M9", 584.08, 296.0],
  ["M9", 624.08, 34.0], ["M9", 624.08, 40.0], ["M9", 624.08, 46.0], ["M9", 634.08, 34.0], ["M9", 634.08, 40.0], ["M9", 634.08, 46.0],
  ["M9", 624.08, 134.0], ["M9", 624.08, 140.0], ["M9", 624.08, 146.0], ["M9", 634.08, 134.0], ["M9", 634.08, 140.0], ["M9", 634.08, 146.0],
  ["M9", 624.08, 234.0], ["M9", 624.08, 240.0], ["M9", 624.08, 246.0], ["M9", 634.08, 234.0], ["M9", 634.08, 240.0], ["M9", 634.08, 246.0],
  ["M9", 674.08, 84.0], ["M9", 674.08, 90.0], ["M9", 674.08, 96.0], ["M9", 684.08, 84.0], ["M9", 684.08, 90.0], ["M9", 684.08, 96.0],
  ["M9", 674.08, 184.0], ["M9", 674.08, 190.0], ["M9", 674.08, 196.0], ["M9", 684.08, 184.0], ["M9", 684.08, 190.0], ["M9", 684.08, 196.0],
  ["M9", 674.08, 284.0], ["M9", 674.08, 290.0], ["M9", 674.08, 296.0], ["M9", 684.08, 284.0], ["M9", 684.08, 290.0], ["M9", 684.08, 296.0],
  ["M9", 724.08, 34.0], ["M9", 724.08, 40.0], ["M9", 724.08, 46.0], ["M9", 734.08, 34.0], ["M9", 734.08, 40.0], ["M9", 734.08, 46.0],
  ["M9", 724.08, 134.0], ["M9", 724.08, 140.0], ["M9", 724.08, 146.0], ["M9", 734.08, 134.0], ["M9", 734.08, 140.0], ["M9", 734.08, 146.0],
  ["M9", 724.08, 234.0], ["M9", 724.08, 240.0], ["M9", 724.08, 246.0], ["M9", 734.08, 234.0], ["M9", 734.08, 240.0], ["M9", 734.08, 246.0],
  ["M9", 774.08, 84.0], ["M9", 774.08, 90.0], ["M9", 774.08, 96.0], ["M9", 784.08, 84.0], ["M9", 784.08, 90.0], ["M9", 784.08, 96.0],
  ["M9", 774.08, 184.0], ["M9", 774.08, 190.0], ["M9", 774.08, 196.0], ["M9", 784.08, 184.0], ["M9", 784.08, 190.0], ["M9", 784.08, 196.0],
  ["M9", 774.08, 284.0], ["M9", 774.08, 290.0], ["M9", 774.08, 296.0], ["M9", 784.08, 284.0], ["M9", 784.08, 290.0], ["M9", 784.08, 296.0],
]
sources.VSS = [
  ["M9", 29.08, 84.0], ["M9", 29.08, 90.0], ["M9", 29.08, 96.0],
  ["M9", 29.08, 184.0], ["M9", 29.08, 190.0], ["M9", 29.08, 196.0],
  ["M9", 29.08, 284.0], ["M9", 29.08, 290.0], ["M9", 29.08, 296.0],
  ["M9", 79.08, 34.0], ["M9", 79.08, 40.0], ["M9", 79.08, 46.0],
  ["M9", 79.08, 134.0], ["M9", 79.08, 140.0], ["M9", 79.08, 146.0],
  ["M9", 79.08, 234.0], ["M9", 79.08, 240.0], ["M9", 79.08, 246.0],
  ["M9", 129.08, 84.0], ["M9", 129.08, 90.0], ["M9", 129.08, 96.0],
  ["M9", 129.08, 184.0], ["M9", 129.08, 190.0], ["M9", 129.08, 196.0],
  ["M9", 129.08, 284.0], ["M9", 129.08, 290.0], ["M9", 129.08, 296.0],
  ["M9", 179.08, 34.0], ["M9", 179.08, 40.0], ["M9", 179.08, 46.0],
  ["M9", 179.08, 134.0], ["M9", 179.08, 140.0], ["M9", 179.08, 146.0],
  ["M9", 179.08, 234.0], ["M9", 179.08, 240.0], ["M9", 179.08, 246.0],
  ["M9", 229.08, 84.0], ["M9", 229.08, 90.0], ["M9", 229.08, 96.0],
  ["M9", 229.08, 184.0], ["M9", 229.08, 190.0], ["M9", 229.08, 196.0],
  ["M9", 229.08, 284.0], ["M9", 229.08, 290.0], ["M9", 229.08, 296.0],
  ["M9", 279.08, 34.0], ["M9", 279.08, 40.0], ["M9", 279.08, 46.0],
  ["M9", 279.08, 134.0], ["M9", 279.08, 140.0], ["M9", 279.08, 146.0],
  ["M9", 279.08, 234.0], ["M9", 279.08, 240.0], ["M9", 279.08, 246.0],
  ["M9", 329.08, 84.0], ["M9", 329.08, 90.0], ["M9", 329.08, 96.0],
  ["M9", 329.08, 184.0], ["M9", 329.08, 190.0], ["M9", 329.08, 196.0],
  ["M9", 329.08, 284.0], ["M9", 329.08, 290.0], ["M9", 329.08, 296.0],
  ["M9", 379.08, 34.0], ["M9", 379.08, 40.0], ["M9", 379.08, 46.0],
  ["M9", 379.08, 134.0], ["M9", 379.08, 140.0], ["M9", 379.08, 146.0],
  ["M9", 379.08, 234.0], ["M9", 379.08, 240.0], ["M9", 379.08, 246.0],
  ["M9", 429.08, 84.0], ["M9", 429.08, 90.0], ["M9", 429.08, 96.0],
  ["M9", 429.08, 184.0], ["M9", 429.08, 190.0], ["M9", 429.08, 196.0],
  ["M9", 429.08, 284.0], ["M9", 429.08, 290.0], ["M9", 429.08, 296.0],
  ["M9", 479.08, 34.0], ["M9", 479.08, 40.0], ["M9", 479.08, 46.0],
  ["M9", 479.08, 134.0], ["M9", 479.08, 140.0], ["M9", 479.08, 146.0],
  ["M9", 479.08, 234.0], ["M9", 479.08, 240.0], ["M9", 479.08, 246.0],
  ["M9", 529.08, 84.0], ["M9", 529.08, 90.0], ["M9", 529.08, 96.0],
  ["M9", 529.08, 184.0], ["M9", 529.08, 190.0], ["M9", 529.08, 196.0],
  ["M9", 529.08, 284.0], ["M9", 529.08, 290.0], ["M9", 529.08, 296.0],
  ["M9", 579.08, 34.0], ["M9", 579.08, 40.0], ["M9", 579.08, 46.0],
  ["M9", 579.08, 134.0], ["M9", 579.08, 140.0], ["M9", 579.08, 146.0],
  ["M9", 579.08, 234.0], ["M9", 579.08, 240.0], ["M9", 579.08, 246.0],
  ["M9", 629.08, 84.0], ["M9", 629.08, 90.0], ["M9", 629.08, 96.0],
  ["M9", 629.08, 184.0], ["M9", 629.08, 190.0], ["M9", 629.08, 196.0],
  ["M9", 629.08, 284.0], ["M9", 629.08, 290.0], ["M9", 629.08, 296.0],
  ["M9", 679.08, 34.0], ["M9", 679.08, 40.0], ["M9", 679.08, 46.0],
  ["M9", 679.08, 134.0], ["M9", 679.08, 140.0], ["M9", 679.08, 146.0],
  ["M9", 679.08, 234.0], ["M9", 679.08, 240.0], ["M9", 679.08, 246.0],
  ["M9", 729.08, 84.0], ["M9", 729.08, 90.0], ["M9", 729.08, 96.0],
  ["M9", 729.08, 184.0], ["M9", 729.08, 190.0], ["M9", 729.08, 196.0],
  ["M9", 729.08, 284.0], ["M9", 729.08, 290.0], ["M9", 729.08, 296.0],
  ["M9", 779.08, 34.0], ["M9", 779.08, 40.0], ["M9", 779.08, 46.0],
  ["M9", 779.08, 134.0], ["M9", 779.08, 140.0], ["M9", 779.08, 146.0],
  ["M9", 779.08, 234.0], ["M9", 779.08, 240.0], ["M9", 779.08, 246.0],
]
