First placement of both levels
==============================

The first pass of the flow through detailed placement at full size, with scan
flops swapped in after the floorplan and the chains stitched by location after
global placement. Timing is at the slow corner with ideal clocks.

Slice
-----

The only misses were the 16 chain-end lockup latches driving ``scan_out``::

  Startpoint: scan_lockup_13_38 (negative level-sensitive latch clocked by clk)
  Endpoint: scan_out[13] (output port clocked by clk)
     0.0  425.5  425.5   clock clk (fall edge)
    60.9  486.4 v scan_lockup_13_38/Q (DLLx3_ASAP7_75t_SL)
  -340.0  486.0   output external delay
                -1.2   slack (VIOLATED)

The lockup latch launches on the falling edge by design, and ``scan_out``
carries chain data only in shift, where it has its own 4 ns budget. In the
functional and MBIST modes the path was given a false path, with the output
delay kept so that every output stays constrained (commits 9c7c6a1, 2754f33).
The next placement met timing with +37.6 ps and the early sign-off on the
placed slice passed its lock, placement, sdc, constrained and exceptions
checks.

Top
---

The top missed by 555 ps, TNS -70,240 ps, nearly all of it recovery::

  Startpoint: u_reset_sync.second_stage$_DFF_PP0_
  Endpoint: slice_reset_n_q[5]$_DFF_PP0_ (recovery check against rising-edge clock clk)
   645.9   data arrival time
  -554.81  worst slack

The synchronized reset cleared about 650 registers spread over the 810 x 330 um
die within one cycle, and the kit's asynchronous-clear flop has no scan twin.
Every top unit now resets synchronously from a one-flop reset register of its
own, and only the ``pipe_ready`` and ``res_valid`` flops keep an asynchronous
clear (commit ee38647). The asynchronous flops fell from 653 to 94 (84 of them in
the TAP, which is not scanned).

.. list-table::
   :header-rows: 1

   * - level
     - WNS before, ps
     - WNS after, ps
     - cause
   * - slice
     - -1.2
     - +37.6
     - chain-end latch timed against a functional budget
   * - top
     - -555
     - -464
     - reset recovery across the die, then placement (trial-place-2)

Not checked in this run: clock trees, hold, routing, IR drop.
