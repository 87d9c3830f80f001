Chip integration notes
======================

Fossano-KVA is one hard block, ``kva_top``, with eight placed copies of the hard
slice ``kva_slice``. It has no pads. The ports, formats and sequences are in the
interface specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - note
   * - ``clk``
     - 1.175 GHz (851 ps)
     - south edge, centre channel. Clock tree root is inside the block, after the scan clock multiplexer
   * - ``tck``
     - up to 25 MHz
     - west edge, asynchronous to ``clk``
   * - ``scan_clk``
     - up to 100 MHz
     - west edge, used only while the TAP selects scan mode

The block measures its skew flat from the ``clk`` pin. The chip's tree should
deliver ``clk`` to the pin with its own insertion delay only, since the port
budgets count from the block's mean register clock arrival.

Resets
------

* ``rst_n``: active low, asserted asynchronously, released inside the block
  through a two-flop synchronizer. Hold it for at least 16 ``clk`` cycles with
  ``clk`` running. ``pipe_ready`` rises only after the table sweep, at least
  256 cycles after release.
* ``trst_n``: active low, asynchronous, at least 2 ``tck`` cycles. It resets
  the TAP alone and aborts a running MBIST.
* Assert ``rst_n`` after leaving scan mode before functional use.

Test control
------------

* The TAP (IEEE 1149.1, 4-bit instruction register, IDCODE 0x1F05A001) selects
  functional, MBIST or scan mode. There is no ``test_mode`` pin.
* The chip keeps its own boundary scan. Connect the block's TAP in the chip's
  TAP chain or behind the chip's test controller.
* ``scan_en`` comes from the chip's test controller and is timed against
  ``scan_clk``.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - chains
   * - ``scan_in[16s+15:16s]``, ``scan_out[16s+15:16s]``
     - the 16 chains of slice ``s`` (0 to 7)
   * - ``scan_in[135:128]``, ``scan_out[135:128]``
     - the 8 chains of the top

Chains are balanced to one flop at each level, end in a lockup latch at the
slice boundary, and are listed in the chain files of the hand-off. Scan ports
are timed at 4 ns in and out at 10 ns. The TAP is not on any chain.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - levels
   * - GDS
     - ``kva_top`` with the slices merged, and ``kva_slice``
   * - LEF
     - ``kva_top``, ``kva_slice``
   * - Liberty
     - ``kva_top`` at the slow and fast corners
   * - netlist
     - scan-inserted routed netlists of both levels
   * - SPEF
     - both levels
   * - SDC
     - one file a mode: func, mbist, tap, shift
   * - chain lists
     - every chain's cells in shift order
   * - test
     - TAP instruction codes and the MBIST sequence, in the interface specification

Power
-----

* VDD and VSS come from bumps on a 50 um array in a checkerboard, landing on
  the block's M9 straps. The block uses M1 to M7 for signals and M8 and M9 for
  power only.
* The block's static IR budget is 2.4% at the sustained-workload power, 1.9%
  for the top grid and 0.5% for the slices. The chip's own drop above the bumps
  is outside it.
* Estimated workload power is 0.8 W, of which the 64 SRAMs take 304 mW.
