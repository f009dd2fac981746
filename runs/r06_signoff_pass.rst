Run 6: whole sign-off passes
============================

``make signoff SIGNOFF_OPTIONS=--record`` rebuilt every stage from
synthesis to GDS and the hand-off views with the sources of commit 987f874,
then ran the whole sign-off in both modes at every corner and the project's
own checks. It took 45 minutes.

.. code-block:: text

   PASS  lock, design, bench, size, placement, structure, grid, coverage, macros,
         crossings, parasitics, electrical, slack, corners, lvs, power, equiv,
         gatesim, ir, drc, routing, mutants, rtl, clocks, exceptions, sdc,
         constrained, goals
   N/A   frozen, antenna, rebuilt, levels, faults, record (figures written)
   SIGNOFF PASS weaver_tldl: 28 passed

   hold (final): PASS: 3 figures, each within its target
   cells (final): PASS: 1 figure, each within its target
   clocks (final): PASS: 62 figures, each within its target
   check_floorplan: PASS: 0 misses
   PASS scan_shift build/pnr/final.v
   PASS reset_x RTL

The changes since run 5 were the port buffers, the scan port constraints
and budgets, and the power grid. The 32x46 register files draw up to
8.3 mW at the workload (their Liberty power and the 1.8 mW that sign-off
adds), which two thin M5 straps and one M8 crossing could not carry. Each
macro master now has its own dense grid, and the M9 pitch went from 4.32 um
to 3.24 um for the rows that end at a macro halo.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 6
   * - IR drop VDD / VSS
     - 5.08% / 5.12%
     - 1.00% / 1.26%
   * - DRC markers judged (M6.W.2)
     - 31
     - 0
   * - ports without a buffer
     - 82
     - 0
   * - setup WNS (sign-off, SS)
     - +65.9 ps
     - +28.6 ps
   * - hold WNS (sign-off)
     - +9.8 ps
     - +9.0 ps
   * - hold at TT, func / shift
     - n/r
     - +15.5 / +15.5 ps
   * - hold buffers
     - n/r
     - 3.28% of cell area (5,816 cells)
   * - SLVT share
     - n/r
     - 7.1%
   * - insertion, worst tree (SS)
     - n/r
     - 365.4 ps (``afu_clk`` in shift)
   * - skew, worst tree
     - n/r
     - 31.1 ps (``core_clk``)
   * - power at the workload
     - 246.7 mW
     - 246.7 mW
   * - standard-cell area
     - 11,941 um\ :sup:`2`
     - 12,019 um\ :sup:`2`

The figures are written to ``runs/signoff.csv`` by the sign-off command
(``--record``); later runs are held within 2% of them.

Still open, in ``signoff/pending``: 18 of 48 macro clock pins lead their
registers by 40 to 150 ps (14.6 to 110.6 ps in this run), the macro supply
straps on M5 and M8 below the plan's M8 and M9, and the limits' cells
setting. The SRAM timing and power rest on typical-only views, so every
figure that involves a macro is an estimate. The DRC deck ran on a sample of
the die's windows, as sign-off draws them.

RTL freeze
----------

The RTL is frozen at commit 5964c12, the last RTL change, which this run
signed off. A later RTL change needs a reason from a report, a review or a
failing test.
