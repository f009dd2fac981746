Weaver-TLDL integration notes
=============================

Weaver-TLDL is one flat hard block, ``weaver_tldl``, that terminates one x8
host link. The accelerator carries two of them. Both instances use the same
views without edits. The second copy may be placed mirrored, so that its
PHY edge faces its own PHY. The block's pins, power grid and keep-outs are
drawn so that a mirrored copy stays legal, and nothing in the views depends
on the instance name.

The ports and their behaviour are given in the Weaver-TLDL interface. The
design and the derivation of the sizes below are in the Weaver-TLDL
specification.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - view
     - contents
   * - routed database
     - the block after detailed routing, as DEF with its technology and
       cell LEF
   * - GDS
     - the merged layout with the ASAP7 cells and the 26 macros
   * - LEF abstract
     - outline, pins with layers and edges, obstructions on M1 to M7, and
       the M8 and M9 supply straps as pins
   * - Liberty
     - timing view of the block at SS, TT and FF, one per mode
   * - netlist
     - the routed Verilog netlist, with scan chains stitched
   * - SPEF
     - parasitics of the routed block at each corner
   * - SDC, ``func``
     - the five functional clocks, port budgets and the crossing exceptions
   * - SDC, ``shift``
     - ``scan_clk`` at 100 MHz on all five trees, ``scan_mode`` at 1

The macro timing views are ASAP7's own typical views with a 10% derate, so
every figure that involves a macro is an estimate. ASAP7 has one set of RC
rules, so the three SPEF files come from the same extraction. The Liberty
views are timing models written by the router, one run per mode and corner;
the writer leaves out path exceptions given with ``-through`` or ``-to``,
so a model can be tighter than the block. ``make handoff`` builds all of
these views from a clean checkout into ``build/handoff/``.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - die outline
     - 215.14 x 144.72 um, with a core of 210.82 x 140.40 um (1.50:1)
   * - placed area
     - 19,047 um2 of cells and macros, 64.5% of the core after placement
       (run 2 of the run records); 19,562 um2 and 66.9% routed, with the
       clock trees, hold buffers and port buffers (run 4)
   * - routing layers
     - signals on M1 to M7, supply on M8 and M9

.. list-table::
   :header-rows: 1
   :widths: 24 20 14 42

   * - interface
     - edge
     - clock
     - budget at the pin
   * - PHY receive (``phy_rx_lane_``)
     - east, north half
     - ``phy_rx_clk``
     - data arrives 60 to 500 ps after the clock at its pin
   * - PHY transmit (``phy_tx_lane_``)
     - east, south half
     - ``phy_tx_clk``
     - data is valid from 560 ps before to 60 ps after the clock at its
       pin
   * - AFU receive side (``afu_rx_``)
     - west, north half
     - ``afu_clk``
     - 500 ps input and output delay
   * - AFU transmit side (``afu_tx_``)
     - west, south half
     - ``afu_clk``
     - 500 ps input and output delay
   * - configuration (``cfg_``)
     - north
     - ``reg_clk``
     - 5 ns input and output delay
   * - test (``scan_``)
     - south
     - ``scan_clk``
     - set by the ``shift`` constraints

Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 3 fF load. The
chip must drive and load the ports no harder than that, or re-time the
block with its own figures.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 26 42

   * - pin
     - frequency
     - source
     - pin position
   * - ``core_clk``
     - 1.35 GHz
     - chip PLL
     - south edge at the southwest corner, so that the PLL stands beside it
   * - ``phy_rx_clk``
     - 805.66 MHz
     - PHY receive clock
     - east edge, centre of the receive pins
   * - ``phy_tx_clk``
     - 805.66 MHz
     - PHY transmit clock
     - east edge, centre of the transmit pins
   * - ``afu_clk``
     - 1.0 GHz
     - accelerator PLL
     - west edge, centre
   * - ``reg_clk``
     - 100 MHz
     - configuration network
     - north edge, centre
   * - ``scan_clk``
     - 100 MHz
     - tester
     - south edge

The functional clocks are asynchronous to each other, and the block divides
none of them. The PHY budgets are taken at the clock pins, so the PHY must
deliver its clocks to the pins with the same timing as its data. The
insertion delay of every tree is under 380 ps. In the routed layout (run 4
of the run records) the latest register clock pin at SS is 318 ps on
``core_clk``, 214 ps on ``phy_rx_clk``, 189 ps on ``phy_tx_clk``, 201 ps on
``afu_clk`` and 125 ps on ``reg_clk``. In shift mode every tree is reached
from ``scan_clk`` within 367 ps at SS.

Resets
------

Each clock domain has its own asynchronous active-low reset pin
(``core_rst_n``, ``phy_rx_rst_n``, ``phy_tx_rst_n``, ``afu_rst_n``,
``reg_rst_n``). The pins may be asserted at any time and in any order, and
are synchronized inside the block. A reset of the core, either PHY domain or
the AFU takes the link down. The block then retrains with the host, which
takes at least 256 core cycles. A reset of ``reg_clk`` alone leaves the link
up.

At the ports, the AFU valid and ready outputs and ``afu_rx_link_up`` fall at
once, without a clock, when ``afu_rst_n`` or ``core_rst_n`` is asserted.
``cfg_ack`` is 0 while ``reg_rst_n`` or ``core_rst_n`` is asserted. The
outputs come back only after every domain behind the port has left reset
and the link is up again. The full table is in the Weaver-TLDL interface,
section Resets.

Power
-----

The block's grid has standard-cell rails on M1 and M2, fed through via
stacks from M9 straps at a 3.24 um pitch, and a grid of M5 and M8 straps
over each macro that joins its M4 supply pins to M9. The supply pins of the
LEF abstract are the M9 straps. The block expects supply bumps on M9 at a
pitch under 50 um in both directions, over the whole block. This is a
requirement on the chip's bump plan: the block's 3% static drop depends on
it.

At the sustained workload the block draws 246.7 mW (run 6 of the run
records), of which the 26 macros take about 200 mW: their Liberty power
plus the 1.8 mW per active macro of the requirements. The measured static
drop is 1.00% on VDD and 1.26% on VSS, with the bumps as ideal sources. The
requirements share the IR-drop limit between the levels of the hierarchy,
because the drops add. The block was held to the whole 3% on each rail, so
the drop from the chip's supply to the bumps must be budgeted on top, and
about 1.7% of the 3% is unused.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - port
     - direction
     - use
   * - ``scan_clk``
     - in
     - 100 MHz test clock, on all five trees while ``scan_mode`` is 1
   * - ``scan_mode``
     - in
     - 1 selects ``scan_clk`` at every tree root and holds the reset
       synchronizers inactive; 0 in functional operation
   * - ``scan_en``
     - in
     - 1 selects the scan path of every scan flop; 0 in functional
       operation
   * - ``scan_in[15:0]``
     - in
     - serial inputs of chains 0 to 15
   * - ``scan_out[15:0]``
     - out
     - serial outputs of chains 0 to 15

The 16 chains hold 16,102 scan flops, 1,006 or 1,007 each, and four lockup
latches where a chain crosses between clock trees, so they shift correctly
with one test clock (run 6 of the run records). Every chain runs mainly on
``core_clk`` and reaches one other tree from a ``core_clk`` segment. The
scan flops' QN output feeds the next flop, so a chain inverts once for each
flop and its polarity at ``scan_out`` follows from its length. The layout
writes the chain order as ``build/pnr/scan_chains.txt``, one line per cell
with its chain, position, kind, instance and clock tree, for the test
pattern generator.
