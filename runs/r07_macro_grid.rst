Run 7: macro supply without straps below M8
=============================================

The macros' M5 and M8 straps of run 6 missed the plan's rule of power on M8
and M9 alone. Two grids were built from the synthesized netlist of the RTL
of commit 0532444 (a layout through GDS at four threads for each), and each
was judged at the floorplan and then with
``signoff run --only ir,drc,grid,routing`` on its own output folder.

Attempt 1 takes the cell grid's M9 straps over the macros and puts a via
stack from M9 straight down to every M4 supply pin of the strap's own net
that it crosses, four cuts on each of V4 to V8, with landing patches only
on M5 to M8:

.. code-block:: tcl

   define_pdn_grid -name macro_$master -macro -cells $master -voltage_domains CORE -halo 0
   add_pdn_connect -grid macro_$master -layers {M4 M9} -cut_pitch 0.114 -max_columns 4 -dont_use_vias {^M6_M5$}

The failed-via report holds 143 stacks, all where a strap covers only the
end of a pin beside the macro's signal pins. Grid, routing and DRC pass, and
the drop is 1.95% on VDD and 1.50% on VSS, both at the transmit response
queue, a 32x46 register file with a single VDD strap across it.

.. code-block:: text

   PASS  grid     7 of 7 items passed
   PASS  drc      3 of 3 items passed
   PASS  routing  6 of 6 items passed
   PASS  ir       2 of 2 items passed
         drop/VDD 1.9547 % (at most 3), 13.7 mV at u_tx_queues.u_rsp_ram.u_macro
         drop/VSS 1.4997 % (at most 3), 10.5 mV at u_tx_queues.u_rsp_ram.u_macro

Sign-off holds every M9 strap at the supply along its whole length. The
design review of the plan (G1) showed that the drop along the strap is the
larger part once the chip feeds it at points. With every strap fed only at
y = 25, 75 and 125 um, a solver run of our own with sign-off's resistances
gave 75.5 mV (10.8%) on VDD at a one-strap 32x46 register file.

Attempt 2 adds M8 straps over the six 32x46 register files, midway between
their pin rows, joined to every M9 strap that crosses them. The fed-at-points
drop fell to 48.3 mV, and sign-off's own figures did not move, as expected.
Sign-off passed, but its DRC sample held no 32x46 register file. The kit's
deck on a clip around the transmit queue column gave 93 M8.S.6 and 73 M8.S.8
markers at the new straps, 0.22 um from the stacks' M8 patches. M8.S.8 asks
for 1 um beside a long edge, and the pin rows are 0.768 um apart, so no M8
strap over these macros can meet it. Attempt 2 was dropped.

No third attempt was made. Five cuts a stack make the M5 patch wider than
M5's 0.48 um limit, and more stacks on the weak macros fall on pin ends
that the grid must leave out. The released grid is attempt 1, and the drop
along the straps stays open (``ir-strap-feed`` in ``signoff/pending``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 6 (M5 and M8 straps)
     - attempt 1 (kept)
     - attempt 2 (dropped)
   * - supply wires below M8 over the macros
     - 2,690
     - 0
     - 0
   * - IR drop VDD / VSS, sign-off
     - 1.00% / 1.26%
     - 1.95% / 1.50%
     - 1.95% / 1.50%
   * - VDD drop, straps fed every 50 um (own run)
     - n/r
     - 75.5 mV
     - 48.3 mV
   * - failed-via report entries
     - n/r
     - 143
     - 173
   * - router DRC, final
     - 0
     - 0
     - 0
   * - deck markers beyond the stock classes
     - 0
     - 0 (sample and clip)
     - 166 on the clip

Not run on these layouts: timing, power, LVS and the rest of the sign-off,
which run 8 covers on the layout with this grid. The clip covers only the
transmit queue column.
