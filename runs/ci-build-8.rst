Landing build 8 (ci-build-8)
============================

The landing check (``.ci/run``, which calls ``make ci``) on a clean clone of
fda58a6, with an empty HOME, the first build of the top with the SELECT_SEED
fix (cdaaa72), the port buffers, the ECO's slew aim and SLVT guard and the new
M7 pitch. It stopped after 31 minutes in the TAP check. Synthesis had named a
tie cell after the flop ``u_tap.instruction[2]``, so the check's wrong-code copy
tied two data inputs instead of one and refused to run. The copy now ties the
flop's input alone (40f5054), and on it the wrong code fails the run as it must.
The routed gate then found the top's setup miss below, which is now listed
(f4f6275). ``make ci`` was run again in the same folder on f4f6275: no flow stage
ran again, since no input of one had changed, and every check passed in 29
minutes, most of it the top's bench build and mutants. Selected lines are in
excerpts/ci-build-8.txt.

.. list-table::
   :header-rows: 1

   * - check
     - slice
     - top
   * - function: design, bench, coverage, mutants
     - pass, mutants 27 of 30 and 19 of 20
     - pass, 16 of 16 bench items, coverage 99.48% and 99.64%, mutants 27 of 30 and 18 of 20
   * - placed setup WNS, SS
     - +46.9 ps
     - +49.6 ps
   * - routed: router violations, worst slack of every mode and corner
     - 0, +11.7 ps
     - 0, -63.9 ps (listed as kva_top_routed)
   * - hold buffers, SLVT
     - 2.60%, 13.8%
     - 3.23%, 24.0%
   * - scan shift and capture, placed and routed, with their bad inputs
     - pass
     - pass, 136 chains
   * - TAP simulation of the routed top, and its wrong code
     - 
     - pass, and the wrong code fails
   * - memory test simulation, routed, with a stuck bit named
     - pass
     - pass
   * - equivalence of the routed netlist
     - EQUIVALENT
     - EQUIVALENT in two steps
   * - target checks
     - pass
     - pass but the scan hop, 145.5 um (listed)

The top entered the ECO at -93.5 ps (with the flow's port margins), against
-71.5 ps for the same flow on the RTL before the fix (top-close-3 b), and left
it at -63.9 ps over 683 ends. Of the 400 worst, 180 end in the request ports'
strip queues, 163 in the result ports' send registers and 40 in the ingress. The
new flag adds one register and an AND of 16 valid bits, and no failing path ends
at it, so we read the miss as placement and routing moving with the new netlist.
A second ECO from the same mended layout with 16 rounds in place of 8 stayed at
-64.0 ps after three rounds and was stopped. Closing this build's timing is the
first item of the next run.

The worst path starts at ``g_slice[3].u_capture.count[0]`` at (423, 208) and
ends at ``g_result[3].u_port.send_data[169]`` at (523, 172), through thirteen buffers
and two AND-OR cells, with its launching clock 103 ps later than its capturing
one (42.5 ps of it given back as common path). On top-close-3 b the same two
registers stood 80 um apart, at (408, 208) and (489, 192), and the path met
setup. The new flag stands at (389, 217), beside the capture queues.
