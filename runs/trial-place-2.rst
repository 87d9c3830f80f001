Top placement held to the plan
==============================

The top's first placement missed by 464 ps once its reset was local. Two causes
showed in the paths and the layout:

* The port registers were moved into rows beside their pins after global
  placement, so the logic feeding them stayed where the placer had left it. The
  south input register's skid multiplexer ended far from its register::

    Startpoint: g_pipe[1].u_south.tail_valid_q$_DFF_P_
    Endpoint: g_pipe[1].u_south.head_q[24]$_DFF_P_
      30.2  187.5   80.6  704.1 ^ load_slew28822/Y (BUFx2_ASAP7_75t_L)
      29.9  386.2  283.8  987.9 ^ _67797_/Y (AO32x1_ASAP7_75t_L)
                            -464.3   slack (VIOLATED)

* The centre units were scattered along the spine. Pipe 3's arrival register
  stood at x = 602 um in a channel and its ingress register at x = 217 um, so the
  slice-select hash ran across 385 um (-430 ps).

The fix (commit 3834070) places the registers at the pipe and result pins,
with their partners, queue control flops and clock gates, in the south margin
before global placement and releases them before repair, so that their logic
follows them. The arrival, ingress, configuration unit, crossbars, capture
registers and memory-test sequencer share an exclusive region at the spine
centre, and the TAP a box at the west end.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - WNS, ps
     - -592
     - -235
   * - TNS, ns
     - -116
     - -26
   * - cells
     - 64,168
     - 55,438
   * - SLVT share
     - 13.2%
     - 8.9%
   * - lockup latches
     - 1,351
     - 632
   * - longest scan hop, um
     - 200
     - 442

The before column is the old flow on a fresh synthesis of the same RTL, which
read 128 ps worse than the earlier report of -464 ps.

The worst paths left are the long crossings: result arbiter and capture
registers at the centre to the south output registers (-235 ps), the
configuration unit and the request queues at the centre to the far slices
(-197 and -142 ps) and the slices to the sequencer (-114 ps). Their repeater
chains are weak (BUFx3 stages of 80 to 180 ps, slews up to 600 ps at slice pins),
which is the next run's subject.

.. image:: img/kva_top_placed.png

Open: placed WNS is outside the 43 ps allowed at placement. The top's chains
keep their balance (1,535 or 1,536 flops) but hop up to 442 um, since the south
margin, the centre and a few loose reset registers are clusters more than 40 um
apart. Ten clk-domain flops with an asynchronous clear (four ``pipe_ready``,
four ``res_valid`` and the two reset synchronizer stages) have no scan twin and
are not on the chains yet.
