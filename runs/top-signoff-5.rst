Fifth sign-off run of the top
=============================

A whole ``signoff run signoff/kva_top.toml`` from the project root of a checkout
of 7044702 with the locked limits beside it, on the top of top-close-2 run b and
the slice of ci-build-6. The slice's own run in the same build (slice-signoff-5)
had ended ``SIGNOFF PASS``. Nothing else heavy ran beside it, and it reached 22
of its checks, the first top run to reach drc, power, electrical, slack and ir.
It was stopped after 2 hours 54 minutes, while the clocks audit went through
its sessions one mode and corner at a time (about 8 minutes each), so that the
landing check could have the machine's memory. The checks clocks, sdc,
constrained, exceptions, levels, goals and record did not report, and no
report.json was written.

Passed: lock, size, structure, design, equiv (6 of 6), bench (16 of 16),
coverage, rtl (7 of 7), gatesim (24 of 24), crossings (12 of 12), mutants, lvs
(7 of 7), grid, placement, macros, drc (3 of 3, on 624 of the die's 3,116
windows), power, parasitics, corners and slack (84 of 84). Frozen, rebuilt and
antenna were not applicable.

Failed:

.. code-block:: text

   FAIL  electrical   12 of 25 items passed
        fail slew/func/SS: 1 pins over; worst rebuffer66293/A 0.3424 ns (at most 0.32)
        ... the same pin in every mode at SS, TT and FF ...
        and 1 more in report.json
   FAIL  ir           0 of 2 items passed
        fail drop/VDD: 4.6263 % (at most 1.9), 32.4 mV at g_slice[4].u_slice (106.731, 83.535)
        fail drop/VSS: 4.5644 % (at most 1.9), 32 mV at g_slice[0].u_slice (106.731, 301.37)

Electrical
----------

The pin ends net74887, a single wire of 152 um that runs south from a BUFx16f
repair buffer at (405, 172) to ``rebuffer66293`` at (407, 19), on the path from
``g_result[1].u_port.send_data[76]`` to ``g_result[1].u_output.head_q[76]``
(setup slack +106 ps). The sign-off's extraction gives it 342 ps of slew; the
flow's extraction, with which the repairs and the final report work, gives 199
ps, so no stage of the flow sees a limit near. The thirteenth failed item was
named only in the report that the stopped run did not write. Both stand in the
open items. The fix belongs in the ECO stage (a buffer on long single wires, or
the wire on a higher layer), checked by the sign-off's electrical check.

IR drop
-------

The sign-off reads 32.4 mV at the node that carries a slice's current, at the
slice's centre, while top cells 20 um from it read about 3 mV. The project's own
analysis of the same layout (``make ir-kva_top``) puts the slice's current at the
same node and reads 4.5 mV there, and 1.650% for the top's own drop against its
share of 1.9%. The two differ in the slices' power (86.9 mW, the slice's own run,
against 56.6 mW from its workload), the corner (TT at 0.7 V against SS at 0.63 V),
the feed points (336 points on M9 against the M8 and M9 strap crossings under each
pad) and the resistances of M8, M9 and their vias (the kit's against the
extraction rules'). Which of them makes the difference is not yet found, so the
miss stands in the open items without a 'tool:' reason.

Excerpt: ``runs/excerpts/top-signoff-5.txt``.
