Sixth sign-off run of the top
=============================

A whole ``signoff run signoff/kva_top.toml -j 4`` from the project root of a
checkout of 731e276 with the locked limits beside it, on the top of
top-close-3 b and the slice of ci-build-6, whose own whole run (slice-signoff-5)
had ended ``SIGNOFF PASS``. With four cores it reached slack after 2 hours 25
minutes, against 2 hours 39 minutes one core at a time in top-signoff-5. The
landing check ci-build-8 was then started beside it with the sign-off's
processes marked to go first under memory pressure, and 6 minutes later the
kernel's out-of-memory killer stopped the sign-off (16.2 GB) during the clocks
check. Clocks, sdc, constrained, exceptions, levels, goals and record did not
report, and no report.json was written.

Passed (21): lock, size, structure, design, rtl (7 of 7), equiv (6 of 6), bench
(16 of 16), coverage, placement, gatesim (24 of 24), power, grid, mutants, lvs
(7 of 7), macros, crossings (12 of 12), drc (3 of 3, 624 of 3,116 windows),
parasitics, corners (17 of 17) and slack (84 of 84). Frozen, rebuilt and
antenna were not applicable.

Open, as listed (the rows then held top-signoff-5's figures, and now hold
these):

.. code-block:: text

   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.6027 % (at most 1.9), 18.2 mV at g_slice[6].u_slice (510.219, 83.535)
         fail drop/VSS: 2.5857 % (at most 1.9), 18.1 mV at g_slice[0].u_slice (106.731, 301.37)
   OPEN  electrical   13 of 25 items passed
         fail slew/func/SS: 3 pins over; worst load_slew26487/A 0.3307 ns (at most 0.32), rebuffer4304/A 0.3305 ns
         fail slew/func/TT: 1 pins over; worst rebuffer4304/A 0.3256 ns (at most 0.32)
         fail slew/func/FF: 1 pins over; worst rebuffer4304/A 0.3232 ns (at most 0.32)
         ... the same in mbist, tap and shift ...

Against top-signoff-5
---------------------

- Electrical: the 25th item, a buffer at every port that switches, now passes
  (13 of 25 against 12 of 25). Three pins miss the slew limit instead of one.
  Each ends a net of about 150 um down the centre channel, and the router's
  timer reads them at 204 to 218 ps, so the ECO's aim of 186 ps did not reach
  them (runs/top-close-3.rst).
- IR: 18.2 mV against 32.4 mV, since an M7 strap now passes 0.512 um from
  each slice's middle. The current file puts most of each slice's current
  through the via column of that strap (7.0 mA at the worst via). What is left
  lies in the piece of M6 pin to the strap, in the M7 strap between each pin
  row and the nearest M8 strap of its rail (the M8 straps stand 6 um apart and
  the pin rows 5.4 um), and in the grid above, where the top's own cells read
  at most 10 mV.

Excerpt: ``runs/excerpts/top-signoff-6.txt``.
