Top floorplan and first route
=============================

The placed top of the trial overflowed 44,506 tracks at its first global route,
all of it around the spine centre and in the channel between south slices 5
and 6. We changed the floorplan in steps and judged each at global route of
the placed top (``make groute-kva_top``, no layer adjustment, before any clock
tree), then took the best through the clock tree, global route with the flow's
settings and a first detailed route. The slices came from their routed views
of the session's slice build. Runs were made at commits between ea33eb1 and
f0e79d9, in private build folders.

Floorplan at global route
-------------------------

.. list-table::
   :header-rows: 1

   * - step
     - overflow
     - where it gathered
   * - trial (35 um spine, every centre unit in one 305 um box)
     - 44,506
     - spine centre M4 142%, centre south channel 755%
   * - each slice's request queue in a strip under its request pins
     - 62,140
     - 25,000 in the centre south channel, where timing repair had put the buffers of the south margin's long nets
   * - no rows in the channels between slices
     - 67,368
     - spine and south margin around x = 400 um, south band
   * - pipe pins spread under the two middle south slices, arrival registers in strips above their pipe's pins
     - 41,012
     - horizontal, spine between x = 350 and 500 um, all layers
   * - spine of 50 um, centre box over the two middle slices
     - 2
     - none

The crossbars set the spine's width. Across its middle run the four pipes'
heads (780 wires) and the result buses of the slices on the far side of the
result arbiters (about 800), which the plan had put on the ceded bands. The
router kept them in the spine, where 35 um gives 1,276 tracks on M4 and M6.
At 50 um the first global route was clean, and the placed setup slack was
+18 ps (before: -41.8 ps).

Clock tree
----------

* With the clock multiplexer left to the placer, it stood at one end of the
  centre box and the tree's mean latency was 928 ps at SS. Fixed at the middle
  of the spine, it fell to 626 ps.
* The tree builder reads each slice's insertion from its view (234 to 296 ps at
  SS) and clocked the slice pins 240 to 290 ps before the top's registers. At the
  clock tree stage the slices' registers stood within 30 ps of the top's mean.
* The spread of clock arrival over the top's registers and the slice pins
  (which stand about 265 ps early on purpose) was 310 ps at the clock tree
  stage. Routed on M4 to M7 and estimated on M5, it read 667 ps after global
  route. On M6 and M7 only, with levels balanced across the clock gates, it read
  486 ps (685 ps once repair had run). The registers behind the queues' clock
  gates come last, and the gates' own clock pins first, so the gates' enables
  miss by up to 540 ps.

Global and detailed route
-------------------------

.. list-table::
   :header-rows: 1

   * - build
     - overflow
     - setup WNS before repair
     - after repair
     - cells after repair
   * - placement density 0.60, clock M4 to M7
     - 5,124
     - -507 ps
     - -517 ps
     - 101,268
   * - density 0.40, clock M6 and M7
     - 826
     - -390 ps
     - -494 ps
     - 102,099
   * - density 0.35, today's RTL
     - 4,584
     - -391 ps
     - -739 ps
     - 111,398, of them 29,784 hold buffers

Repair at global route made every build worse, so the top's flow now skips it
(``FLOW_GROUTE_REPAIR=0``). The detailed route of the second build had 301,187
violations after its third round, and 164,000 of the 179,000 that the router
wrote out lay in the spine between x = 350 and 500 um, mostly shorts and
end-of-line spacing on M2 and M4. We stopped it there.

Open
----

* The top's clock tree. Its skew after routing, and the clock gates' early
  clocks, are what the setup misses come from.
* The crowding at the spine centre in detailed routing.
* The top's detailed route is bounded to 12 rounds in the flow, so that the
  first pass ends with its violations counted.
