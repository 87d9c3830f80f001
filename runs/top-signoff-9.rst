Ninth sign-off run of the top
=============================

A whole ``signoff run signoff/kva_top.toml -j 4`` from the project root of a
checkout of 4e8f8fe (the design and bench of 86b2bfd, the flow of 80ff8db,
``kva_top_routed`` and ``kva_top_flat_slack`` removed) with the locked limits
beside it, on the build folder of top-fix-2, after the slice's whole run in the
same folder (slice-signoff-7, whose slice top-fix-2 holds unchanged). It
started at 17:25 UTC and was stopped at 19:54 UTC, once slack had reported, so
that the next layout (top-fix-3) could be signed off in the session. Selected
lines are in excerpts/top-signoff-9.txt.

Passed (21): lock, size, design, structure, equiv (6 of 6), rtl (7 of 7),
placement, coverage, bench (16 of 16), lvs (7 of 7), crossings (12 of 12),
gatesim (24 of 24), grid, macros, mutants (the same five survivors as before),
parasitics, electrical (25 of 25) and corners (17 of 17). Rebuilt, frozen and
antenna were not applicable. Open (1): slack, under the row ``kva_top:slack``
that top-fix-1's misses had written. Not reported when it was stopped: drc,
power, ir, clocks, sdc, constrained, exceptions, levels, goals and record.

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 8811 s
   OPEN  slack        80 of 84 items passed, 8819 s
         fail hold/func/FF: -0.00094 ns (at least 0), g_result[1].u_output.stored[0][22]$_DFFE_PP_/QN to g_result[1].u_output.stored[0][30]$_DFFE_PP_/SI; 1 of 49516 endpoints miss, by 0.00094 ns in all
         fail hold/shift/FF: -0.00094 ns (at least 0), g_result[1].u_output.stored[0][22]$_DFFE_PP_/QN to g_result[1].u_output.stored[0][30]$_DFFE_PP_/SI; 1 of 49477 endpoints miss, by 0.00094 ns in all

The same miss stands in mbist and tap at FF.

The pipe and result inputs
--------------------------

Every hold item at the inputs passed: the worst input endpoint read +6.6 ps
in shift and +11.2 ps in func at FF, where top-fix-1 had read -11.6 ps and
-2.7 ps. Their setup at SS read +16.2 ps or more (the flow +1.8 ps). These
figures come from the sign-off's per-endpoint tables of this run, read with
the report script of top-fix-2. Setup passed in every mode at SS, TT and FF,
and hold at SS and TT.

The scan hop
------------

The one miss is a hop of the scan chain inside the top's result output queue,
from ``stored[0][22]`` to ``stored[0][30]`` of ``g_result[1].u_output``, with
no gate between them: the capture register's clock comes 52.6 ps after the
launch's at FF, on another branch of the tree. The flow read its hold at FF
as +6.2 ps, 7.1 ps better than the sign-off. Over the 15,957 endpoints inside
the top that the flow read under 25 ps, the sign-off read hold at FF up to
8.2 ps worse than the flow (median 0.6 ps worse), where the ECO aimed at 5 ps.
That gap is the cause; top-fix-3 aims the ECO's hold at 10 ps.

Slews
-----

Every slew, capacitance and fanout item passed at SS, TT and FF in every mode,
now on the layout that holds the inputs' new hold buffers.
