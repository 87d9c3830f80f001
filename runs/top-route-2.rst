Top route, second floorplan
===========================

The top's first pass (ci-build-2) ended detailed routing with 1,485 violations
after its 12 rounds, 1,285 of them between x = 400 and 425 um at the mouth of
the channel between south slices 5 and 6, so extraction refused the layout.
About 230 two-pin nets of the repair's buffer chains ran from the south margin
up that channel to the spine, where they met the arrival registers, the west
end of slice 6's port strip and more buffers. We tried the changes below, each
from the floorplan through global route, and the promising ones through
detailed routing. The slices came from the ci-build-2 slice build. Runs were
made at commits 416c54d to 8bc92a3 in private build folders, at 8 threads.

Floorplan and estimates
-----------------------

.. list-table::
   :header-rows: 1

   * - change
     - global route overflow
     - detailed route
     - what we saw
   * - first pass (ci-build-2)
     - 3,994
     - 1,485 after 12 rounds
     - violations at the channel mouth
   * - estimates from the kit's extraction rules, channel capacity cut by 90% below M7
     - 40,846
     - not run
     - the same nets stayed in the channel
   * - margin below the channels kept free by splitting its rows
     - 1,141,146
     - not run
     - the port registers, placed row by row, all went to the east end of the margin
   * - margin and mouth blocked between the tap cells, wire values of the platform
     - 11,008
     - 26,803 at round 5, stopped
     - the margin east of the blocked stretch overflowed
   * - the same with estimates from the extraction rules
     - 20,275
     - stopped
     - clock mean latency 941 ps at SS after global route
   * - spine mouths kept free (12 um up, 6 um aside), margin as before
     - 1,461
     - 1,364 after 12 rounds, 66 and then 48 after two passes of 8 rounds
     - the flow's choice (8bc92a3)
   * - wider mouth (20 um aside, 16 um up), port strips at 30% density
     - 2,039
     - 3,086 at round 3, stopped
     - no gain over the narrow mouth

Router
------

* Routed again on the first pass's database with wires allowed off the tracks
  (``-spread_off_track``), the violations fell from 1,485 to 769 in three rounds
  and 647 in four. The flow now routes this way at the top.
* The router stalls near 1,000 violations from its sixth round on. A fresh call
  on the routed wires starts from large boxes again, and on the chosen floorplan
  the second call took 1,236 violations to 66 and a third to 48. The flow makes
  up to three such passes.
* Mending the markers of the first pass's database took 1,485 violations to
  1,340. The flow mends after its passes and counts the layout afresh.

Timing and clock
----------------

On the chosen floorplan, after the first 12 rounds and mending (1,236
violations left), extraction refused the layout and then ran with its faults
kept.

.. list-table::
   :header-rows: 1

   * - figure
     - global route (estimate)
     - extracted, faults kept
   * - setup WNS, SS
     - -391.9 ps, 5,285 ends
     - -280.5 ps, 3,835 ends
   * - hold WNS, SS / FF
     - -40.4 ps at FF
     - -21.2 ps / -5.8 ps
   * - clock insertion at the top's registers, SS
     - mean 671 ps
     - 313 to 650 ps, mean 608.5 ps
   * - hold buffers
     - 7.24% of cell area
     - 7.24% of cell area

* With estimates from the kit's extraction rules, the clock tree stage read
  -195 to -425 ps after repair instead of -127 ps, global route read -294 ps or
  worse, and the hold buffers rose to 9.3% to 10.8%, so the flow keeps the
  platform's wire values.
* Copying clock gates at the tree (``-clone_clock_gates``) copied none of the
  top's 60 gates, so it is not used.
* Evening out the tree on global routes (``repair_clock_tree``) moved setup
  from -391.9 to -384.8 ps. Not adopted.

Not checked here: the sign-off's own DRC and LVS of these layouts, and timing
after the extra passes (the passes ran outside the flow on a copy).
