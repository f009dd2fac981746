Run 3: clock trees and scan chains
==================================

The first clock trees were built from the clock pins with the router's
defaults (run cts0 in the layout notes). ``core_clk`` reached 528 ps of
insertion delay at SS against the 380 ps target, skew was about 64 ps, and
hold at FF failed by 118 ps on the receive PHY inputs. Three causes were
found in the tree reports:

- The builder grew buffers on the pin nets ahead of the root muxes, two
  levels and about 75 ps that no register needed. The trees now start at
  the five mux outputs (``u_<clock>_mux.clk_out``) with a BUFx24 root.
- Without a bound, the builder traded skew for setup slack. A skew bound of
  45 ps leaves 15 ps of the 60 ps target for routing and derates.
- Macro clock pins hung on leaf nets loaded them, and the elastic FIFO read
  registers slowed to 485 ps. The macros now have their own tap buffers, at
  most four per tree net, chosen where the tree arrives about 90 ps ahead of
  the registers around each macro.

The scan chains were first stitched in one Hilbert order with the clocks in
a row. That gave lockup latches between pairs of clocks that the
functional constraints do not bound (``phy_rx_clk`` to ``phy_tx_clk`` and
two more), because the scan flop's SI check does not depend on
``scan_en``. The chains now keep ``core_clk`` as their main clock and reach
each other clock only from a ``core_clk`` segment. The result is 16 chains
of 1,006 or 1,007 flops with four lockup latches, each crossing between
``core_clk`` and one other clock.

.. list-table:: Trees at SS in the routed layout (insertion is the latest register clock pin)
   :header-rows: 1

   * - tree
     - insertion, func (ps)
     - skew, func (ps)
     - insertion, shift (ps)
   * - ``core_clk``
     - 318.4
     - 30.6
     - 338.9
   * - ``afu_clk``
     - 201.1
     - 13.5
     - 366.2
   * - ``reg_clk``
     - 125.0
     - 2.6
     - 337.1
   * - ``phy_rx_clk``
     - 213.7
     - 14.1
     - 362.6
   * - ``phy_tx_clk``
     - 189.0
     - 18.8
     - 355.0

Every tree meets 380 ps and 60 ps at SS, TT and FF in both modes. In shift
mode ``scan_clk`` first crosses the block to the five root muxes. A tree of
its own, balanced in shift, drives the four short trees, and the
``core_clk`` mux takes ``scan_clk`` from that tree's first buffer. This took
``core_clk`` in shift from 426 ps to 339 ps at SS.

The macro clock pins are meant to lead their registers by 40 to 150 ps.
Only 18 of 48 do: the replay buffer leads by 90 to 105 ps and the elastic
FIFO write ports by about 45 ps, but the queue and FIFO write ports and the
AFU side lead by 14 to 35 ps. Five ways of placing the taps were tried, and
each gained lead only by adding insertion delay to ``core_clk``. Hold at the
macro pins is met by repair. The miss is listed in ``signoff/pending``.
