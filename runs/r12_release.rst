Run 12: release 1.2, the testbench's open items closed
======================================================

The RTL, the constraints and the layout scripts are those of release 1.1.
What changed is the testbench, the GDS writer and the open items:

- the ``crc_errors`` run sends every reserved host slot type (4 to 15) in
  each of the four slot positions, alone, beside a command, a response and a
  credit return, and in a full flit with a data run of three flits (240
  flits). After every 12 flits it reads the host protocol error count and
  checks that every credit kind is back where it was, and the scoreboards
  check that the other slots and the data run reach their carriers;
- the ``skew`` run ends with a retrain in which lanes 0 and 5 lead the others
  by 1 to 4 blocks and lane 5's init counts are 128 off. The link must come
  up within 10 us with every lane locked and carry traffic. This catches
  mutant 104, the elastic FIFO's newer-count test taking every unequal count
  as newer, which then never aligns lane 5;
- the crossing runs of run 11 (``runs/r11_injection.rst``);
- the GDS is written with zero timestamps and the library name
  ``weaver_tldl`` (commit 765ba12).

``make signoff SIGNOFF_OPTIONS=--record`` ran from a clean checkout of
commit 79b1bd2 with an empty ``build/``, and rebuilt every stage from
synthesis to the hand-off views, then ran the whole sign-off and the
project's own checks, in 85 minutes. ``signoff run signoff/weaver_tldl.toml
--release -j 6`` then judged the same build on an output folder of its own,
with nothing else running, in 76 minutes.

.. code-block:: text

   PASS  lock, design, bench, placement, size, structure, grid, coverage,
         macros, crossings, electrical, parasitics, slack, corners, equiv,
         lvs, power, gatesim, routing, ir, drc, mutants, rtl, clocks,
         exceptions, sdc, constrained, goals
   N/A   frozen, antenna, rebuilt, levels, faults, record (15 figures written)
   SIGNOFF PASS weaver_tldl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   --release: SIGNOFF PASS weaver_tldl: 29 passed (record: 17 of 17 figures within their bars)

   PASS  mutants  all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
                  control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   PASS  coverage lines: 99.023 % (at least 90), 1622 of 1638 covered
                  branches: 97.623 % (at least 90), 657 of 673 covered

   hold (final): PASS: 3 figures, each within its target
   cells (final): PASS: 1 figure, each within its target
   clocks (final): PASS: 62 figures, each within its target
   check_floorplan: PASS: 0 misses
   check_handoff: PASS: 104 figures, each within its target
   PASS scan_shift build/pnr/final.v
   PASS reset_x RTL

Function against run 10
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (release 1.1)
     - run 12 (release 1.2)
   * - bench runs
     - 12, all pass
     - 12, all pass (``crc_errors`` with the reserved-slot phase, ``skew``
       with the count-error retrain)
   * - mutants caught, all
     - 27 of 30 (survivors 4, 11, 25)
     - 27 of 30 (survivors 4, 11, 25)
   * - mutants caught, control
     - 18 of 20 (survivors 90, 104)
     - 19 of 20 (survivor 90; 104 caught by ``test=skew,seed=1``)
   * - line and branch coverage
     - 99.0%, 97.6%
     - 99.0% (1,622 of 1,638), 97.6% (657 of 673)
   * - crossing runs, synchronizer delay injected
     - none
     - 33 runs: 30 pass, 3 listed misses (run 11)
   * - binary pointer copy with injection
     - none
     - 33 of 33 runs stop on the transmit FIFO's assertion

The four survivors were not proved equivalent. No proof was run, so each
rests on an argument, and ``signoff/pending`` marks them argued, not proved.
Mutants 11 and 25 are argued equivalent at the ports. Mutants 4 and 90 may
show there, with an AFU reset pulse shorter than one ``afu_clk`` period in
link down, or with a lane lock bit read within two ``phy_rx_clk`` edges of a
lane being disabled, and are not worked out.

The new phases also passed in the second simulator on seed 1 (``skew``,
``crc_errors`` and ``training``), and every test passed on seeds 2 and 3 in
Verilator.

Layout and GDS
--------------

No layout input changed, and the routed DEF is run 10's file byte for byte.
The layout figures are therefore those of run 10 (setup +33.1 ps, hold
+7.3 ps, drop 2.09% on VDD and 2.47% on VSS, DRC 0, power 249.4 mW), and
``runs/signoff.csv`` is unchanged.

.. code-block:: text

   9298ec16c255aa572e0627ce44187e21205b4c331d6f110ebb957f092ded58a5  build/pnr/final.def
   18cf8de8a978ad55aaf6f287c0a312976691332e78b6e5279365b4f0aaa5b043  build/pnr/final.gds

The GDS was built three times with the new writer and gave the same
sha256 each time: twice from run 10's routed DEF, and in two clean builds
from empty folders, one of commit 467e0f5 and this run's of 79b1bd2, whose
layout inputs are the same files. The first of those two builds, brought
to 79b1bd2, found every stage up to date. The hand-off copy
``build/handoff/weaver_tldl.gds`` is the same file.

Open
----

``signoff/pending`` keeps the macro clock leads (17 of 48 pins at 40 to
150 ps), the four surviving mutants, argued and not proved, and the
crossing runs' reset edges. It adds three weaknesses found while building
the tests: no shortest reset pulse is specified, a lane whose init counts
are 128 off aligns only in some lane orders, and the reserved slot's
response neighbour is itself a protocol error. Not run for this release:
the crossing model in the second simulator, a timing of the bench's twelve
runs on a quiet machine, and any proof of the survivors.
