Runs 24 and 25: a resent flit exactly 128 below taken as new, both grades signed off again
===========================================================================================

Release 1.5's receive framer took a numbered flit as a duplicate only when
it lay 1 to 127 below the next expected number, while the interface
(section Sequence numbers and CRC) gives 1 to 128. A far end that still
holds all 128 of its flits can answer a repeated replay request with a
resend from exactly 128 below, and the framer then delivered those flits'
packets again and counted their credits twice. The mend is commit dff3381.
The layout was run again from synthesis for the released block (run 24),
and the speed grade's threshold stage and routed ECO on it (run 25). Every
ECO stage is part of the flow, so no script or patch of an earlier ECO is
left outside it.

Cause, mend and test
--------------------

``behind(a, b)`` in the framer tested ``b - a`` for 1 to 127. It now tests
1 to 128 (``b - a - 1`` below 128). The same function decides when a closed
span moves the expected number on, and with 1 to 128 it does so exactly
when the span's last flit was not a duplicate; with 1 to 127 the two tests
disagreed at 127 and 128 as well.

The new test ``replay_repeat`` keeps the host's replay buffer at 128 flits
(one slot per control flit, so credit returns travel in control flits of
their own), lets the host's receiver lag its lanes by 0.6 to 1 us and sets
``REPLAY_CTRL`` to 255 requests every 560 core cycles. Eight new host
control flits fail on the line, alternately one with a packet and one that
only returns command credits. The host answers the block's first request
row with a resend of all it holds and a later repeat row with another start
row for the same number, which is then exactly 128 below the block's next
expected number. The test fails if that case is never reached. It runs
alone, on the two-slot build, and within the combined sign-off run
``replay_errors``, ahead of ``replay_full``.

.. code-block:: text

   release 1.5 RTL (632fc2f), Verilator
     four slots, seeds 1-3   FAIL  (case reached 6 / 7 / 7 times)
       BENCH FAIL 6629000 host-to-AFU responses: unexpected or duplicate item ...
       BENCH FAIL 23946000 host: block overran credit kind 0 (564 used, 563 given)
       host credit kind 1 is 34 after replay_repeat, expected 31
     two slots, seeds 1-3    FAIL  (14 / 2 / 16 errors; case reached 4 / 1 / 5 times)
     replay_errors, seeds 1-3 FAIL, all failures inside replay_repeat
   mended RTL (dff3381)
     four slots, seeds 1-3   PASS  (case reached 4 / 6 / 7 times)
     two slots, seeds 1-3    PASS  (case reached 5 / 4 / 5 times)
     replay_errors, seeds 1-3 PASS; seeds 4-20 on both builds PASS (case 1 to 9 times)
     make sim SIM_SEEDS=1: every run PASS

The counter of the case was seen to fail the test on a copy where the
host kept two slots a flit and its buffer never filled ("0 of 9 repeat
answers"). Weaknesses of the test: the host model infers the block's next
expected number rather than reading it, since the bench also runs against
netlists; on some seeds the case is reached only once; the credit
scoreboard catches a doubled credit only while command credits bind, and
other kinds show in the end-of-test credit check and ``PROTOCOL_ERRORS``.
On the 1.5 RTL some runs also reported AFU-to-host commands "skipped
without a link down"; they went with the mend and were not traced further.

Layout
------

Synthesis gives 57,869 cells and 16,465 registers (run 22: 57,854). The
flow, its settings and the 15 clock gates with their 3,204 registers are
release 1.5's, with one step added to the routed ECO.

The first sign-off of the new layout failed the electrical check at one
pin: the receive queues' ``core_clk`` macro tap had been hung on the trunk
net 116 um from the trunk's driver, and sign-off read 325.2 ps of slew at
its input against the 320 ps limit (the router's timer: 319.9 ps). Timing
repair leaves clock nets alone. The routed ECO (commit 447d4bd) now puts a
buffer halfway between any clock pin over 310 ps at SS and the nearest pin
of its net, before timing repair. A first try that also removed the trunk
net's wires and routed it again took the worst clock pin to 491 ps, so the
trunk keeps its wires. With the buffer the worst clock pin reads 287.4 ps
on the router's timer, and the receive queues' macro clocks arrive as
before (284.4 against 283.8 ps).

Routed figures of the layout's own tree report (max insertion at SS in
func and shift, skew at the register clock pins at SS):

.. code-block:: text

   tree          run 22                        run 24
                 func   shift  skew            func   shift  skew
   core_clk      347.6  343.2  30.4            346.2  341.5  46.1
   afu_clk       206.2  262.2  10.9            202.2  263.5  14.2
   reg_clk       121.0  243.1   5.3            137.0  253.5   5.4
   phy_rx_clk    216.4  341.7  13.5            221.3  342.0  14.7
   phy_tx_clk    181.8  303.5  13.8            191.0  309.2   9.3

The ``core_clk`` tree came out 16 ps less well balanced than run 22's with
the same settings, and stays under the 60 ps target; the project's clock
check gives a worst insertion of 344.9 ps and a worst skew of 46.3 ps
(``core_clk``, func, SS). The macro clock pins lead by 1.7 to 102.8 ps, 18
of 48 in the planned window (``macro-clock-lead``). The SLVT share rose
from 7.2% to 11.4%, as synthesis gave 11.5% SLVT cells on the new RTL.

Sign-off
--------

.. code-block:: text

   run 24  make signoff SIGNOFF_OPTIONS=--record
           SIGNOFF PASS weaver_tldl: 28 passed; not applicable: frozen, antenna, rebuilt,
           levels, faults, record
           setup +20.4 ps (request_addr[7] to crc_errors[27]), hold +9.8 ps at FF
           power 245.0 mW (macros 200.1, registers 21.2, clock 13.4, combinational 10.4)
           drop 2.09% VDD, 2.47% VSS; lines 98.9%, branches 97.8%
           mutants 27 of 30 and 19 of 20 (survivors 4, 11, 26, 90, as in run 22)
           own checks: hold (4.78% hold buffers, TT 14.7 / 14.7 ps), cells (SLVT 11.4%),
           clocks (65 figures), floorplan, bumps, hand-off, scan shift, reset_x: all passed
           final.def 93c7c0c43bc55f386ded131f10491038212b7361f16b247587e7dc18ec47e80f
           final.gds b0e0e613ba0aef68fc85c2231af20a3d7d53b63a91fca706112b90391e6c6663
   run 25  make signoff GRADE=1500 SIGNOFF_OPTIONS=--record
           SIGNOFF PASS weaver_tldl_1500: 28 passed; not applicable: frozen, antenna,
           rebuilt, levels, faults, record
           threshold stage: -38.6 to +6.3 ps on the router's timer, 58 cells moved to a
           faster threshold class; sign-off setup +14.4 ps, hold +9.8 ps at FF
           power 257.7 mW (macros 210.6, registers 22.3, clock 14.2, combinational 10.6)
           drop 2.19% VDD, 2.59% VSS; mutants and coverage as run 24
           own checks: hold (4.85%, TT 14.7 / 14.7 ps), cells (SLVT 11.4%), clocks (worst
           insertion 344.9 ps, skew 46.3 ps), floorplan, bumps, hand-off, scan shift,
           reset_x: all passed
           final.def ebe3eb0ad5bbb4409cfc4755fb742c0fcc2f1638f197ee56710848ee4a0bb1a3
           final.gds ffdc263a05665fd7e20614afbef8b2d5991465ecaf0d0f3055f794985f47e448

The routed ECO buffered the same clock branch in run 25 as in run 24.

Release runs, each on its own ``--out`` on the builds of runs 24 and 25:

.. code-block:: text

   signoff run signoff/weaver_tldl.toml --release
           SIGNOFF PASS weaver_tldl: 29 passed; not applicable: frozen, antenna, rebuilt,
           levels, faults (record 17 of 17)
   signoff run signoff/weaver_tldl_1500.toml --release
           SIGNOFF PASS weaver_tldl_1500: 29 passed; not applicable: frozen, antenna, rebuilt,
           levels, faults (record 17 of 17)

The test command's simulation steps were run in the working tree before
the records were committed: ``make sim-inject`` over seeds 1 to 3 (51 runs
pass, ``replay_repeat`` among them, no listed miss) and ``make sim`` at
seed 3 in Verilator (21 runs pass). The second simulator passes
``replay_repeat`` at seed 1. The test command (``.ci/run``) then ran on a
clean clone of 583db32 with a bare ``PATH`` and no home folder: 16 of 16
steps passed in 48 min, and the clone's layout was run 24's ``final.def``
and ``final.gds`` byte for byte.

Clock-gating checks at the gates' ``ENA`` pins on the routed layouts
(``scripts/gate_checks.tcl``, a report without a verdict, in func with
propagated clocks and the routed SPEF):

.. code-block:: text

   layout   setup, worst at SS                             hold, worst at FF
   run 24   +101.5 ps  u_tx_queues.u_cmd_head...entry2      +101.0 ps  g_ahead[3]
   run 25    +29.7 ps  u_tx_queues.u_cmd_head...entry2      +101.0 ps  g_ahead[3]

Later runs on 5c95550 (the release's RTL, layout and bench, with one
sentence of the specification changed): the second simulator passes
``replay_repeat`` at seeds 2 and 3 and on the two-slot build at seed 1; on
a clean clone, ``make eco gds`` and then ``make eco gds GRADE=1500`` rebuilt
run 24's and run 25's ``final.def`` and ``final.gds`` byte for byte
(ebe3eb0a... and ffdc263a... for the grade) in about ten minutes; the test
command (``.ci/run``) on a clean clone with a bare ``PATH`` and no home
folder passed 16 of 16 steps in 43 min.

Not run: the Murphi models (not brought in line with rows of nine;
``murphi-link-model``), the second simulator on ``replay_repeat`` beyond
seed 3, and sign-off on the clean clone's grade (its layout files are run
25's byte for byte).
