Run 13: the 1.5 GHz speed grade, closed by threshold swaps on the released layout
=================================================================================

The speed grade ``weaver_tldl_1500`` runs ``core_clk`` at 666.7 ps with
20.1 ps of setup uncertainty (3% rounded up to 0.1 ps; the grade's limit is
20.0 ps), and bounds every crossing into or out of ``core_clk``, the reset
pins and the functional-mode scan ports at 666.7 ps. Everything else is the
released block's (specification, section Speed grade). Sources: commit
56d8424.

The released layout at the grade's period
-----------------------------------------

Run 12's routed layout (``final.odb`` with its SS parasitics) was timed with
the grade's functional constraints by ``scripts/path_report.tcl`` (the
router's own timer, one path per endpoint, 3,000 endpoints a group) and
grouped by ``scripts/path_classes.py``. The worst setup slack was
-46.4 ps (sign-off's timer had read the same path at +33.1 ps at 740.7 ps,
so about -38.6 ps was expected; the router's timer reads these paths about
8 ps worse than sign-off's). 210 ``core_clk`` endpoints failed, in 15
classes. No crossing bound (path delay group) and no other clock failed.
Depth is the cells on the worst path's data path; L, R and SL the share of
them in each threshold class; wire the share of its data path delay in net
delays (the drivers' load delay counts as cell delay).

.. code-block:: text

   from                      to                      ends   worst depth  L%  R% SL% wire%
   u_rx_template_decoder     u_tag_tracker              6   -46.4    16  38  56   6     1
   u_tag_tracker             u_tag_tracker             11   -45.5    15  53  47   0     2
   u_rx_elastic_fifo         u_rx_framer               65   -45.1    12  17  58  25     1
   u_replay_buffer           u_replay_buffer          101   -44.9    11  18  82   0     1
   u_rx_template_decoder     u_rx_template_decoder      5   -41.6    11  27  73   0     1
   u_tx_queues               u_tag_tracker              3   -27.7    12  33  50  17     1
   u_core_reset              u_tx_queues                5   -24.0    14  14  64  21     8
   u_rx_template_decoder     u_rx_queues                1   -22.9     9  22  56  11     2
   u_rx_queues               u_tag_tracker              2   -19.5    19  26  26  47     1
   u_tx_template_packer      u_tx_template_packer       2   -17.1    16  56  31  12     1
   u_tx_template_packer      u_tx_queues                1   -15.0    18  56   6  39     2
   u_tx_queues               u_tx_queues                3   -13.7    15  67  20  13     1
   u_credit_manager          u_credit_manager           2    -8.9    12  33  67   0     0
   u_rx_template_decoder     u_credit_manager           2    -4.2    14  43  50   7     1
   u_core_reset              u_link_registers           1    -1.8    11   0  64  36     5

Cause: every failing path is logic depth in RVT, not wire. The classes are
11 to 19 cells deep, half to four fifths of their cells are RVT, and wires
take 1 to 8% of the data path delay. The worst are those the plan names:
the tag tracker's first stage fed from the template decoder, the tag
tracker's own state, the framer's run-length and span logic behind the
elastic FIFO read, and the replay buffer's CRC staging. SLVT stood at 5.66%
of cells against the allowance of 28%.

Attempt 1: threshold swaps on the released routed database
----------------------------------------------------------

Fix: each failing path moves cells to a faster threshold class of the same
footprint (``flow/weaver_tldl/threshold.tcl``: the router's setup repair
with threshold swaps as its only move, aiming 10 ps past the period), on
run 12's routed database before its ECO. No cell moves, is sized, added or
removed, and every wire stays as routed, so the released parasitics hold
for the new cells. The grade's routed ECO (the released ``eco.tcl`` on the
grade's constraints) then repairs what is left and hold, and routes the
hold buffers incrementally. Building the grade from the released route
stage took 7 minutes.

Result: 829 cells changed class, 588 RVT to LVT, 190 LVT to SLVT, 23 RVT to
SLVT, and 13 to a slower class where slack allowed. Setup at SS on the
released parasitics went from -46.4 ps to +9.9 ps (router's timer), with
SLVT at 5.94%. The ECO found no setup miss and 52 endpoints under the hold margin of
5 ps, the same count as the released block's own ECO, and added 1,246 hold
buffers where the released ECO adds 1,229; it routed them with no router
DRC. After
extraction the router's timer read +9.9 ps; no ``core_clk`` endpoint is
under 0, and 112 are under +15 ps:

.. code-block:: text

   from                      to                      ends   worst depth  L%  R% SL% wire%
   u_tag_tracker             u_tag_tracker             16     9.9    17  59  29  12     1
   u_rx_elastic_fifo         u_rx_framer               25    10.1    13  38  31  31     1
   u_replay_buffer           u_replay_buffer           46    10.2    12  33  50  17     1
   u_tx_queues               u_tag_tracker              2    10.3    12  58  25  17     2
   u_rx_template_decoder     u_tag_tracker              5    10.5    11  45  36  18     3
   u_rx_template_decoder     u_rx_template_decoder      3    10.6    11  45  45   9     1
   u_rx_queues               u_rx_queues                3    10.7    12  42  50   8     1
   u_rx_framer               u_rx_framer                3    10.8    11  18  73   9     1
   u_tx_template_packer      u_tx_template_packer       2    11.9    15  40  60   0     0
   u_rx_queues               u_tag_tracker              1    12.1    15  60  13  27     1
   u_tx_template_packer      u_tx_queues                2    12.3    18  28   6  67     2
   u_replay_buffer           u_rx_queues                1    12.7    14   0  86  14     3
   u_tx_queues               u_tx_queues                2    12.8    13  38  31  31     1
   u_tag_tracker             u_rx_queues                1    14.9    16  25  12  62     1

What decided it: the attempt met timing at the first try, so no sizing
round, no new placement and no RTL change was needed, and no second or
third attempt was made. Placement and global route were not judged, since
no cell moved and no signal wire changed beyond the hold buffers' routes.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - run 12, ``weaver_tldl`` at 740.7 ps
     - run 13, ``weaver_tldl_1500`` at 666.7 ps
   * - setup WNS at SS (sign-off)
     - +33.1 ps
     - +13.8 ps
   * - hold WNS, every corner and mode (sign-off)
     - +7.3 ps
     - +7.3 ps
   * - hold at TT, func and shift (project check)
     - +21.0 ps, +21.0 ps
     - +21.0 ps, +21.0 ps
   * - hold buffers (project check)
     - 2.96%
     - 2.97% (5,358 cells, 360.2 um2)
   * - SLVT share (project check)
     - 5.6%
     - 5.8% (4,346 of 74,372)
   * - worst insertion delay (project check)
     - 374.5 ps, ``afu_clk`` in shift at SS
     - 374.5 ps, ``afu_clk`` in shift at SS
   * - worst skew at the register clock pins
     - 17.9 ps
     - 17.9 ps
   * - power at the workload (sign-off)
     - 249.4 mW
     - 262.6 mW
   * - static drop, VDD and VSS (sign-off)
     - 2.09%, 2.47%
     - 2.19%, 2.59%
   * - router DRC
     - 0
     - 0

Both layouts build byte for byte from committed files: a build in the
project's folder and a clean clone of 56d8424 with an empty ``build/`` gave
the same files.

.. code-block:: text

   cc0bd9ba8044fd8b1f303987b7512f7711a53fadde7c99a2b3614a2915b6bbe8  build/weaver_tldl_1500/pnr/final.def
   073c6f72617c197067a92f1f61affa0207ad891dac0afeedbb42a7f647c302d4  build/weaver_tldl_1500/pnr/final.gds

The LEF abstract has the released outline (215.136 x 144.720 um) and all
1,478 pins equal to the released one's; only obstruction shapes over the
hold buffers' routes differ. The ``shift`` SDC is the released one's file;
the ``func`` SDC differs only in the core period, its uncertainty and the
666.7 ps bounds.

Sign-off
--------

``make signoff GRADE=1500 SIGNOFF_OPTIONS=--record`` ran from a clean clone of
commit 56d8424 with an empty ``build/``: the released synthesis and layout
up to routing, the grade's threshold and ECO stages, its GDS and hand-off
views, the whole sign-off and the project's own checks, in 81 minutes. It
added the grade's rows to ``runs/signoff.csv``. ``signoff run
signoff/weaver_tldl_1500.toml --release -j 6`` then judged the same build on
an output folder of its own, with nothing else running, in 87 minutes.

.. code-block:: text

   SIGNOFF PASS weaver_tldl_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   --release: SIGNOFF PASS weaver_tldl_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
              (record: 17 of 17 items passed)

   slack setup/func/SS   +0.013797 ns  u_rx_template_decoder.slot_claim[1][1] to u_rx_template_decoder.list_errors_out[1]
   hold, worst           +0.007261 ns
   ir drop/VDD           2.1891 % (at most 3), 15.3 mV at u_rx_queues.u_cmd_ram_low.u_macro
   ir drop/VSS           2.5921 % (at most 3), 18.1 mV at u_rx_queues.u_cmd_ram_high.u_macro
   power total           262.6 mW on test=workload,seed=1, core_clk at 0.666 ns, corner TT
   bench                 24.992 GB/s transmit, 24.981 GB/s receive

   hold (final): PASS: 3 figures, each within its target
   cells (final): PASS: 1 figure, each within its target
   clocks (final): PASS: 62 figures, each within its target
   check_floorplan: PASS: 0 misses (released placement, the grade's chains)
   check_bumps: the grade's feed points equal signoff/weaver_tldl_1500.bumps.toml
   check_handoff: PASS: 104 figures, each within its target
   PASS scan_shift build/weaver_tldl_1500/pnr/final.v
   PASS reset_x RTL

Power rose 5.3% with the core clock (249.4 to 262.6 mW) and the drop with
it, 0.10 and 0.12 points. Utilization (cells, taps and macros over the
core, from the final DEF) is 67.0% for both layouts, within 1 um2.

Open
----

Nothing of the grade is open. The items of ``signoff/pending`` are those of
the released block and apply to the grade as they stand, since the RTL and
testbench are shared. Not run: a second or third layout attempt (the first
met), and any proof of the four surviving mutants.

