Run 4: routing and the routed ECO
=================================

The first global and detailed route (route1 in the layout notes) ended with
20,419 router DRC violations:

.. code-block:: text

   V8 cut spacing      13,600   M8 mesh over the rails against the rails' via stacks
   M8 minimum step      6,800   the same crossings
   macro to macro          19   back-to-back macro columns 10 nm apart

The M8 mesh over the cell rows was dropped, so the rails are fed from the
M9 straps through via stacks, and M8 straps remain over the macros only.
Back-to-back macro columns were moved 0.216 um apart. That left 316
violations at one macro pin edge (route2), and snapping the macros to
0.432 um made it 1,297 (route3), because pin access depends on where the
nearest M5 track falls against each pin edge. Keeping every macro's pin edge
within 30 nm of an M5 track outside it gave 0 violations (route4), and every
run since has had none.

Sign-off's electrical check then found 82 ports that met logic directly,
and 470 ps edges on eight scan enable pins behind a small inverter. Every
port now has its own buffer, kept through repair, and the ECO repairs the
scan enable net with ``scan_en`` freed from case analysis.

.. list-table:: Routed layout (commit 12147ba, slow corner unless stated)
   :header-rows: 1

   * - figure
     - value
   * - setup WNS
     - ``core_clk`` +22.9 ps, ``afu_clk`` +19.5 ps, PHY clocks +235 ps or more
   * - hold WNS, both modes
     - +25.6 ps at SS, +14.9 ps at TT, +9.0 ps at FF
   * - hold buffers
     - 5,876 cells, 396 um\ :sup:`2`, 3.29% of standard-cell area
   * - SLVT share
     - 10.4% of cells
   * - global route
     - no tile over 100%; 138 tracks on 129 edges over the capacity left
       after the 25% reserve, all with free tracks
   * - router DRC
     - 0
   * - standard cells
     - 74,036 (12,020 um\ :sup:`2`), 66.9% utilization with macros and taps

The flow goes from netlist to GDS in about five minutes with eight threads.
