Run 10: release 1.1, signed off from the bumps
==============================================

``make signoff SIGNOFF_OPTIONS=--record`` was run from a clean checkout of
commit 6963b2c with an empty ``build/``. It rebuilt every stage from
synthesis to GDS and the hand-off views, but its sign-off step was killed
by the machine's out-of-memory handler 12 minutes in, together with a
release run and two DRC runs started beside it. A second
``make signoff SIGNOFF_OPTIONS=--record`` on the same build found every
stage up to date (by content), checked the bump feed points against the
layout, and ran the whole sign-off in both modes at every corner and the
project's own checks, in 92 minutes. ``signoff run
signoff/weaver_tldl.toml --release -j 6`` then judged the same build on an
output folder of its own against the release bars, in 74 minutes.

.. code-block:: text

   PASS  lock, design, bench, placement, size, structure, coverage, grid,
         macros, crossings, parasitics, electrical, slack, corners, equiv,
         lvs, gatesim, power, routing, drc, ir, mutants, rtl, exceptions,
         clocks, sdc, constrained, goals
   N/A   frozen, antenna, rebuilt, levels, faults, record (15 figures written)
   SIGNOFF PASS weaver_tldl: 28 passed
   --release: SIGNOFF PASS weaver_tldl: 29 passed (record: 17 of 17 figures within their bars)

   PASS  ir  drop/VDD 2.0883 % (at most 3), 14.6 mV at u_rx_queues.u_cmd_ram_low.u_macro (25.612, 100.224)
             drop/VSS 2.4731 % (at most 3), 17.3 mV at u_rx_queues.u_cmd_ram_high.u_macro (5.2, 99.456)
             note: static, with ideal supplies: VDD at the 1431 points of power.sources; VSS at the 1219 points of power.sources

   check_bumps: the committed feed points match this layout
   hold (final): PASS: 3 figures, each within its target
   cells (final): PASS: 1 figure, each within its target
   clocks (final): PASS: 62 figures, each within its target
   check_floorplan: PASS: 0 misses
   check_handoff: PASS: 104 figures, each within its target
   PASS scan_shift build/pnr/final.v
   PASS reset_x RTL

The change since run 8 is the supply grid (run 9, attempt 3) and the
sign-off feed points at the chip's bumps. The RTL, the constraints and the
rest of the flow are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - figure
     - run 8 (release 1.0)
     - run 10 (release 1.1)
   * - setup WNS (sign-off, SS)
     - +27.1 ps
     - +33.1 ps
   * - hold WNS (sign-off, every corner and mode)
     - +9.5 ps
     - +7.3 ps
   * - hold at TT, func / shift
     - +21.2 / +21.2 ps
     - +21.0 / +21.0 ps
   * - hold buffers
     - 2.88% (5,153 cells)
     - 2.96% (5,341 cells)
   * - SLVT share
     - 5.3%
     - 5.6%
   * - skew, worst tree at the register pins
     - 20.0 ps (``core_clk``)
     - 17.9 ps (``core_clk``, SS)
   * - skew, sign-off's figure with the macro clock pins
     - 51.8 ps
     - 50.5 ps
   * - insertion, worst tree (SS)
     - 362.3 ps (``afu_clk`` in shift)
     - 374.5 ps (``afu_clk`` in shift)
   * - IR drop VDD
     - 1.95%, straps held ideal
     - 2.09% (14.6 mV) from the bumps
   * - IR drop VSS
     - 1.50%, straps held ideal
     - 2.47% (17.3 mV) from the bumps
   * - router and deck DRC
     - 0
     - 0 (53,433 stock markers on the 66 windows of the default draw)
   * - power at the workload
     - 249.2 mW
     - 249.4 mW (macros 200.1 mW)
   * - die area
     - 31,134.5 um\ :sup:`2`
     - 31,134.5 um\ :sup:`2`
   * - utilization (sign-off, routed)
     - 67.0%
     - 67.0%
   * - placed cells
     - 74,168
     - 74,355
   * - mutants caught, line and branch coverage
     - 27 of 30, 18 of 20; 99.0%, 97.6%
     - the same

The new stacks sit over the 32x46 register files only, and the M8 and M9
straps take no signal track. Global routing ended 225 tracks over the
capacity left after the 25% reserve (208 in run 8), on 155 gcell edges of
the congestion map against 131, most of them along the west edge of the
transmit carriers' channel (x = 22.2 to 22.8 um), where they were in run 8
too, and detailed routing cleared them all. The worst setup path is
6 ps better than in run 8. The insertion delay of the ``afu_clk`` tree in
shift grew by 12 ps and has
5.5 ps left to the 380 ps target. The tree builder's run differs from run 8's
only through the placement, which the new grid's rails and stacks moved.
The hold WNS fell by 2.2 ps and stays above 0 at every corner and mode.

The deck checks a fifth of the die's windows on each draw. Four more draws,
each ``signoff run --only drc --seed N`` on an output folder of its own:

.. list-table::
   :header-rows: 1

   * - seed
     - windows
     - markers judged
     - stock markers, not judged
   * - default
     - 66 of 330
     - 0
     - 53,433 in 19 rules
   * - 2
     - 66 of 330
     - 0
     - 58,668 in 19 rules
   * - 3
     - 66 of 330
     - 0
     - 55,112 in 19 rules
   * - 4
     - 66 of 330
     - 0
     - 55,736 in 19 rules
   * - 5
     - 66 of 330
     - 0
     - 56,305 in 19 rules

A rebuild of the same commit at the pinned thread counts gives the same
``final.def`` byte for byte. It does not give the same ``final.gds``, against
what this record said at first:

.. code-block:: text

   9298ec16c255aa572e0627ce44187e21205b4c331d6f110ebb957f092ded58a5  build/pnr/final.def
   430764c1c5c1ccf21a7388acff3617346f59b0a9548ee0b14ba35bb4b4d063e6  build/pnr/final.gds

Correction, 2026-12-23. The GDS writer of this release put the time of
writing into every library and structure header, and named the library
after the first cell library (``asap7sc7p5t_28_SL``). A clean rebuild of
commit b81411b, whose layout inputs are those of 6963b2c, gave SIGNOFF PASS,
an unchanged ``runs/signoff.csv`` and the same ``final.def``, but another
``final.gds``. From commit 765ba12 the GDS is written with zero timestamps
and a library named ``weaver_tldl``, and two builds of one layout give the
same file (run 12, ``runs/r12_release.rst``).

Still open, in ``signoff/pending``: the macro clock leads (17 of 48 pins
at 40 to 150 ps, the rest at -17.7 to 38.8 ps), the torn Gray pointer that
RTL simulation cannot show, five surviving mutants, and the reserved host
slot that returns no credit. The SRAM timing and power rest on typical-only
views, so every figure that involves a macro is an estimate, and so is the
drop at the macros, whose current sign-off spreads over their pins. The
bumps, the package and the chip's grid above the pads are not in the drop.
