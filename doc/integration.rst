Weaver-TLDL integration notes
=============================

Weaver-TLDL is one flat hard block, ``weaver_tldl``, that terminates one x8
host link. The accelerator carries two of them. Both instances use the same
views without edits, and nothing in the views depends on the instance name.
Both copies are placed in R0, because a mirrored copy cannot put every pin
on its routing track (section Outline and orientation).

The ports and their behaviour are given in the Weaver-TLDL interface. The
design and the derivation of the sizes below are in the Weaver-TLDL
specification. Every figure here names the run of the run records that
gave it. Run 24 (release 1.6) is the released layout.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - view
     - contents
   * - routed database
     - the block after detailed routing, as the database itself and as DEF
       with its technology and cell LEF
   * - GDS
     - the merged layout with the ASAP7 cells and the 26 macros
   * - LEF abstract
     - outline, signal pins with their layers and edges, obstructions, and
       the M9 supply straps as the supply pins
   * - Liberty
     - timing view of the block at SS, TT and FF, one per mode
   * - netlist
     - the routed Verilog netlist, with scan chains stitched and the spare
       cells in place
   * - SPEF
     - parasitics of the routed block at each corner
   * - SDC, ``func``
     - the five functional clocks, port budgets and the crossing exceptions
   * - SDC, ``shift``
     - ``scan_clk`` at 100 MHz on all five trees, ``scan_mode`` at 1

The LEF abstract obstructs M1 to M9 over every drawn shape, and the
threshold-voltage implant layers. It blocks 86, 91, 90, 94, 70, 79, 58, 95
and 95% of the outline on M1 to M9 (hand-off check of the run 24 layout).

The macro timing views are ASAP7's own typical views with a 10% derate, so
every figure that involves a macro is an estimate (section Estimates). ASAP7
has one set of RC rules, so the three SPEF files come from the same
extraction. The Liberty views are timing models written by the router, one
run per mode and corner. The writer leaves out path exceptions given with
``-through`` or ``-to``, so a model can be tighter than the block.
``make handoff`` builds all of these views from a clean checkout into
``build/handoff/``.

Checking the views
------------------

``make check_handoff`` reads the views as the chip will, each in a fresh
timing session, and compares them with the routed block. For each mode and
corner it times the block (its database with that corner's SPEF and the
mode's constraints, without port budgets, uncertainty and path delays) and,
in another session, the Liberty view alone as one cell with the same
ports. Every input is timed from a zero delay against each clock, and every
output's clock-to-output time is read. Both sessions keep the 5% derates.
The tolerance is 1 ps, a tenth of the hold uncertainty. In run 24 every
figure passed.

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 20 20 20

   * - mode
     - corner
     - input checks, block / view
     - worst setup difference
     - worst hold difference
     - worst clock-to-output difference
   * - ``func``
     - SS
     - 1,488 / 1,488 setup, 1,446 / 1,446 hold
     - -0.07 ps
     - -0.01 ps
     - +0.63 ps
   * - ``func``
     - TT
     - the same
     - -0.02 ps
     - +0.01 ps
     - +0.58 ps
   * - ``func``
     - FF
     - the same
     - -0.03 ps
     - +0.01 ps
     - +0.57 ps
   * - ``shift``
     - SS
     - 1,483 / 1,483 setup, 32 / 32 hold
     - -0.07 ps
     - 0.00 ps
     - +0.58 ps
   * - ``shift``
     - TT
     - the same
     - -0.02 ps
     - 0.00 ps
     - +0.79 ps
   * - ``shift``
     - FF
     - the same
     - -0.03 ps
     - 0.00 ps
     - +0.40 ps

Every port is in every view with its direction (1,476 pins), no arc is
missing or extra, and neither side has a feedthrough. Each tree's latency
in the view equals the block's without derates within 0.01 ps. The views were
written one corner per session and from constraints without port drivers,
so no driver delay is counted into their arcs. The worst setup difference,
on ``core_rst_n`` against ``reg_clk``, is a recovery check with several
nanoseconds of slack.

The LEF abstract and the GDS agree in size (215.136 x 144.720 um), in every
pin shape, layer and label (1,476 signal pins, and 130 M9 strap shapes for
VDD and VSS), and the obstructions leave no drawn metal of M1 to M9
uncovered. An earlier layout of the same RTL gave views up to 54.5 ps
pessimistic on the AFU valid and ready inputs, because an output's port
buffer also drove logic inside. Each output now has a buffer that drives
only its port.

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - die outline
     - 215.136 x 144.720 um (31,134.5 um2, run 24)
   * - core
     - 210.816 x 140.400 um, 65 rows of 2.16 um, 2.16 um inside the die on
       every side (run 24)
   * - signal routing
     - M1 to M7
   * - supply
     - M9 straps, with via stacks down to the cell rails on M1 and M2 and
       to the macros' supply pins

The core is sized from the netlist, so a change in the cell area can move
it by a row or a column of tracks. Run 24 gave the same outline as run 6.

Both copies are placed in R0, as drawn, with the PHY on the east edge and
``core_clk`` near the southwest corner. A mirrored copy cannot put every
pin on a routing track. The kit's M4 tracks start at 0.012 um and its M6
tracks at 0.016 um, with pitches of 0.048 and 0.064 um. The east and west
pins use both layers, and a mirror in y turns their common phase from
0.004 um into 0.012 um modulo 0.016 um, which no shift of the block can
undo. The north and south pins on M5 and M7 do the same under a mirror in
x. So MX, MY and R180 are not allowed, and the hand-off check shows why for
each (run 24). Turning the block by 90 degrees is not allowed either,
because its pins and straps would then lie across their layers.

In R0 the M9 straps stand with VSS at 3.24 k um and VDD at 1.62 + 3.24 k um
from the block's west edge, where k counts whole strap pitches. If the
chip's M9 lattice has its VSS straps at g + 3.24 k um and its VDD straps
1.62 um east of them, a copy must stand with its west edge at g modulo
3.24 um. The hand-off check finds that a shift of 0 um, with the chip's
tracks on the kit's own offsets, puts every pin on its track and every
strap on the lattice in both x and y (run 24). For example, with g = 0 the
two copies can stand at x = 324.000 um and x = 648.000 um.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 38

   * - edge
     - pins
     - layers
     - clock and reset pins
   * - east, north half
     - ``phy_rx_lane_*`` (280)
     - M4, M6
     - ``phy_rx_clk`` on M4 at the centre of the half, ``phy_rx_rst_n``
       among the lanes
   * - east, south half
     - ``phy_tx_lane_*`` (272)
     - M4, M6
     - ``phy_tx_clk`` on M4 at the centre of the half, ``phy_tx_rst_n``
       among the lanes
   * - west, north half
     - ``afu_rx_*`` (402)
     - M4, M6
     - ``afu_clk`` on M4 at the middle of the edge
   * - west, south half
     - ``afu_tx_*`` (402)
     - M4, M6
     - ``afu_rst_n`` among the transmit side
   * - north
     - ``cfg_*`` (75)
     - M5, M7
     - ``reg_clk`` on M5 at the middle of the edge, ``reg_rst_n`` among
       the ``cfg_`` pins
   * - south
     - ``scan_*`` (35)
     - M5, M7
     - ``core_clk``, ``core_rst_n`` and ``scan_clk`` on M5, 2 um apart,
       near the southwest corner beside the chip PLL

Pins keep 3 um from every corner.

Port budgets
------------

Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 3 fF load. The
chip must drive and load the ports no harder than that, or re-time the
block with its own figures.

.. list-table::
   :header-rows: 1
   :widths: 18 12 20 50

   * - interface
     - clock
     - measured from
     - budget
   * - PHY receive
     - ``phy_rx_clk``
     - the clock pin
     - data arrives 60 to 500 ps after the clock edge
   * - PHY transmit
     - ``phy_tx_clk``
     - the clock pin
     - data is valid from 560 ps before to 60 ps after the clock edge
   * - AFU inputs
     - ``afu_clk``
     - mean arrival at the block's registers
     - arrive at most 500 ps after the edge, and change no earlier than
       the edge
   * - AFU outputs
     - ``afu_clk``
     - mean arrival at the block's registers
     - valid at most 500 ps after the edge (500 ps are left to the AFU),
       and held until the edge
   * - configuration
     - ``reg_clk``
     - mean arrival at the block's registers
     - 5 ns each way, held until the edge
   * - scan (``shift``)
     - ``scan_clk``
     - mean arrival at the block's registers
     - 2 ns each way, held until the edge
   * - resets
     - none
     - asynchronous
     - no timing to any clock, either edge

The PHY budgets are taken at the clock pins, so the PHY must deliver its
clocks to the pins with the same timing as its data, and the block's tree
delays play no part in them. The AFU, configuration and scan budgets count
from the mean arrival of the clock at the block's registers, which is the
clock pin plus the tree's mean insertion delay in the next section. The
registers on these port paths stand close to that mean, as sign-off's clock
check requires, so the mean is a fair reference for every one of them.

The block met every budget in both modes at SS, TT and FF with 5% OCV in
run 24 (sign-off checks slack, sdc and clocks all pass), with a worst setup
slack of +20.4 ps at SS and a worst hold slack of +9.8 ps at FF.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 26 42

   * - pin
     - frequency
     - source
     - ports timed on it
   * - ``core_clk``
     - 1.35 GHz
     - chip PLL
     - none
   * - ``phy_rx_clk``
     - 250 to 805.66 MHz
     - PHY receive clock
     - ``phy_rx_lane_*``
   * - ``phy_tx_clk``
     - 250 to 805.66 MHz
     - PHY transmit clock
     - ``phy_tx_lane_*``
   * - ``afu_clk``
     - 1.0 GHz
     - accelerator PLL
     - ``afu_rx_*``, ``afu_tx_*``
   * - ``reg_clk``
     - 100 MHz
     - configuration network
     - ``cfg_*``
   * - ``scan_clk``
     - 100 MHz
     - tester
     - ``scan_in``, ``scan_out`` in ``shift``

The functional clocks are asynchronous to each other, and the block divides
none of them. The two PHY clocks need not be equal to each other. The block
is timed with both at 805.66 MHz, and the link's 24.5 GB/s each way holds
only near that frequency. Below 250 MHz, training may outlast its 4096-cycle
time-out. Each enters through a clock mux at the root of its tree, which
passes ``scan_clk`` while ``scan_mode`` is 1.

The Liberty views carry the tree delays in their arcs, so the chip's timing
needs no figure from the tables below. They are for the chip's clock
balancing. The chip's registers that exchange data with the AFU ports should
see ``afu_clk`` at the block's pin arrival plus the mean insertion delay of
the ``afu_clk`` tree, and those at the ``cfg_`` port likewise on ``reg_clk``.
No port is timed on ``core_clk``, and the PHY budgets are taken at the pins,
so these three trees need no balancing against the chip. Balance to the
figures of the final views, because a tree rebuilt after routing moves them.

Insertion delay is the clock arrival at the register clock pins, from the
block's clock pin, given as mean / latest in ps.

.. list-table:: Functional clocks (``func``)
   :header-rows: 1
   :widths: 22 26 26 26

   * - tree
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 333.5 / 346.2
     - 267.7 / 277.9
     - 233.2 / 246.5
   * - ``phy_rx_clk``
     - 212.4 / 221.3
     - 162.7 / 172.0
     - 137.2 / 147.4
   * - ``phy_tx_clk``
     - 188.0 / 191.0
     - 141.8 / 144.6
     - 117.4 / 120.2
   * - ``afu_clk``
     - 195.0 / 202.2
     - 147.4 / 154.2
     - 122.5 / 129.4
   * - ``reg_clk``
     - 136.3 / 137.0
     - 101.4 / 102.1
     - 82.5 / 83.3

The figures come from the routed layout's tree report of run 24
(``build/pnr/final_trees.rpt``). Registers behind a clock gate count with
the gate's delay in their arrival.

.. list-table:: ``scan_clk`` through each tree (``shift``)
   :header-rows: 1
   :widths: 22 26 26 26

   * - tree
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 328.8 / 341.5
     - 263.2 / 273.5
     - 229.3 / 242.6
   * - ``phy_rx_clk``
     - 333.0 / 342.0
     - 273.3 / 282.6
     - 244.0 / 254.3
   * - ``phy_tx_clk``
     - 306.2 / 309.2
     - 249.9 / 252.8
     - 221.8 / 224.6
   * - ``afu_clk``
     - 256.3 / 263.5
     - 200.8 / 207.6
     - 172.4 / 179.2
   * - ``reg_clk``
     - 252.8 / 253.5
     - 202.7 / 203.3
     - 176.1 / 176.9

The figures come from the same report of run 24.

Every tree is held under 380 ps of insertion delay and 60 ps of skew at
every corner in both modes. In run 24 the project's clock check gave a worst
insertion delay of 344.9 ps (``core_clk`` in ``func`` at SS) and a worst skew
at the register clock pins of 46.3 ps (``core_clk`` at SS, in both modes).
The router's tree report above, from the router's own timer, gives up to
346.2 ps (``core_clk`` in ``func`` at SS). The clock check gives the same
figures for the 1.5 GHz grade's trees (run 25), and the router's report
differs from the one above by 0.1 ps at most.

Power
-----

The chip feeds the block at its bumps, and the block's own mesh on M8 and
M9 takes the current from there to every cell and macro. The bump array is
a requirement on the chip (specification, section Power grid):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - requirement, in um against the block's origin in R0
   * - VDD bumps
     - x = 6 + 40 i, y = 22.5 + 40 j, 24 over the block (x 6 to 206,
       y 22.5 to 142.5)
   * - VSS bumps
     - x = 26 + 40 i, y = 2.5 + 40 j, 20 over the block (x 26 to 186,
       y 2.5 to 122.5)
   * - pads
     - 15 x 15, each joined through V9 to every M9 strap of its own net
       whose centre line lies under it, along the whole of the strap under
       the pad
   * - pitch
     - 40 within a net, 28.3 between neighbouring VDD and VSS bumps

The south row of VSS pads and the north row of VDD pads lie across the
block's edges, and the chip's grid takes the part outside. The two copies
of the block must both be placed in R0 with their origins a whole multiple
of 40 um apart in x and in y against the chip's bump lattice, so that each
sees the same bumps. A mirrored copy would put its VDD straps under VSS
pads.

The block's M9 straps are its supply pins. The chip puts no wire of its
own on M9 over the block, and no signal on a layer that the LEF abstract
obstructs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - layer
     - block mesh, for a chip grid that abuts it
   * - M9
     - straps north and south, 0.99 um wide, VDD and VSS taking turns
       every 1.62 um (a net every 3.24 um), 65 of each. The first VSS
       strap is centred at x = 3.145 um and the first VDD strap at
       x = 4.765 um. They run from y = 2.151 to 142.569 um, and each is a
       pin.
   * - M8
     - straps east and west, 0.22 um wide, one on every cell rail line
       (y = 2.16 + 0.27 k um, VSS for even k and VDD for odd k), from
       x = 2.16 to 212.976 um where no macro's stacks cut them. They are
       not pins: the chip reaches the block on M9.

Sign-off measures the static drop from the bump pads: it holds each net at
the supply on every M9 strap of that net under a pad, along the strap's
length under the pad, and solves the M9 and M8 mesh, the via stacks, the
rails and the macros' pins below. The whole 3% of the requirements is thus
the block's, from the pads down. What lies above the pads, the bumps, the
package and the board, is the chip's, and must be budgeted beside the
block's figure.

In run 24 (release 1.6) the block drew 350 mA on each net at the workload,
on average 14.6 mA through each VDD bump and 17.5 mA through each VSS bump,
more through the bumps over the west macro columns. Sign-off's drop from the
bump pads was 14.6 mV (2.09%) on VDD, at the receive command queue's low
half, and 17.3 mV (2.47%) on VSS, at its high half on the west edge. That
leaves 3.7 mV of the 3% on VSS for what lies above the pads, if the chip
counts the requirement there too. The 1.5 GHz grade (run 25) drew 368 mA on
each net, with a drop of 2.19% on VDD and 2.59% (18.1 mV) on VSS.

Sign-off's power at the sustained workload, which carried 24.98 GB/s each
way, by its groups. Release 1.3 had no clock gate; release 1.6 has 15 gates
in front of 3,204 of the 16,465 registers (19.5%), all in ``core_clk``
(specification, section Clock gating):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - group (mW)
     - 1.35 GHz, release 1.3
     - 1.35 GHz, run 24
     - 1.5 GHz, release 1.3
     - 1.5 GHz, run 25
   * - total (``power_mw``)
     - 249.4
     - 245.0
     - 262.6
     - 257.7
   * - macros
     - 200.1
     - 200.1
     - 210.6
     - 210.6
   * - registers (sequential)
     - 24.4
     - 21.2
     - 25.9
     - 22.3
   * - clock tree buffers and gates
     - 13.6
     - 13.4
     - 14.5
     - 14.2
   * - combinational
     - 11.4
     - 10.4
     - 11.6
     - 10.6
   * - standard cells (total less macros)
     - 49.3
     - 45.0
     - 52.0
     - 47.1
   * - leakage, part of the groups above
     - not recorded
     - 3.5
     - not recorded
     - 3.5

The standard cells draw 8.8% (1.35 GHz) and 9.4% (1.5 GHz) less than in
release 1.3, which had no gate and none of the RTL mends of releases 1.5
and 1.6. Most of what remains is clock at the register pins of banks that
load in nearly every cycle or stay ungated for their trees. The macros'
figure, four fifths of the total, is the estimate of their typical Liberty
views, which charge a fixed energy on every rising and falling edge of each
macro's clock, whether or not the macro reads or writes, plus the 1.8 mW per active macro of the
requirements; the macro clocks are not gated. The chip's two copies draw
twice the figure of one.


Resets
------

Each clock domain has its own asynchronous active-low reset pin
(``core_rst_n``, ``phy_rx_rst_n``, ``phy_tx_rst_n``, ``afu_rst_n``,
``reg_rst_n``). The pins may be asserted and released at any time and in any
order, and the two copies' resets are independent. Each pin is synchronized
in its own domain, and the flops take the synchronized reset on clock edges.
Every clock must be running, and give at least two edges, while its reset
pin is low. The AFU and configuration ports close at the assertion without
any clock.

No power-up order is needed. A reset of the core, either PHY domain or the
AFU takes the link down, and the link trains again only after every one of
those four domains is out of reset and the core has spent at least 256 of
its cycles in link-down. So the block may be released in whatever order the
chip's clocks come up. A reset of ``reg_clk`` alone leaves the link up.

At the ports, the AFU valid and ready outputs and ``afu_rx_link_up`` fall at
once, without a clock, when ``afu_rst_n`` or ``core_rst_n`` is asserted.
``cfg_ack`` is 0 while ``reg_rst_n`` or ``core_rst_n`` is asserted. The
outputs come back only after every domain behind the port has left reset
and the link is up again. The full table is in the Weaver-TLDL interface,
section Resets.

While ``scan_mode`` is 1 the reset synchronizers are held inactive, so that
the shift clocks every flop. After a scan test the chip must return
``scan_mode`` and ``scan_en`` to 0 and then assert and release all five
resets, because shifting leaves every register with test data.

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
       synchronizers inactive, 0 in functional operation
   * - ``scan_en``
     - in
     - 1 selects the scan path of every scan flop, 0 in functional
       operation
   * - ``scan_in[15:0]``
     - in
     - serial inputs of chains 0 to 15
   * - ``scan_out[15:0]``
     - out
     - serial outputs of chains 0 to 15

In run 24 the 16 chains hold 16,171 scan flops, 1,010 or 1,011 each, and four
lockup latches where a chain crosses between clock trees, so they shift
correctly with one test clock. Every chain runs mainly on ``core_clk`` and
reaches one other tree from a ``core_clk`` segment. The scan flops' QN
output feeds the next flop, so a chain inverts once for each flop and its
polarity at ``scan_out`` follows from its length. The layout writes the
chain order as ``build/pnr/scan_chains.txt``, one line per cell with its
chain, position, kind, instance and clock tree, for the test pattern
generator. The spare flops are in no chain. The 3,204 flops behind the 15
clock gates are scan flops on the chains like any other: ``scan_en`` drives
every gate's test enable, so in shift each gate stays open, and in a capture
cycle, with ``scan_en`` at 0, each gate follows its enable as in ``func``.

Only shift is constrained and signed off. The tester drives ``scan_in`` and
samples ``scan_out`` with 2 ns each way at 100 MHz. A capture cycle, with
``scan_en`` at 0 and ``scan_mode`` at 1, is not timed by the block's views,
so the chip's test timing must treat capture as untimed or time it from the
netlist and SPEF.

Spare cells
-----------

The layout carries spare cells for metal-only changes after tape-out, about
1% of the standard-cell area, in nine clusters. Five stand at the centre of
the cells of the units where a late fix is most likely, and four at the
centre of the cells in each half of the two bands. A cluster whose centre
falls on a macro or its halo moves to the nearest clear spot. The spares are
not part of the planned size.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - cluster
     - centred on the cells of
   * - ``decoder``
     - ``rx_template_decoder``
   * - ``packer``
     - ``tx_template_packer``
   * - ``tag_tracker``
     - ``tag_tracker``
   * - ``rx_lanes``
     - the eight receive lanes
   * - ``tx_lanes``
     - the eight transmit lanes
   * - ``north_west``, ``north_east``
     - the west and east halves of the receive band
   * - ``south_west``, ``south_east``
     - the west and east halves of the transmit band

Each cluster holds the same number of sets, one row of cells each, a few
rows apart.

.. list-table:: One spare set
   :header-rows: 1
   :widths: 34 10 56

   * - cell
     - count
     - note
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - holds every input of the set low
   * - ``INVx1_ASAP7_75t_R``
     - 2
     -
   * - ``INVx2_ASAP7_75t_R``
     - 1
     -
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     -
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     -
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - a 2:1 mux with one of the inverters on its select, since the kit has
       no mux cell
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     -
   * - ``BUFx4_ASAP7_75t_R``
     - 1
     -
   * - ``DFFHQNx1_ASAP7_75t_R``
     - 2
     - clock pin on the tie net

The cells are named ``spare_<cluster>_<n>``, the tie cells
``spare_<cluster>_tie_<k>`` and their nets ``spare_<cluster>_low_<k>``. Outputs
are left open. The spare flops are unclocked registers by design, outside
the clock trees and the scan chains, so a flat timing run of the chip lists
them as unclocked. An ECO that uses one connects it to a nearby leaf of its
tree and must time it again.

Each cluster holds nine sets, 108 cells and nine tie cells. Its centre in
run 8 is given below. The centres follow the placement of the unit's cells,
and a cluster that would fall on a macro moves beside it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - cluster
     - near
     - centre (um)
   * - ``decoder``
     - ``rx_template_decoder``
     - 79.91, 112.71
   * - ``packer``
     - ``tx_template_packer``
     - 76.70, 43.73
   * - ``tag_tracker``
     - ``tag_tracker``
     - 72.76, 79.64
   * - ``rx_lanes``
     - the receive lanes
     - 179.93, 92.39
   * - ``tx_lanes``
     - the transmit lanes
     - 197.58, 27.28
   * - ``north_west``
     - receive band, west half
     - 66.86, 106.31
   * - ``north_east``
     - receive band, east half
     - 153.35, 109.98
   * - ``south_west``
     - transmit band, west half
     - 58.66, 53.29
   * - ``south_east``
     - transmit band, east half
     - 159.51, 47.90

In all there are 810 gates, 162 flops and 81 tie cells, 1,053 cells and
115.7 um2, which is 0.99% of the standard-cell area without the tie cells
(run 8). They are not part of the planned size.

Speed grade
-----------

A second grade of the block, ``weaver_tldl_1500``, runs ``core_clk`` at
1.5 GHz (666.7 ps) for a chip whose core PLL runs there. Its views come from
``make handoff GRADE=1500`` into ``build/weaver_tldl_1500/handoff/``, with the
same file names as the released block's, and ``make check_handoff
GRADE=1500`` checks them as above. Figures are from run 25 against run 24
(release 1.6).

What is the same: the RTL and the synthesized netlist, the outline
(215.136 x 144.720 um), every pin with its layer and place, the macro
placement, the bump array and its feed points, the M8 and M9 mesh, the
orientation rule (both copies in R0), the spare cells, the clock gates and
their trees, the scan chains and the scan shift constraints, and the PHY,
AFU, register and scan clocks with their port budgets. The LEF abstract is the released one's outline and pins.

What differs:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - released block, run 24
     - speed grade, run 25
   * - ``core_clk`` period, setup uncertainty
     - 740.7 ps, 22.3 ps
     - 666.7 ps, 20.1 ps
   * - bound on crossings into and out of ``core_clk``, reset pins, and
       ``scan_in``/``scan_out`` in ``func``
     - 740.7 ps
     - 666.7 ps
   * - setup WNS at SS
     - +20.4 ps
     - +14.4 ps
   * - hold WNS, every corner and mode
     - +9.8 ps
     - +9.8 ps
   * - hold at TT, ``func`` and ``shift``
     - +14.7 ps, +14.7 ps
     - +14.7 ps, +14.7 ps
   * - hold buffers
     - 4.78% of cell area
     - 4.85%
   * - SLVT share of cells
     - 11.4%
     - 11.4%
   * - worst insertion delay (``core_clk`` in ``func`` at SS)
     - 344.9 ps
     - 344.9 ps
   * - power at the workload
     - 245.0 mW
     - 257.7 mW
   * - static drop from the bumps, VDD and VSS
     - 2.09%, 2.47%
     - 2.19%, 2.59%

The grade's cells differ from the released block's only in threshold class
on some paths of ``core_clk`` and in the hold buffers of its own routed ECO,
so its leakage is a little higher and its dynamic power follows the core
clock. The drop limit of 3% a rail is the same, and holds at the grade's
workload power. The Liberty views of the grade carry the ``core_clk``
arcs at its own period, and its ``func`` SDC names the 666.7 ps clock: the
chip reads one grade's views or the other's, never a mix.

Estimates
---------

The macros have typical timing and power views only, so these figures are
estimates:

* the block's power at the workload, of which the macros take about four
  fifths, and with it the static drop and the strap currents of section
  Power;
* every Liberty arc whose path inside the block reaches a macro pin, which
  carries the macro's typical setup and hold. The AFU transmit inputs
  (``afu_tx_*_valid``, ``afu_tx_data_owner`` and the three payloads) reach
  the write enable, address and data pins of the transmit queues and
  carriers with no register between;
* all timing inside the block at the macro pins, at every corner, which
  carries a 10% derate in place of corner views.
