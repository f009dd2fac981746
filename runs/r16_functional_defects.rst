Runs 22 and 23: release 1.4's functional defects mended, both grades signed off again
=======================================================================================

Seven defects of release 1.4 lost or corrupted data, hung the link or
miscounted errors. The RTL mend is commit 93ce47b; the interface and the
specification changed with it for training and for rows of replay flits
(e14125c). The layout was run again from synthesis for the released block
(run 22), and the speed grade's threshold stage and routed ECO were run
again on it (run 23). Every ECO stage is part of the flow, so no script or
patch of an earlier ECO is left outside it.

Defects, mends and tests
------------------------

Each new test was run on the release 1.4 RTL, where it fails, and on the
mended RTL, where it passes (Verilator, seeds 1 and 2; the lines below are
the testbench's).

.. list-table::
   :header-rows: 1
   :widths: 22 30 28 20

   * - defect
     - cause
     - mend
     - test, and its failure on 1.4
   * - 1, replay buffer overrun near full: a later replay resent another
       flit's contents
     - the packer's registered ``room`` was computed in the cycle that the
       replay buffer took a control flit, before that flit and its run were
       counted, so the next launch could exceed the free entries by one
       flit and that run
     - ``room`` is cleared in that cycle
     - ``replay_full``, also at two slots a flit: "flit 162 arrived again
       with other contents", and the replay buffer's assertion
       ``stored < 128`` (two slots, seeds 1, 3 and 4; four slots never
       reached the overrun)
   * - 2, a replay start for a number nobody asked for
     - a request outside the stored window became an empty replay from
       the next new number
     - such a request is ignored on arrival and when its start row would
       go out
     - ``replay_rows``: "replay start row for 189 due 0, which none of our
       request rows named"; "4 start rows after request rows 64 below the
       host's ack"
   * - 3, a link held down over 1024 core cycles never left down
     - ``leave_down`` tested ``down_cycles[8]``, clear from cycle 1024 on
       and from 512 to 767
     - at least 256 cycles is ``|down_cycles[10:8]``
     - ``leave_down``: "the link had not left down 1175 ns after the
       release" for each of six holds; 194 link-down words after a 440 ns
       ``phy_rx_rst_n``
   * - 4, training never completed with a far end that needs its 64 good
       blocks
     - an end left send init at the first good init, so it could stop
       sending init flits before the far end's lanes had locked, which
       they cannot while that end still sends its 64 link-down blocks
     - send init ends at a good idle, or after 128 more init flits
       following the first good init
     - ``retrain``: "link not up within 2500 ns" and "within 4500 ns", a
       far end with 64-block lock leaving down first, at start-up and
       after a link-down mid-run
   * - 5, a replay request after a replay start had ended discard
     - the pending request was cleared only when it was sent
     - it is cleared when discard ends, and a request row going out is cut
       short
     - ``replay_rows``: 20 to 28 lines of "replay request row for N, where
       none of our spans failed"
   * - 6, data flits acting as link flits in discard
     - in discard the run lengths are lost, and a data flit holding a link
       flit's image with a good CRC was taken for one
     - replay requests and starts go in rows of nine, acted on only at the
       row's last flit; a run holds at most eight data flits, so a whole
       row always contains a real link flit. Init flits are ignored in
       discard.
     - ``replay_rows``: "unexpected or duplicate item ...fa4efa4efa4efa4e",
       the link went down
   * - 7a, AFU protocol errors lost one of two in one cycle
     - a one-bit OR of the two drop events
     - the register counts both
     - ``error_counts``: ``PROTOCOL_ERRORS`` 0xc4 and 0xc2 for 0xc8
   * - 7b, a reserved kind with a failed CRC raised the host count
     - the reserved kind was judged before the CRC
     - a reserved kind raises the host count only when its lone CRC
       passes, and counts in ``CRC_ERRORS`` otherwise
     - ``error_counts``: "CRC_ERRORS 0, PROTOCOL_ERRORS 00010000; expected
       1 and 00000000" for the five flips that read as reserved
   * - 7c, a failed init flit counted at a training time-out
     - whether a failure counts was taken from the current state, not the
       one in which the flit arrived
     - the arrival state is carried to the check
     - ``leave_down``: "CRC_ERRORS 4 after 5 training time-outs"

Defect 6 needed rows on both ends, so its test could only be shown to fail
on 1.4 with a host that sends rows of one flit (a scratch copy outside the
project), where the forged command reached the AFU. The host model now
follows the mended interface: rows of nine, 64-block lock, the new send init
exit and the 4096-cycle time-out. The existing ``training`` test moved one
lane's bad headers from block 150 to 280, since send init lasts longer now.

The reference model follows the same rules, with 32 new cases (74 pass,
31 of the new ones fail on the model as it stood). The reset test now opens
a receive flit before each reset on every seed; before, on some seeds the
reset fell between flits and its cut-packet check did not run.

Weaknesses found and listed in ``signoff/pending``: a resent flit exactly
128 below the expected number is taken as new (``duplicate-128``), and the
reference model looks data owners up after a duplicate control flit
(``reference-model-owners``). The check of defect 7c depends on the flit
phase at each time-out: on 1.4 the count rose at 1 to 4 of the five
time-outs over seeds 1 to 5. A stray request that names the failed span's
own number looks to the host like a legitimate repeat, so defect 5 is
caught only when the stray names another number.

Layout
------

Synthesis gives 57,854 cells and 16,465 registers, 38 more than release
1.4 for the framer's row state, the replay buffer's rows and the init
count. Against release 1.4 (run 18), on the flow's own figures: synthesized
area 16,697.6 to 16,708.9 um2, standard-cell area after the scan swap 10,612
to 10,626 um2, utilization after detailed placement 64.0% to 63.9%. The
flow, its settings and the 15 clock gates with their 3,204 registers are
release 1.4's. The released layout took 7 min from synthesis to GDS at 8
threads, and the grade's threshold stage, routed ECO and GDS about 4 min.

Routed figures of the layout's own tree report (max insertion at SS in
func and shift, skew at the register clock pins at SS):

.. code-block:: text

   tree          run 18                        run 22
                 func   shift  skew            func   shift  skew
   core_clk      326.2  321.0  44.6            347.6  343.2  30.4
   afu_clk       206.1  261.3  17.2            206.2  262.2  10.9
   reg_clk       125.0  240.6   3.3            121.0  243.1   5.3
   phy_rx_clk    210.7  329.8  15.2            216.4  341.7  13.5
   phy_tx_clk    186.6  301.4   9.1            181.8  303.5  13.8

The ``core_clk`` tree came out about 21 ps longer and 14 ps better
balanced than run 18's, with the same settings. The project's clock check
gives a worst insertion of 346.5 ps (``core_clk``, func, SS) and a worst
skew of 30.7 ps (``core_clk``, FF), both within their targets. The macro
clock pins lead by -3.5 to 133.9 ps, 18 of 48 in the planned window
(``macro-clock-lead``). The gate checks of ``scripts/gate_checks.tcl`` were
not run on these layouts; sign-off's slack check times the gates' enables
with every other endpoint.

Sign-off
--------

.. code-block:: text

   run 22  make signoff SIGNOFF_OPTIONS=--record
           SIGNOFF PASS weaver_tldl: 28 passed; not applicable: frozen, antenna, rebuilt,
           levels, faults, record
           setup +17.9 ps (u_replay_buffer.ack_apply to stored[6]), hold +10.6 ps at FF
           power 244.0 mW (macros 200.1, registers 20.7, clock 13.2, combinational 10.0)
           drop 2.08% VDD, 2.47% VSS; lines 98.9%, branches 97.8%
           mutants 27 of 30 and 19 of 20 (survivors 4, 11, 26, 90, as in run 18)
           own checks: hold (4.43% hold buffers, TT 17.0 / 17.0 ps), cells (SLVT 7.2%),
           clocks (65 figures), floorplan, bumps, hand-off, scan shift, reset_x: all passed
           final.def 2e5eb8a50c0567371f39076d54538ca1b58d40a9fa96d9bfd3e818dc19d3c6ee
           final.gds d2a0246d414b77495cad19d78d7eee3f3fa3bb40a6e591d271c5d922aba4a484
   run 23  make signoff GRADE=1500 SIGNOFF_OPTIONS=--record
           SIGNOFF PASS weaver_tldl_1500: 28 passed; not applicable: frozen, antenna,
           rebuilt, levels, faults, record
           threshold stage: -59.6 to +10.0 ps on the router's timer, 1,275 cells moved to a
           faster threshold class; sign-off setup +12.9 ps, hold +10.8 ps at FF
           power 256.6 mW (macros 210.6, registers 21.8, clock 13.9, combinational 10.3)
           drop 2.19% VDD, 2.59% VSS; mutants and coverage as run 22
           own checks: hold (4.43%, TT 17.0 / 17.0 ps), cells (SLVT 7.8%), clocks (worst
           insertion 346.5 ps, skew 30.7 ps), floorplan, bumps, hand-off, scan shift,
           reset_x: all passed
           final.def 7e117775d48e38e3eaed391a975bfa2a2fe054a7ec8e914882dac73a4644a123
           final.gds fc21964489794aef170062df3d1a26b6cddef76122fc1af92ef2b4e3e375f8cb

The bench's twelve sign-off runs hold the five new tests in two combined
runs, ``link_training`` and ``replay_errors``, since sign-off allows twelve
(specification, section Verification). The first whole run of run 22 was
stopped: the bench overrode the DUT's slot count for the two-slot run,
which the netlist simulations could not build, and it listed 17 runs.

Release runs, each on its own ``--out`` on the builds of runs 22 and 23:

.. code-block:: text

   signoff run signoff/weaver_tldl.toml --release
           SIGNOFF PASS weaver_tldl: 29 passed; not applicable: frozen, antenna, rebuilt,
           levels, faults (record 17 of 17)
   signoff run signoff/weaver_tldl_1500.toml --release
           SIGNOFF PASS weaver_tldl_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
           (record 17 of 17)

The test command (``.ci/run``) ran on a clean clone of 2b7a0ce with a bare
``PATH`` and no home folder: 16 of 16 steps passed, and the clone's layout
was run 22's ``final.def`` and ``final.gds`` byte for byte. Not run: the
gate checks of ``scripts/gate_checks.tcl``, the Murphi models, and a
clean-clone rebuild of the grade.
