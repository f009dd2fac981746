Run 11: synchronizer delay injected at the clock-domain crossings
==================================================================
In RTL simulation every bit of a synchronized bus moves on the same
destination edge, so a pointer that is not Gray coded, or that steps by more
than one entry per source cycle, still passes the testbench. For this run we
replaced ``sync_2ff`` in the simulation's file list with a model in
``tb/inject/`` that has the same name, parameter and ports. Every bit whose
input changed since the last destination edge takes its new value at that
edge or one edge later, drawn at random per bit and per change (50% here).
In reset the model equals the RTL. Synthesis and sign-off still read
``rtl/sync_2ff.sv``.

``make sim-inject`` runs all eleven tests on three seeds in Verilator. Each
seed also moves the asynchronous clocks. The specification gives nominal
frequencies only, and the bench steps time in 1 ps, so each period is drawn
from nominal and one 2 ps step either side, and each start phase from
anywhere within one period. ``core_clk`` keeps its period and only its
phase moves. The runs were made on commit b81411b with this change applied.

Results
-------

The columns give each clock's period and start phase in ns, and the
delayed changes out of all input changes seen by the synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 12 6 8 44 18 12

   * - test
     - seed
     - inject
     - clocks (period/phase, ns)
     - delayed changes
     - verdict
   * - workload
     - 1
     - 50%
     - rx 1.2392/1.165, tx 1.2392/0.522, afu 0.9980/0.507, reg 10.0000/7.737, core 0.7407/0.667
     - 26212 of 52522
     - PASS
   * - resets
     - 1
     - 50%
     - rx 1.2392/1.165, tx 1.2392/0.522, afu 0.9980/0.507, reg 10.0000/7.737, core 0.7407/0.667
     - 32149 of 64362
     - FAIL
   * - crc_errors
     - 1
     - 50%
     - rx 1.2392/1.165, tx 1.2392/0.522, afu 0.9980/0.507, reg 10.0000/7.737, core 0.7407/0.667
     - 77462 of 155568
     - PASS
   * - xlate
     - 1
     - 50%
     - rx 1.2392/1.165, tx 1.2392/0.522, afu 0.9980/0.507, reg 10.0000/7.737, core 0.7407/0.667
     - 39817 of 79702
     - PASS
   * - credits
     - 1
     - 50%
     - rx 1.2392/1.165, tx 1.2392/0.522, afu 0.9980/0.507, reg 10.0000/7.737, core 0.7407/0.667
     - 29345 of 58771
     - PASS
   * - registers
     - 1
     - 50%
     - rx 1.2392/1.165, tx 1.2392/0.522, afu 0.9980/0.507, reg 10.0000/7.737, core 0.7407/0.667
     - 21319 of 42750
     - PASS
   * - skew
     - 1
     - 50%
     - rx 1.2392/1.165, tx 1.2392/0.522, afu 0.9980/0.507, reg 10.0000/7.737, core 0.7407/0.667
     - 27032 of 54149
     - PASS
   * - mixed
     - 1
     - 50%
     - rx 1.2392/1.165, tx 1.2392/0.522, afu 0.9980/0.507, reg 10.0000/7.737, core 0.7407/0.667
     - 29048 of 58200
     - PASS
   * - slow_ack
     - 1
     - 50%
     - rx 1.2392/1.165, tx 1.2392/0.522, afu 0.9980/0.507, reg 10.0000/7.737, core 0.7407/0.667
     - 17450 of 34962
     - PASS
   * - burst4
     - 1
     - 50%
     - rx 1.2392/1.165, tx 1.2392/0.522, afu 0.9980/0.507, reg 10.0000/7.737, core 0.7407/0.667
     - 24543 of 49169
     - PASS
   * - training
     - 1
     - 50%
     - rx 1.2392/1.165, tx 1.2392/0.522, afu 0.9980/0.507, reg 10.0000/7.737, core 0.7407/0.667
     - 42025 of 84037
     - PASS
   * - workload
     - 2
     - 50%
     - rx 1.2392/0.187, tx 1.2392/0.739, afu 0.9980/0.753, reg 10.0020/5.048, core 0.7407/0.257
     - 26194 of 52557
     - PASS
   * - resets
     - 2
     - 50%
     - rx 1.2392/0.187, tx 1.2392/0.739, afu 0.9980/0.753, reg 10.0020/5.048, core 0.7407/0.257
     - 32059 of 64352
     - FAIL
   * - crc_errors
     - 2
     - 50%
     - rx 1.2392/0.187, tx 1.2392/0.739, afu 0.9980/0.753, reg 10.0020/5.048, core 0.7407/0.257
     - 77482 of 155448
     - PASS
   * - xlate
     - 2
     - 50%
     - rx 1.2392/0.187, tx 1.2392/0.739, afu 0.9980/0.753, reg 10.0020/5.048, core 0.7407/0.257
     - 39647 of 79531
     - PASS
   * - credits
     - 2
     - 50%
     - rx 1.2392/0.187, tx 1.2392/0.739, afu 0.9980/0.753, reg 10.0020/5.048, core 0.7407/0.257
     - 29248 of 58666
     - PASS
   * - registers
     - 2
     - 50%
     - rx 1.2392/0.187, tx 1.2392/0.739, afu 0.9980/0.753, reg 10.0020/5.048, core 0.7407/0.257
     - 21279 of 42764
     - PASS
   * - skew
     - 2
     - 50%
     - rx 1.2392/0.187, tx 1.2392/0.739, afu 0.9980/0.753, reg 10.0020/5.048, core 0.7407/0.257
     - 26853 of 53887
     - PASS
   * - mixed
     - 2
     - 50%
     - rx 1.2392/0.187, tx 1.2392/0.739, afu 0.9980/0.753, reg 10.0020/5.048, core 0.7407/0.257
     - 29094 of 58336
     - PASS
   * - slow_ack
     - 2
     - 50%
     - rx 1.2392/0.187, tx 1.2392/0.739, afu 0.9980/0.753, reg 10.0020/5.048, core 0.7407/0.257
     - 17484 of 35002
     - PASS
   * - burst4
     - 2
     - 50%
     - rx 1.2392/0.187, tx 1.2392/0.739, afu 0.9980/0.753, reg 10.0020/5.048, core 0.7407/0.257
     - 24497 of 49165
     - PASS
   * - training
     - 2
     - 50%
     - rx 1.2392/0.187, tx 1.2392/0.739, afu 0.9980/0.753, reg 10.0020/5.048, core 0.7407/0.257
     - 41313 of 82900
     - PASS
   * - workload
     - 3
     - 50%
     - rx 1.2392/1.213, tx 1.2432/0.267, afu 1.0000/0.937, reg 10.0020/7.766, core 0.7407/0.640
     - 26414 of 52432
     - PASS
   * - resets
     - 3
     - 50%
     - rx 1.2392/1.213, tx 1.2432/0.267, afu 1.0000/0.937, reg 10.0020/7.766, core 0.7407/0.640
     - 32433 of 64420
     - FAIL
   * - crc_errors
     - 3
     - 50%
     - rx 1.2392/1.213, tx 1.2432/0.267, afu 1.0000/0.937, reg 10.0020/7.766, core 0.7407/0.640
     - 78387 of 156081
     - PASS
   * - xlate
     - 3
     - 50%
     - rx 1.2392/1.213, tx 1.2432/0.267, afu 1.0000/0.937, reg 10.0020/7.766, core 0.7407/0.640
     - 40270 of 79928
     - PASS
   * - credits
     - 3
     - 50%
     - rx 1.2392/1.213, tx 1.2432/0.267, afu 1.0000/0.937, reg 10.0020/7.766, core 0.7407/0.640
     - 29495 of 58623
     - PASS
   * - registers
     - 3
     - 50%
     - rx 1.2392/1.213, tx 1.2432/0.267, afu 1.0000/0.937, reg 10.0020/7.766, core 0.7407/0.640
     - 21457 of 42619
     - PASS
   * - skew
     - 3
     - 50%
     - rx 1.2392/1.213, tx 1.2432/0.267, afu 1.0000/0.937, reg 10.0020/7.766, core 0.7407/0.640
     - 27697 of 54998
     - PASS
   * - mixed
     - 3
     - 50%
     - rx 1.2392/1.213, tx 1.2432/0.267, afu 1.0000/0.937, reg 10.0020/7.766, core 0.7407/0.640
     - 29174 of 58004
     - PASS
   * - slow_ack
     - 3
     - 50%
     - rx 1.2392/1.213, tx 1.2432/0.267, afu 1.0000/0.937, reg 10.0020/7.766, core 0.7407/0.640
     - 17515 of 34901
     - PASS
   * - burst4
     - 3
     - 50%
     - rx 1.2392/1.213, tx 1.2432/0.267, afu 1.0000/0.937, reg 10.0020/7.766, core 0.7407/0.640
     - 24755 of 49064
     - PASS
   * - training
     - 3
     - 50%
     - rx 1.2392/1.213, tx 1.2432/0.267, afu 1.0000/0.937, reg 10.0020/7.766, core 0.7407/0.640
     - 42588 of 84483
     - FAIL

Failures with the Gray pointers
-------------------------------

Four of the 33 runs fail. The RTL was not changed, so each stays listed as
a miss:

.. code-block:: text

   FAIL resets seed 1: BENCH FAIL 5260000 129 link-down words after the flush fell, expected 128: the link left down  after the edge fixed by phy_rx_rst_n
   FAIL resets seed 2: BENCH FAIL 2987000 129 link-down words after the flush fell, expected 128: the link left down  after the edge fixed by core_rst_n
   FAIL resets seed 3: BENCH FAIL 11420000 cfg_ack rose at 11405.045 ns after reg_rst_n, expected at the edge of 11395.043 ns
   FAIL training seed 3: BENCH FAIL 25308000 AFU: ready outputs 1111 changed to 1011 with valid, owner and payload inverted

The three reset failures come from exact edge counts. The reset tables fix
the edge at which each event happens after a reset, and the link-down count
is measured from the fall of one synchronized level to the lanes'
reaction to another. Real synchronizers can put either event one edge
later, so these counts hold only to within one edge per synchronizer on
the path. Either the specification gives them as ranges or the design must
carry both events through one synchronizer. The training failure is a ready
output that fell while valid was held, with a crossing delayed by one
edge. It has not been traced yet.

The binary pointer
------------------

``make sim-inject-binary`` builds the same bench with
``tb/inject/cdc_pointer_binary.sv``, a copy of ``cdc_pointer`` that sends
the binary count. The target passes only if some run ends on a scoreboard
error or an assertion. All 33 runs failed, each on the same assertion in
the transmit FIFO, so the target passed:

.. code-block:: text

   FAIL workload seed 1: [407000] %Error: tx_fifo.sv:154: Assertion failed in weaver_tldl_tb.dut.u_tx_fifo: 'assert' failed.
   FAIL skew seed 2: [933000] %Error: tx_fifo.sv:154: Assertion failed in weaver_tldl_tb.dut.u_tx_fifo: 'assert' failed.
   PASS binary pointer caught in: build/sim/inject/binary.burst4.1.log

That assertion (fewer than 62 beats used at a write) fires when a torn pop
pointer makes the FIFO look fuller than it is. The same binary copy is the
bad input that shows ``make sim-inject`` failing. Each Verilator build takes
about 80 seconds. With its build in place ``make sim-inject`` ran its 33
runs in 28 seconds, and ``make sim-inject-binary`` took 1 minute 37 seconds
with its build, so the two CI steps add about 3 minutes.

What the injection cannot show
------------------------------

The model moves a change by at most one whole destination edge. It cannot
show a glitch on a source signal within one cycle, a flop that stays
metastable across two edges, a value between 0 and 1 reaching logic, or a
combined path ahead of a synchronizer. It also draws delays only at the
synchronizer, so a bus that reaches the far domain without one is not
exercised. The static crossing check in sign-off remains the cover for
those cases, and the torn-pointer row stays open for them.
