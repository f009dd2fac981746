Run 11: synchronizer delay injected at the crossings
===================================================

RTL simulation moves every bit of a synchronized bus on the same
destination edge, so a pointer that is not Gray coded, or that steps by more
than one entry in a source cycle, still passes the testbench. For these runs
the simulation's file list takes ``sync_2ff`` from ``tb/inject/`` instead of
``rtl/``. The model has the same name, parameter and ports, and equals the
RTL in reset. Every bit whose input changed since the last destination edge
takes its new value at that edge or one edge later, drawn at random per bit
and per change, with half of the changes delayed here. The log of each run
prints the share and the seed, and the count of delayed changes at the end.
Synthesis and sign-off still read ``rtl/sync_2ff.sv``.

``make sim-inject`` runs the eleven tests of the testbench on seeds 1, 2
and 3 in Verilator, on commit 79b1bd2. Each seed also moves the asynchronous
clocks (``scripts/inject_clocks.py``). The specification gives nominal
frequencies only and the testbench steps time in 1 ps, so each period is
nominal or one 2 ps step either side of it, and each start phase lies
anywhere within one period. ``core_clk`` keeps its period.

.. list-table:: clocks of each seed, period / start phase in ns
   :header-rows: 1

   * - seed
     - ``phy_rx_clk``
     - ``phy_tx_clk``
     - ``afu_clk``
     - ``reg_clk``
     - ``core_clk``
   * - 1
     - 1.2392 / 1.165
     - 1.2392 / 0.522
     - 0.9980 / 0.507
     - 10.0000 / 7.737
     - 0.7407 / 0.667
   * - 2
     - 1.2392 / 0.187
     - 1.2392 / 0.739
     - 0.9980 / 0.753
     - 10.0020 / 5.048
     - 0.7407 / 0.257
   * - 3
     - 1.2392 / 1.213
     - 1.2432 / 0.267
     - 1.0000 / 0.937
     - 10.0020 / 7.766
     - 0.7407 / 0.640

Results
-------

Each cell gives the verdict and the delayed changes out of all input
changes that the synchronizers saw. Every scoreboard and assertion was on.

.. list-table::
   :header-rows: 1

   * - test
     - seed 1
     - seed 2
     - seed 3
   * - ``workload``
     - pass, 26,212 of 52,522
     - pass, 26,194 of 52,557
     - pass, 26,414 of 52,432
   * - ``resets``
     - listed miss, 32,149 of 64,362
     - listed miss, 32,059 of 64,352
     - listed miss, 32,433 of 64,420
   * - ``crc_errors``
     - pass, 85,970 of 172,700
     - pass, 86,157 of 172,753
     - pass, 87,014 of 173,384
   * - ``xlate``
     - pass, 39,817 of 79,702
     - pass, 39,647 of 79,531
     - pass, 40,270 of 79,928
   * - ``credits``
     - pass, 29,345 of 58,771
     - pass, 29,248 of 58,666
     - pass, 29,495 of 58,623
   * - ``registers``
     - pass, 21,319 of 42,750
     - pass, 21,279 of 42,764
     - pass, 21,457 of 42,619
   * - ``skew``
     - pass, 35,376 of 70,879
     - pass, 35,011 of 70,312
     - pass, 36,120 of 71,672
   * - ``mixed``
     - pass, 29,048 of 58,200
     - pass, 29,094 of 58,336
     - pass, 29,174 of 58,004
   * - ``slow_ack``
     - pass, 17,450 of 34,962
     - pass, 17,484 of 35,002
     - pass, 17,515 of 34,901
   * - ``burst4``
     - pass, 24,543 of 49,169
     - pass, 24,497 of 49,165
     - pass, 24,755 of 49,064
   * - ``training``
     - pass, 42,025 of 84,037
     - pass, 41,282 of 82,824
     - pass, 42,477 of 84,251

The three misses are in the reset test's checks of the first cycle after a
reset, which expect the exact edges of the specification's reset table:

.. code-block:: text

   MISS resets seed 1: 129 link-down words after the flush fell, expected 128 (phy_rx_rst_n)
   MISS resets seed 2: 129 link-down words after the flush fell, expected 128 (core_rst_n)
   MISS resets seed 3: cfg_ack rose at 11405.045 ns after reg_rst_n, expected at the edge of 11395.043 ns

Each of those rows counts edges across a synchronizer from an asynchronous
clock, so in silicon the event lands on one of two edges, and the table is
exact only to one edge. The link still sends at least 64 blocks of
link-down headers. The table and the checks are left as they are. The runs
are listed in ``tb/inject/listed_misses.txt`` and in ``signoff/pending``
(inject-reset-edges), so ``make sim-inject`` reports them as listed misses
and fails on any other failure, or on a listed run that passes. With an
empty list it failed on these three runs, and with a list that named a
passing run it failed on that run.

The first pass also failed ``training`` on seed 3 with ``AFU: ready outputs
1111 changed to 1011 with valid, owner and payload inverted``. That was a
fault of the testbench. In scan mode every register runs on ``scan_clk``,
and the AFU model's ready probe, which runs on ``afu_clk``, stayed on. With
the afu clock's phase moved, a ready fell at a ``scan_clk`` edge inside the
probe's window. The probe now stands down in scan mode (commit 560f422), and
the run passes.

Binary pointer
--------------

``make sim-inject-binary`` builds the same runs with a copy of
``cdc_pointer`` from ``tb/inject/`` that sends the binary count in place of
the Gray one. All 33 runs stopped at 407 to 408 ns on the transmit FIFO's
assertion that fewer than 62 beats are used at a write:

.. code-block:: text

   [407000] %Error: tx_fifo.sv:154: Assertion failed in weaver_tldl_tb.dut.u_tx_fifo: 'assert' failed.

The same build with ``+inject_percent=0`` passes ``workload`` on seed 1
(BENCH PASS, 0 of 98,050 changes delayed), so the injection is what shows
the torn pointer. The target passes only when a run beyond the listed
misses ends on a scoreboard error or an assertion.

The two targets add about three minutes to CI, most of it the two builds.

Not shown
---------

The model delays a change by at most one edge and never gives a value that
was not on the input. It cannot show a flop that stays metastable past the
next edge, a glitch within a cycle, or logic ahead of a synchronizer. These
rest on the synchronizer depth and on sign-off's crossing check. The model
was not run in the second simulator.
