Flat timing at the top's ports
==============================

On the routed top of top-close-1 run f (d820955, reproduced by ci-build-6) the top
alone met setup and hold in every mode, but flat timing across both levels
(``make flat-timing``) missed at the top's ports:

.. code-block:: text

   slack slow func: setup WNS -18.8 ps, TNS -673.1 ps, failing 123
   Startpoint: res_ready[2] (input port clocked by clk)
   Endpoint: g_result[2].u_output.count[0]$_DFF_P_
     718.1   ^ g_slice[0].u_slice/u_queue.g_entry[3].stored[37]$_DFF_P_/CLK   (reference pin)
   slack fast func: hold WNS -9.3 ps at res_lanes[374] from g_result[2].u_output.head_q[118]

Cause
-----

The port budgets count from the mean clock arrival of the registers. Alone, the
top's mean is that of its own 23,325 registers (651.9 ps at SS); flat, it is that
of all 107,381 registers and SRAM clock pins (666.5 ps), since the slices'
registers stand later than the top's (from 0 to 42 ps a slice). The reference pin
that stands for the mean is also chosen to suit both corners at once, and flat it
sits in a slice with no clock path in common with the port registers. Together
the flat reference came 37.6 ps later at SS (late) than the top's, and about 23
ps later at FF.

Reading the same ends in the top alone showed where the margin is. Of the 128
input ends whose setup slack was under 38 ps, none lacked the room: each had at
least 22 ps of hold slack at FF, and the worst input end (``count[0]``, +18.8 ps
setup) had 39.6 ps of hold slack while its path carried five hold buffers (160 ps
at SS) that the clock tree stage's hold repair had put there. The output ends
with the least hold slack (+14.0 ps) had at least 116 ps of setup slack.

Fix
---

The constraints take two flow margins (constraints, FLOW MARGINS): the pipe and
result inputs' setup budget grows by ``FLOW_PORT_SETUP_MARGIN`` and the outputs'
hold by ``FLOW_PORT_HOLD_MARGIN``. Without them, as sign-off, flat timing and the
flow's final report read the constraints, the budgets are the specification's.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - margins 45 ps setup, 30 ps hold
     - routed setup WNS ps
     - hold WNS ps SS / FF
     - flat setup / hold ps
     - cells
     - hold buffers
     - SLVT
   * - f (top-close-1, ci-build-6)
     - d820955, cf978f9
     - none
     - +9.7
     - +19.0 / +5.2
     - -18.8 / -9.3
     - 116,636
     - 4.60%
     - 18.6%
   * - a
     - ec9fadb, whole top flow
     - in every stage
     - -35.0
     - +17.5 / -6.9
     - -35.0 / -6.9
     - 126,980
     - 5.05%
     - 24.8%
   * - b
     - 7044702, run f's mended layout
     - in the ECO stage only
     - +5.4
     - +16.3 / +5.2
     - +5.4 / +5.2
     - 118,102
     - 4.85%
     - 18.5%

In run a the placement and the repairs before the ECO worked to the tighter
budgets throughout. The ports then met flat (the flat worst paths were the top's
own), but inside the top two crossings of the spine missed by 35.0 and 27.2 ps
(``g_slice[4].u_capture.out_tag`` to ``g_slice[7].u_capture.out_tag``, and an
ingress entry of pipe 3 to pipe 0's ``ready_q``), and the ECO stopped picking SLVT
cells at 24.8%. Not adopted.

In run b the margins apply in the ECO stage alone. It started from run f's mended
layout, which the same commits build up to that stage (the margins are zero
there), at -56.8 ps setup over 309 ends and -26.1 ps hold over 978 ends with the
margins in, and ended at +2.3 ps setup and +5.2 ps hold with them, in 618 s. The
finish stage then read the specification's budgets: setup +5.4 ps and hold +16.3
ps at SS and +5.2 ps at FF in func, mbist and tap, shift +391.2 and +5.2 ps, no
router violation. Flat timing (``make flat-timing`` on run b) passed in every mode
and corner, with skew across the levels of 109.7 ps at SS and 61.3 ps at FF. The
target checks passed except the listed scan hop (hold buffers 5.20% by the own
check, SLVT 18.5%, chains 2,915 to 2,916 flops). Adopted at 7044702.

Run b was built by hand from ci-build-6's databases up to the mended layout, with
the ECO run from the flow's script and the finish stage by make. The landing
check rebuilds it from a clean checkout; until then its figures stand for this
tree alone.

Excerpt: ``runs/excerpts/top-close-2.txt``.

Run b's netlists and hand-off
-----------------------------

On the run b tree we ran the project's checks that read the final databases:

- ``make equiv-kva_top``: both steps EQUIVALENT (32 s), the RTL against the
  synthesized netlist and that against the routed one.
- ``make ir-kva_top``: the top's own drop 1.650% of the supply at the workload
  power against its share of 1.9% (1.702% on run f), 550.8 mW on the workload.
- ``make scan-sim-routed``: 136 chains and 107,316 flops shifted and captured
  on the routed netlists of both levels; the broken chain and the flop fed by an
  SRAM output failed as they must.
- ``make tap-sim-routed``: TAP PASS through every instruction, MODE value and
  test mode entry and exit; the wrong instruction code failed with 19 errors.
- ``make bist-sim``: March C- on all 64 SRAMs through the TAP, done 2,563 cycles
  after the start in every slice with no fail flag; the stuck bit gave exactly
  its flag.
- ``make check-targets``: every check passed but the listed scan hop.
- ``make handoff HANDOFF_RUN=top-close-2-b``: 13 files for the slice and 14 for
  the top with their manifests (commit 7bc95de, clean); the hand-off constraints
  leave out the flow's port margins.
