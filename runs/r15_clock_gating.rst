Runs 15 to 19: clock gates on the register banks, both grades signed off again
==============================================================================

The RTL gained hand-placed clock gates (specification, section Clock
gating): one ``clock_gate`` wrapper around ``ICGx4_ASAP7_75t_L``, test
enable on ``scan_en``. Sources: commits b98fe88 to f1f40a3.

Synthesis and placement
-----------------------

Synthesis keeps the 15 gates and their 3,204 registers (``build/synth/gates.txt``;
bits per gate 46 to 368, the table of the specification, section Clock
gating). Against the release 1.3 netlist rebuilt from 6a99112, on the
flow's own figures: synthesized area with the macros 17,106.8 to
16,697.6 um2 (-2.4%), standard-cell area after the scan swap (the
floorplan's ``core:`` line) 11,021 to 10,612 um2 (-3.7%), with the same core
of 210.82 x 140.40 um, and utilization after detailed placement 65.3% to
64.0%. Each gate takes the place of its bank's hold multiplexers.

Attempts
--------

Power is sign-off's at the workload (``--only power`` on each routed
layout for runs 15 to 17, the whole run for 18 and 19). Standard cells are
``power_mw`` less ``macro_power_mw``; the release gave 49.3 mW at 1.35 GHz.

.. list-table::
   :header-rows: 1

   * - run
     - gates, registers behind them
     - standard cells (mW)
     - sequential / clock / combinational (mW)
     - what it decided
   * - 15
     - 107 (96 deskew words, 11 core_clk), 6,096 (37.1%)
     - 39.5 (-19.9%)
     - 18.7 / 11.0 / 9.7
     - the deskew words' gated branch reached their registers about 45 ps
       after the free ones; ``phy_rx_clk`` had 67.2 ps of skew and 394.9 ps
       of insertion in shift (over both targets), so the deskew words stay
       ungated
   * - 16
     - 11 core_clk, 2,928 (17.8%)
     - 45.3 (-8.2%)
     - 21.4 / 13.3 / 10.6
     - gates hung straight on trunk nets left ``core_clk`` at 102 ps of skew
       at the clock tree stage; a bank made in a loop now gets a tap buffer
       with its own tree, and early taps get pad buffers
   * - 17
     - 21 (queue heads added), 3,994 (24.3%)
     - 43.5 (-11.8%)
     - 20.1 / 12.6 / 10.8
     - the receive queue heads' gates could not be balanced on the small
       ``afu_clk`` tree (57.1 ps of skew at the clock tree stage, the data
       head 55 ps late), so they stay ungated
   * - 18
     - 15 core_clk, 3,204 (19.5%)
     - 45.0 (-8.7%)
     - 21.1 / 13.5 / 10.5
     - the released block, signed off
   * - 19
     - the same, 1.5 GHz grade
     - 47.0 (-9.5% against 52.0)
     - 22.1 / 14.3 / 10.7
     - the grade, signed off

The aim of a quarter less standard-cell power is missed in both grades
(``signoff/pending``, ``clock-gating-power``).

Clock trees
-----------

In shift the ``core_clk`` mux now takes ``scan_clk`` from the port's net,
the ``scan_clk`` buffers are SLVT and the other muxes move up the
``scan_clk`` tree, which won back the shift margin. Routed figures of the
layout's own report (max insertion at SS, skew at the register clock pins):

.. code-block:: text

   tree          release (run 12 layout)       run 18
                 func   shift  skew            func   shift  skew
   core_clk      329.8  351.4  17.8            326.2  321.0  44.6
   afu_clk       203.9  375.7  11.4            206.1  261.3  17.2
   reg_clk       143.0  361.3   3.3            125.0  240.6   3.3
   phy_rx_clk    213.3  363.2  13.8            210.7  329.8  15.2
   phy_tx_clk    178.7  359.7  13.4            186.6  301.4   9.1

The project's clock check on run 18 (every corner and mode): worst
insertion 324.6 ps (``core_clk``, func, SS), worst skew 46.5 ps
(``core_clk``, FF), 3,204 registers behind 15 gates counted, gate delay
21.7 to 37.0 ps at SS. Each gate's registers arrive within -22 to +24 ps
of the free registers' mean at the clock tree stage. The macro clock pins
lead by 12.4 to 120.7 ps (16 of 48 in the planned window).

Clock-gating checks at the gates' ``ENA`` pins on the routed layouts
(``scripts/gate_checks.tcl``, a report without a verdict, in func with
propagated clocks and the routed SPEF; sign-off's slack check times the same
checks with every other endpoint):

.. code-block:: text

   layout   setup, worst at SS                             hold, worst at FF
   run 18   +90.3 ps  u_tx_queues.u_cmd_head...entry1       +89.6 ps  g_ahead[3]
   run 19   +23.0 ps  u_tx_queues.u_cmd_head...entry2       +89.6 ps  g_ahead[3]

The routed setup figure is lower than the placed, ideal-clock one of the
specification (139.9 ps at 740.7 ps), since the gate's clock pin leads its
registers by the gate's delay and its branch.

The hold script counts 16,453 register clock pins timed in shift, none
without its clock edge, on the release 1.3 layout (rebuilt from 6a99112)
and on run 18's.

Sign-off
--------

.. code-block:: text

   run 18  make signoff SIGNOFF_OPTIONS=--record (build in the project folder)
           SIGNOFF PASS weaver_tldl: 28 passed
           setup +24.0 ps, hold +9.7 ps, power 245.1 mW (macros 200.1), drop 2.08% VDD, 2.47% VSS
           mutants 27 of 30, 19 of 20; hold buffers 4.43%, SLVT 10.8%, utilization 66.4%
           own checks: hold, cells, floorplan, hand-off, scan shift, reset_x passed; the clock
           check missed on 22 macro write clocks that the SRAM views do not mark as register
           clocks (a fault of the check, fixed in commit 3b568fe
           and passed (64 figures) when run again on the same layout)
   run 19  make signoff GRADE=1500 SIGNOFF_OPTIONS=--record
           SIGNOFF PASS weaver_tldl_1500: 28 passed, every own check passed
           threshold stage: -48.4 to +9.9 ps (router's timer); sign-off setup +11.8 ps, hold +10.4 ps
           power 257.7 mW (macros 210.6), drop 2.19% VDD, 2.59% VSS; hold buffers 4.43%, SLVT 10.9%
   clean clone of f1f40a3, empty build/: make signoff SIGNOFF_OPTIONS=--record
           SIGNOFF PASS weaver_tldl: 28 passed, every own check passed
           final.def 9195e877..., final.gds 51638803... (run 18's, byte for byte)
   signoff run signoff/weaver_tldl.toml --release, own --out, run 18's build (30 min)
           SIGNOFF PASS weaver_tldl: 29 passed; not applicable: frozen, antenna, rebuilt,
           levels, faults (record 17 of 17)
   signoff run signoff/weaver_tldl_1500.toml --release, own --out, run 19's build (32 min)
           SIGNOFF PASS weaver_tldl_1500: 29 passed; not applicable: frozen, antenna, rebuilt,
           levels, faults (record 17 of 17)

Release rebuild
---------------

From a clean clone of b2430a9 (layout inputs those of f1f40a3) with an
empty ``build/``: ``make eco gds handoff`` and ``make eco gds handoff
GRADE=1500`` built both layouts, then ``make signoff
SIGNOFF_OPTIONS=--record`` and ``make signoff GRADE=1500
SIGNOFF_OPTIONS=--record`` ran one after the other and found every stage up
to date by content.

.. code-block:: text

   weaver_tldl       SIGNOFF PASS: 28 passed (35 min); hold, cells, clocks (64 figures),
                     floorplan, bumps, hand-off (104 figures), scan shift through 16 chains
                     (16,133 flops), reset_x: all passed; runs/signoff.csv unchanged
                     final.def 9195e87716e6296481df270843dcb58ee325164690c86c653658ddb4ad513fae
                     final.gds 51638803cfeaab683988533b11921cdd00b069880048e75444a20905d8889bad
                     (run 18's, byte for byte; runs/weaver_tldl.sha256)
   weaver_tldl_1500  SIGNOFF PASS: 28 passed (37 min); the same own checks, all passed;
                     runs/signoff.csv unchanged
                     final.def 738b442cf05dd48d90cc5495fc6babcef6c11c0ff73f9befa659baf083a78558
                     final.gds 9fd06ae2351963822bb13a672779b7d91df9e85dd689fd58f0e4668bca944e91
                     (run 19's, byte for byte)

Not run: cloning of gates (no bank spread past its gate's tree), and any
proof of the four surviving mutants.
