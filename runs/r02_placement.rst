Run 2: floorplan and placement at full size
===========================================

Floorplan and timing-driven placement of the run 1 netlist (``make place``,
commit 468cdba, 8 threads, about 20 s for both stages). Timing is at the slow
corner with ideal clocks, 5% derates, 3% setup uncertainty, scan flops in
place and wire loads from placement.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed instances
     - 72,598 (5,847 taps, 26 macros)
   * - core and die
     - 210.82 x 140.40 um core (1.50:1), 215.14 x 144.72 um die
   * - utilization
     - 64.5%
   * - scan flops
     - 16,100 swapped, 294 synchronizer stages kept as plain flops

.. list-table:: Setup at SS after placement
   :header-rows: 1

   * - clock
     - WNS (ps)
     - target (ps)
   * - ``core_clk``
     - -6.8
     - -37 or better
   * - ``afu_clk``
     - +54.1
     - -50 or better
   * - ``phy_rx_clk``
     - +266.5
     - -62 or better
   * - ``phy_tx_clk``
     - +389.2
     - -62 or better
   * - ``reg_clk``
     - +4,294
     - -500 or better

Total negative slack is -7.3 ps, all on ``core_clk``. Every clock is within
5% of its period, the target for the placed trial netlist. The worst path is
the replay buffer's beat select::

  u_replay_buffer.stage_data (SDFHx1_R)      93.7
  _082865_/Y (AND2x2_L)    fanout 15         185.1
  _082866_/Y (INVx3_R)     fanout 19         295.5
  rebuffer2421/Y (INVx1_R) fanout 9          439.6
  rebuffer2423/Y (BUFx2_R) fanout 14         575.7
  u_replay_buffer.out_beat[242]/D            688.0   slack -6.8

One register selects which half of the stored flit goes out on all 256
beat bits, so its delay is mostly fanout. Repair after the clock tree is
expected to rebuild that tree of buffers; if it does not, the select
register is duplicated in the RTL.

``signoff run --early`` on this DEF passed the lock and the tap rule
(every one of 66,725 row cells within the kit's distance).

.. image:: place.png
   :width: 600px
