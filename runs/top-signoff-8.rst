Eighth sign-off run of the top
==============================

A whole ``signoff run signoff/kva_top.toml -j 4`` from the project root with
the locked limits beside it, on the build folder of top-fix-1 (the top laid
out again on 86b2bfd, with the seed write, scan select and fail flag mends),
after the slice's whole run in the same folder (slice-signoff-7), so that the
top's power and drop count each slice at its own 86.86 mW. It started at 11:14
UTC from a checkout of fda2950, whose design, bench and sign-off configuration
are those of 86b2bfd with the crossing entries of ae8139e. Later commits during
the run changed signoff/pending (read by each check as it ends), run records
and documents, and the bench's new cases (6da0f3e) landed after the bench,
coverage, mutants and gate simulation checks had run. Selected lines are in
excerpts/top-signoff-8.txt.

By 15:12 UTC, 4 hours in, these had reported. Passed (19): lock, size,
structure, design, equiv (6 of 6), rtl (7 of 7), bench (16 of 16), coverage,
placement, gatesim (24 of 24), crossings (12 of 12, with the narrowed ``trst_n``
entry and the fail flags' qualified entry ending at the TAP's copy), power
(each slice at its own run's 86.86 mW), lvs, mutants, parasitics, corners (17
of 17), grid, macros and drc (3 of 3). Antenna, frozen and rebuilt were not
applicable. Failed (2): electrical, on an open item that has gone, and slack,
on hold at the pipe inputs that no open item listed yet. Open (1): ir.

.. code-block:: text

   FAIL  electrical   25 of 26 items passed, 8728 s
         fail pending/*: nothing fails under the pending row kva_top:electrical: remove the row
   FAIL  slack        79 of 84 items passed, 8748 s
         fail hold/func/FF: -0.002711 ns (at least 0), pipe_valid[2] to g_pipe[2].u_south.ready_q$_DFF_PP0_/D; 2 of 49516 endpoints miss, by 0.003152 ns in all
         fail hold/mbist/FF: -0.002711 ns (at least 0), pipe_valid[2] to g_pipe[2].u_south.ready_q$_DFF_PP0_/D; 2 of 49516 endpoints miss, by 0.003152 ns in all
         fail hold/tap/FF: -0.002711 ns (at least 0), pipe_valid[2] to g_pipe[2].u_south.ready_q$_DFF_PP0_/D; 2 of 49524 endpoints miss, by 0.003152 ns in all
         fail hold/shift/TT: -0.001925 ns (at least 0), pipe_lanes[304] to g_pipe[2].u_south.head_q[48]$_DFFE_PP_/D; 9 of 49477 endpoints miss, by 0.008722 ns in all
         fail hold/shift/FF: -0.011621 ns (at least 0), pipe_job[25] to g_pipe[3].u_south.head_q[129]$_DFFE_PP_/D; 384 of 49477 endpoints miss, by 1.303 ns in all

Slews
-----

Every slew, capacitance and fanout item passed at SS, TT and FF in every mode,
and the check failed only on the open item that listed the 191 slew misses of
top-signoff-7, which it asks to remove. The worst slew at SS is 317.4 ps at
``g_request[1].u_port.u_queue.land_q[3]$_DFF_P_/SE``. The row
``kva_top:electrical`` is removed. The flow and its settings are those of
ci-build-9; only the layout's course changed with the RTL, so the margin of
2.6 ps at the worst pin is that of this layout, not of a mend, and a later
layout can miss again.

Hold at the pipe inputs
-----------------------

Setup passed in every mode and corner. Hold missed at the south input
registers of the pipes, in shift mode at FF by up to 11.6 ps at 384 of them,
and by 2.7 ps at two in func, mbist and tap at FF. In shift the worst path
runs from ``pipe_job[25]`` through the port buffer, two AO32 gates and two
hold buffers to ``g_pipe[3].u_south.head_q[129]``, whose clock arrives at
521.2 ps against 450.0 ps at the reference register, which stands at the mean
``scan_clk`` arrival. The flow's own
timing of the same layout reads one miss of 0.53 ps in shift (top-fix-1): the
sign-off reads these input paths up to 11 ps worse, and the ECO aimed at 5 ps
of hold with the inputs' hold at the budget. The check failed rather than
being open because the row ``kva_top:slack`` was written only once this check
had reported; it is now listed with the figures above and the next step, a
hold margin of about 15 ps on the pipe and result inputs in the ECO.

Drop
----

The ir check is open under its row, with the slices at their power for the
first time in a whole run:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 14266 s
         fail drop/VDD: 2.0331 % (at most 1.9), 14.2 mV at g_slice[6].u_slice (510.219, 83.535)
         fail drop/VSS: 2.1453 % (at most 1.9), 15 mV at g_slice[0].u_slice (106.731, 301.37)

VDD reads as the copy of the sign-off's analysis had read it on ci-build-9's
layout (runs/ir-2.rst). VSS, which that study had not finished, is 0.1 point
worse, at the west north slice. The check quoted the row's text as it stood
when the run started; the row ``kva_top:ir`` now gives both figures of this
run.

Not reported
------------

Clocks, sdc, constrained, exceptions, levels, goals and record had not
reported at 15:12 UTC. The run was in its timing audits, and each
mode's audit had taken about 25 to 30 minutes in top-signoff-7. The run ends
with the work that this record closes, so these checks have no verdict from
it. The landing check's early sign-off runs sdc, constrained and
exceptions on the placed top.
