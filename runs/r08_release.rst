Run 8: the fixed RTL, spare cells and the new macro supply, signed off for release 1.0
=======================================================================================

``make signoff SIGNOFF_OPTIONS=--record`` rebuilt every stage from
synthesis to GDS and the hand-off views from a clean checkout of commit
89556a5 with an empty ``build/``, then ran the whole sign-off in both modes
at every corner and the project's own checks. A second run,
``signoff run signoff/weaver_tldl.toml --release`` with its own output
folder, judged the same build against the release bars. The two took
112 and 91 minutes, side by side.

.. code-block:: text

   PASS  lock, design, bench, placement, size, structure, grid, coverage, macros,
         crossings, equiv, parasitics, electrical, slack, corners, lvs, power,
         gatesim, ir, routing, drc, mutants, rtl, exceptions, clocks, sdc,
         constrained, goals
   N/A   frozen, antenna, rebuilt, levels, faults, record (figures written)
   SIGNOFF PASS weaver_tldl: 28 passed
   --release: SIGNOFF PASS weaver_tldl: 29 passed (record within 2%)

   hold (final): PASS: 3 figures, each within its target
   cells (final): PASS: 1 figure, each within its target
   clocks (final): PASS: 62 figures, each within its target
   check_floorplan: PASS: 0 misses
   check_handoff: PASS: 104 figures, each within its target
   FAIL scan_shift build/pnr/final.v   (chain 12: 1099 mismatches, see below)
   PASS reset_x RTL

The changes since run 6 are the three RTL fixes found by the new testbench
rows (training time-out, replay request from send idle, credits of dropped
packets), 1,053 spare cells in nine clusters, and the macros fed by via
stacks from the M9 straps (run 7). Three layouts of the same netlist came
before this run, each judged by sign-off's layout and timing checks, and
each decided one fix to the flow:

* 8a (sources of 7e55e4a): ``reg_rst_n`` met logic with no buffer. Global
  placement had buffered the port, so the port buffering skipped it, and
  repair then removed that buffer. Every input now gets a buffer of its
  own, and an output whose net also feeds logic inside gets one that drives
  only the port. The hand-off check had read the views up to 54.5 ps
  pessimistic on the AFU valid and ready inputs for the same reason, and
  passes within 1 ps since.
* 8b (the same, with the buffers at ports marked dont_touch as a first
  fix): five pins over the slew limit behind them, so that fix was dropped
  for the one above.
* 8c (1c487fc, then c377605): 9 pins of the ``scan_mode`` net at 0.35 ns
  of slew at SS against 0.32. Both modes hold ``scan_mode`` constant, so
  repair never looked at it, and sign-off still holds it to the limit. The
  routed repair now frees it as it frees ``scan_en`` (89556a5). The chain
  list also stopped on a clock inverter that repair had put on chain 12,
  and both chain traces now follow one.

Run 8's layout equals the last of those layouts byte for byte (its DEF),
since the thread count is pinned.

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 8
   * - setup WNS (sign-off, SS)
     - +28.6 ps
     - +27.1 ps
   * - hold WNS (sign-off, FF)
     - +9.0 ps
     - +9.5 ps
   * - hold at TT, func / shift
     - +15.5 / +15.5 ps
     - +21.2 / +21.2 ps
   * - hold buffers
     - 3.28% of cell area
     - 2.88% (5,153 cells)
   * - SLVT share
     - 7.1%
     - 5.3%
   * - skew, worst tree at the register pins
     - 31.1 ps
     - 20.0 ps (``core_clk``)
   * - insertion, worst tree (SS)
     - 365.4 ps
     - 362.3 ps (``afu_clk`` in shift)
   * - IR drop VDD / VSS
     - 1.00% / 1.26%
     - 1.95% / 1.50%
   * - supply wires below M8 over the macros
     - 2,690
     - 0
   * - router and deck DRC
     - 0
     - 0
   * - die area
     - 31,134.5 um\ :sup:`2`
     - 31,134.5 um\ :sup:`2`
   * - utilization (sign-off, routed)
     - n/r
     - 67.0%
   * - standard-cell area
     - 12,019 um\ :sup:`2`
     - 12,105 um\ :sup:`2`
   * - power at the workload
     - 246.7 mW
     - 249.2 mW
   * - spare cells
     - none
     - 1,053 cells, 115.7 um\ :sup:`2`, 0.99%
   * - mutants caught
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - line and branch coverage
     - 98.9%, 97.3%
     - 99.0%, 97.6%

The hold-buffer share comes from a cell count of the routed layout, and
the spare-cell figures from the placement log. The figures are written to
``runs/signoff.csv`` by the sign-off command (``--record``).

The scan shift simulation of ``make signoff`` read chain 12 against the
wrong polarity, because its polarity count missed the same clock inverter,
and failed on a chain that shifts correctly. The count was fixed in commit
8b1deb2, which changes no layout input, and the simulation then passed on
this run's netlist with 0 mismatches on all 16 chains.

Still open, in ``signoff/pending``: the macro clock leads (16 of 48 pins at 40 to 150 ps, the rest at -15.7 to 37.9 ps), the
drop along the M9 straps when the chip feeds them at points
(``ir-strap-feed``), the torn Gray pointer that RTL simulation cannot
show, five surviving mutants, and the reserved host slot that returns no
credit. The SRAM timing and power rest on typical-only views, so every
figure that involves a macro is an estimate. The DRC deck ran on a sample
of the die's windows, as sign-off draws them.
