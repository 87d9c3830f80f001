First routed slice and its sign-off run
=======================================

The slice was taken past placement for the first time: clock tree, repair in
every mode at both corners, global and detailed routing, fill, and a GDS merged
with the kit's cells and the SRAM views (flow commit 8551767, placement scripts
of 2754f33, in a build folder of its own). One whole sign-off run followed.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow, ps
     - hold, fast, ps
     - other
   * - clock tree, before repair
     - -35.8
     - -40.4
     - TNS -379 ps setup, -10.6 ns hold
   * - clock tree, repaired
     - +0.1
     - +10.1
     - 986 hold buffers (1.2% of cell area)
   * - global route
     - +22.9
     - +11.9
     - 34 gcell edges over the adjusted capacity, all with free tracks
   * - detailed route, extracted
     - +32.1
     - +6.9
     - 0 router violations, no M6 signal in the ceded band

Register skew came out at 32 ps at the slow corner (limit 60 ps) with 284 to
316 ps of insertion. The SRAM clock pins hang on the register tree, 8 to 18 ps
from the registers' mean arrival.

A later placement broke this: the top's rule that fixes the registers beside
the pipe and result pins before global placement also matched the slice's
``res_`` ports, and that slice overflowed 20,858 tracks at global route and left
59,658 violations after detailed routing. The rule now applies to the top alone
(commit d80166e), and the slice routes again with no violation, setup +20 ps and
hold +8.7 ps after extraction.

Sign-off run
------------

``signoff run signoff/kva_slice.toml`` on that layout gave ``SIGNOFF FAIL`` with
24 checks passed, among them bench, coverage (100% of lines and branches),
mutants (26 of 30, 20 of 20 in control), gate simulation, equivalence, RTL
equivalence, crossings, routing, LVS, slack, clocks and the constraint checks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack
     - +42.3 ps
     - 0
   * - hold slack
     - +6.7 ps
     - 0
   * - clock skew
     - 36.7 ps
     - 60 ps
   * - clock slew
     - 31 ps
     - 60 ps
   * - utilization
     - 61.8%
     - 63%
   * - workload power
     - 85.3 mW
     -

Five checks failed::

  FAIL   structure
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
  FAIL   ir
          fail drop/VDD: 0.52714 % (at most 0.5), 3.69 mV at rebuffer1621 (48.654, 3.51)
  FAIL   drc
          fail rule/M4.S.2: 66 of 'Min. horizontal spacing between M4 : 40nm' at (147.36, 47.58) ...
  FAIL   electrical
          fail port_buffers: 62 ports meet logic with no buffer or pad between: cfg_addr[0], ...
  ERROR  record
          error run: runs/signoff.csv has no row for kva_slice: run once with --record, and commit it

* structure: the slice's ``test_mode`` pin was read by nothing. The SRAM wrappers
  now hold chip enable low for the whole scan test with it (commit f84572d).
  Not yet confirmed by a new run.
* ir: the band's drop with the workload's own activity, 0.527% against 0.5%,
  under the band's sparse M6 straps (the first IR run's finding, R13).
* drc: all 66 markers sit at SRAM pin edges. The merge draws each SRAM from its
  LEF, whose 24 nm pins lie 24 nm from an M4 supply stripe against the deck's
  40 nm. Drawing only the SRAMs' signal pins, or leaving the cells empty, is the
  next try, with LVS checked again.
* electrical: the flow buffers no port. ``buffer_ports`` before global placement
  was tried once and moved the slice's longest scan hop to 41.9 um, so it needs
  the chain's hop check to follow it before it goes in.
* record: no figures recorded yet.

Full report lines: excerpts/slice-signoff-1.txt.

.. image:: img/kva_slice_routed.png
