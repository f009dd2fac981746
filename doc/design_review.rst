Weaver-TLDL design review
=========================

The plan was reviewed against the requirements before design work began,
again for a second set of cases, and once more for the supply path to the
macros, which replaced their M5 and M8 straps (rows G1 to G6). Every
finding below was shown with a concrete failing case. Each has its fix in
the Weaver-TLDL specification, or the reason why there is none.
The last column names the tests and runs that cover it. "To run" marks a
cover that has not run on the design yet.

The clock gating section of the plan was reviewed later, when gates were
added to the released block (rows P1 to P5). Their fixes are in the
Weaver-TLDL specification, section Clock gating. Run 18 is the whole
sign-off of the gated 1.35 GHz layout, and run 19 that of the 1.5 GHz
grade.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - Every flit was written into the single-port replay macros and read
       back before CRC insertion, 4 port cycles a flit, so the transmitter
       managed 337.5 M flits/s against the link's 390.6 M.
     - serious
     - A first send goes on to CRC and acknowledgement insertion while it
       is written. The macros are read only in a replay.
     - ``+test=workload``: ``tx_gbytes_per_s`` 24.98 against 24.5, and
       the replay buffer's assertion that its macros are read only in a
       replay, in every run (pass)
   * - R2
     - With 125 flits stored, a control flit with a run of 8 filled the
       replay buffer after two data flits. The idles that followed were
       taken as data, so an error-free link saw CRC errors. A missing data
       beat did the same.
     - serious
     - A control flit starts only when the buffer has room for it and its
       whole run and every data beat of the run is in the carriers.
     - ``+test=slow_ack``: at least 100 flits unacknowledged with no CRC
       error or replay request at either end. ``+test=mixed``: command
       data written 150 ns after its command, no CRC error (pass)
   * - R3
     - A reissued command found its tag still in reissue requested and was
       refused, a reissue response found no free queue entry, and an
       ``xlate_done`` that overtook its translation pending was lost.
     - serious
     - Five tag states with the interface's table, a reissue picker using
       an entry not owed to the host, host response credit at most 31, and
       the ``xlate_done`` command credit returned when applied.
     - Murphi tag pipeline model. ``+test=xlate``: both orders, a reissue
       with the response queue held full, and eight reissues against a
       full host response credit with no response lost (pass). Reference
       model tag tests (pass)
   * - R4
     - Eight back-to-back control flits of four commands need 4 writes a
       flit on one port while flits arrive every 3.46 core cycles, so the
       latency grew to 10 cycles and writes collided.
     - serious
     - The framer reads a flit only when both beats are present and the
       queues can take every write of the previous flit. Done and failed
       responses are written at decode.
     - ``+test=burst4``: a full command credit of four-command flits,
       three times, and the decoder's assertion that a control flit's last
       queue write falls within 8 cycles, in every run (pass)
   * - R5
     - Command data and response data shared one carrier, so an AFU that
       served its queues in another order could give a read response's
       data to an MMIO write.
     - serious
     - An owner bit on every data beat, data crossing in link order.
     - ``+test=mixed``: both data kinds in one control flit each way,
       owner bit checked on every beat (pass)
   * - R6
     - With no sequence numbers or replay marker, a receiver in discard
       could not find the first resent flit, an empty replay or a lost
       request left both ends waiting, and lost incremental acknowledgements
       leaked replay entries.
     - serious
     - Implicit 8-bit sequence numbers, cumulative acknowledgements, a
       replay start for every replay, a repeated replay request, duplicates
       dropped.
     - Murphi link replay model. ``+test=crc_errors``: corrupted control,
       data and idle flits each way and lost replay requests, delivery
       exactly once, error and replay counters (pass). Reference model
       replay tests (pass)
   * - R7
     - A 20-cycle ``core_rst_n`` cleared our link state while the host
       stayed locked, and a ``phy_rx_rst_n`` dropped 62 flits that no
       replay recovered.
     - serious
     - Any link down sends invalid headers for at least 64 blocks, and the
       link comes up only through an init exchange that restarts sequence,
       replay and credits at both ends.
     - Murphi link replay model. ``+test=resets``: each reset alone in
       mid-traffic, with link-down headers for 64 blocks after each (pass).
       ``+test=training``: link-down headers after a retrain (pass)
   * - R8
     - A reset of the AFU side alone could tear a multi-bit Gray pointer,
       replay twelve received commands and hand a new command's tag to an
       old response.
     - serious
     - ``afu_rst_n`` takes the link down, and every port's ready is forced
       low by the asynchronous assertion of any reset behind it.
     - ``+test=resets``: ``afu_rst_n`` in mid-traffic, no item delivered
       twice or after the link down, no transfer while a reset is asserted,
       an AFU command offered in the first cycle after the release (pass)
   * - R9
     - ``phy_tx_clk`` is the line rate over 32, so the link carries 25.0
       GB/s, not 25.78. Sending a word every cycle overran the gearbox, and
       a 25.0 GB/s goal left no room for one idle flit.
     - serious
     - One empty cycle in 33 with header 2'b11, goal 24.5 GB/s each way.
     - ``+test=workload``: both figures 24.98 against 24.5. Every run: one
       empty cycle in 33 with data bits 0 while up (pass)
   * - R10
     - Split at mid-height, the south band held 5,175 um2 of macros against
       2,366 um2 in the north and sat at 73% against 53%.
     - serious
     - Band boundary about 76 um above the south edge, tag tracker and
       credit manager just north of it.
     - floorplan check in CI, first placement's utilization and congestion
       (to run)
   * - R11
     - One cycle of skew between two lanes of one elastic FIFO macro mixed
       halves of two flits in every beat, so no CRC passed and the link
       never came up.
     - serious
     - An 8-word deskew buffer for each lane, aligned during training, and
       all four FIFOs written through one shared pointer pair.
     - ``+test=skew``: skews of 0 to 4 blocks with differing valid gaps,
       then one block of skew with lanes locking at different times, no CRC
       error (pass)
   * - L1
     - A transmit FIFO kept full added 82 ns to every acknowledgement and
       credit return.
     - lesser
     - The FIFO is held between six and eight flits.
     - ``+test=workload`` and ``+test=mixed``: every acknowledgement is 25
       to 55 ns old at the far end (pass). With the FIFO's room raised to 16
       flits in a copy of the RTL, ages of 58 to 63 ns fail it
   * - L2
     - ``cfg_rdata`` came from a ``core_clk`` flop.
     - lesser
     - Read data is captured in ``reg_clk`` on the synchronized acknowledge.
     - ``+test=registers``: reset values, read back and clearing (pass).
       Sign-off crossing check (to run)
   * - L3
     - Lane lock and link state crossed as unlisted levels.
     - lesser
     - Status levels are a listed crossing kind, and settings are static
       while the link is up.
     - Sign-off crossing check (to run). ``+test=registers``: lane lock,
       alignment and link state in ``LINK_STATUS`` (pass)
   * - L4
     - Early macro clock taps had no window.
     - lesser
     - 40 to 150 ps ahead of the registers.
     - clock tree run, sign-off hold at FF (to run)
   * - L5
     - Hold repair needs the HB delay cells, which the platform bars by
       default, and the hold-buffer area had no estimate.
     - lesser
     - HB cells allowed for hold, estimate 5 to 6% of cell area.
     - hold-buffer area report (to run)
   * - L6
     - The IR plan needs bumps closer than 50 um, which the block cannot
       provide itself.
     - lesser
     - The pitch is a requirement on the chip's bump plan in the
       integration notes, and M3 to M7 carry no standard-cell straps.
     - sign-off IR check, floorplan check in CI (to run)
   * - L7
     - The ``core_clk`` insertion estimate of 280 to 320 ps holds only with
       the clock wire RC set for the layers used.
     - lesser
     - The clock wire RC is set for M6 and M7 in the tree build.
     - clock tree run, sign-off skew and insertion (to run)
   * - C1
     - A commit of 16 data beats moved the crossing Gray pointer from 0 to
       16, two bits at once, and ``afu_clk`` could sample 31 and hand the
       AFU stale beats. RTL simulation moves both bits together and passes.
     - serious
     - In ``rx_queues`` a Gray pointer follows the committed pointer by one
       entry per core cycle, and only the follower crosses.
     - Sign-off crossing check (to run). ``+test=burst4``: a control flit
       with a run of 8 and exactly its 16 beats at the AFU, and every run
       fails on a stale or repeated beat (pass). Reference model follower
       test (pass). Crossing runs with synchronizer delay injected per bit,
       every test on three seeds (run 11, pass but for the listed reset
       edges), where a binary copy of the pointer crossing fails on the
       transmit FIFO's assertion (pass)
   * - C2
     - After a link down the AFU saw only valid and ready fall, took the
       next write's beats as the rest of the old one, and waited forever
       for responses to its outstanding commands.
     - serious
     - ``afu_rx_link_up`` output, every queue flushed on every link down,
       and the AFU abandons its outstanding work.
     - ``+test=resets``: every link reset cuts a receive data packet at
       the AFU, ``afu_rx_link_up`` is low for at least one cycle, and
       nothing sent before the link down arrives after it. This run first
       failed with ``afu_rx_data_valid`` falling one ``afu_clk`` cycle
       before ``afu_rx_link_up``. Link-up now falls with the flush itself
       (pass). ``+test=training``, ``+test=skew`` and ``+test=registers``
       retrains (pass)
   * - C3
     - Response data waited behind write data with no command credit,
       while the host withheld that credit until it got the response, so
       both ends waited forever.
     - serious
     - Transmit carriers split into command and response halves with their
       own pointers, ready bits and data credits. Receive keeps one shared
       carrier with separate credits, and the AFU drains receive data
       without waiting on other transfers.
     - ``+test=credits``: with the host's credit returns held back, 16
       responses with data pass the AFU's writes that wait for command
       credit, and the block stops at its response data credit (pass).
       ``+test=mixed`` (pass). Reference model credit tests (pass)
   * - C4
     - A lane that locked one init flit late aligned on the previous init
       flit, the identical init flits passed their CRC, and every later
       flit mixed two flits.
     - serious
     - Init flits carry a running count in every lane's block, and lanes
       align on equal counts.
     - ``+test=skew``: lanes that lock one to four init flits late (pass)
   * - C5
     - One end's only init flit was corrupted. It went up while the other
       end waited for an init flit that never came.
     - serious
     - Three-step training: init until a good idle arrives or 128 more init
       flits have followed the first good init, then idle until a good idle
       or control arrives. The exact case first
       failed in simulation in two ways, both fixed: a corrupted flit in
       send idle left the receiver in discard with no replay request
       allowed, and an end whose only init flit passed before its lanes
       locked waited forever. A replay request now goes out from send
       idle, and training times out after 4096 locked cycles.
     - Murphi link replay model. ``+test=training``: host init flits
       corrupted at start-up, and every init flit of the block corrupted at
       a retrain, so that only its idle flits end the host's send init
       (pass). The host after one init exchange sends its only init flit
       corrupted and a corrupted idle flit, and the block comes up after
       its time-out. At the lanes, the one init flit that the block can
       align on is corrupted, with one idle flit corrupted in each training
       step, and the block comes up with one replay request and no
       time-out. Both carry traffic afterwards with no CRC error (pass).
       ``+test=retrain``: a far end that locks after 64 good blocks leaves
       down first, at start-up and after a link-down mid-run, and the link
       comes up with no time-out (pass). Reference model training test
       (pass)
   * - C6
     - The transmit header codes had no invalid header for link down, so
       the far end kept lock and the link hung.
     - serious
     - 2'b01 is the sync header and 2'b10 the link-down header, which block
       lock counts as bad.
     - ``+test=training``: link-down headers with data bits 0 for 64
       blocks after every link down, 2'b01 then 2'b00 on every block while
       up, lock kept at 15 bad headers in a window and lost after 40 (pass).
       ``+test=resets``: the same after each reset (pass)
   * - G1
     - The drop along the M9 straps was not derived. A 32x46 register file
       with one VDD strap across it sends its whole 11.8 mA along that
       strap, 74 mV with feeds 50 um apart.
     - serious
     - Release 1.1: an M8 and M9 mesh a net, fed at the chip's bumps
       (specification, Power grid). M8 straps lie on the rail lines, so
       that they join the M9 straps through the rails' own stacks and meet
       every strap of their net.
     - Sign-off IR from the bump pads, run 10 (see the runs)
   * - G2
     - A landing patch of 0.39 x 0.05 um left the V6 array 0.008 um of end
       enclosure, against the technology LEF's 0.011 um.
     - serious
     - M6 patches are 0.396 um long.
     - Sign-off routing check, 0 violations, and DRC (pass)
   * - G3
     - A 0.05 um M6 patch is not a width of the M6 width table.
     - lesser
     - None. The rows' stacks use the same 0.054 um patch, and neither the
       router's checker nor the deck reports it.
     - Sign-off routing and DRC (pass)
   * - G4
     - About 65% of the vertical tracks over the macros stay open, not three
       quarters, and 33 to 42% of M6 over the 128x64 and 256x64.
     - lesser
     - The specification gives the measured share.
     - Detailed routing with 0 violations (pass)
   * - G5
     - Pin current in a 32x46 runs up to 3 um along M4 to a stack, not
       1.6 um.
     - lesser
     - Up to 4.5 mV, counted in the block's share of the drop.
     - Derived only
   * - G6
     - The split of the 3% limit between the block and the chip was not
       stated.
     - lesser
     - Release 1.1 measures the drop from the bump pads, so the whole 3%
       runs from the pads down, and the bumps and package are the chip's
       (specification, Power grid, and the integration notes).
     - Sign-off IR from the bump pads, run 10
   * - M1
     - M9 straps of their own over the 32x46 register files (a grid
       tried for release 1.1) were not block pins, so the abstract would
       not show them to the chip.
     - serious
     - That grid was dropped. Every M9 strap of the released grid is a core
       strap and a pin.
     - Hand-off check of the LEF abstract against the GDS (run 10)
   * - M2
     - Those straps reach the mesh only through the M8 pieces that cross the
       macro, 0.25 to 0.43 ohm on VDD, which eats the gain of their 55
       stacks.
     - serious
     - Dropped with M1. The stacks into the 32x46 register files are built
       twice side by side under the continuous core straps instead.
     - Sign-off IR of that grid, 3.10% on VSS (fail, run 9), and of the
       released one (run 10)
   * - M3
     - The bump lattice lines up only with a copy in R0 whose origin lies
       on the chip's 40 um lattice. A mirrored copy puts VDD straps under
       VSS pads.
     - serious
     - The integration notes ask for both copies in R0, their origins a
       whole multiple of 40 um apart.
     - Derived only
   * - M4
     - Strap positions, clearances, stack counts and macro currents in the
       plan did not match the layout.
     - lesser
     - Corrected from the floorplan DEF.
     - Derived from the layout
   * - M5
     - Where a strap covers a pin end, the grid builds stacks of one or
       two cuts (46 and 23 ohm), not none.
     - lesser
     - The specification describes them. Their macros draw the least
       current a stack.
     - Sign-off routing and DRC (pass, run 10)
   * - M6
     - The plan gave the deck's M5 width limit as what holds a stack to four
       cuts, but sign-off does not judge that rule.
     - lesser
     - Four cuts stay: a fifth adds 25% to the cuts, and an M7 landing of
       eight would break the deck's M7 width rule, which is judged.
     - Derived only
   * - P1
     - The synthesis script barred every ``ICG`` cell and kept registers by
       name, under which an enable keeps its multiplexer, so synthesis would
       insert no gate. Dropping the keep settings would lose the register
       pairing that sign-off's equivalence rests on. Standard-cell power
       would stay near 52.0 mW against an aim of 39.0 mW.
     - serious
     - The ``clock_gate`` wrapper holds ``ICGx4_ASAP7_75t_L`` and is placed
       by hand in front of each bank. Synthesis lets only that cell through
       and keeps the gates and its register policy.
     - Synthesis gate report (``build/synth/gates.txt``): 15 gates, 3,204
       of 16,427 registers behind them (pass). ``test_clock_gate_report.py``
       (pass). Sign-off equivalence and RTL checks in runs 18 and 19 (to
       run)
   * - P2
     - At SS with 40 ps input slew, ICGx4 takes 56.0 ps at 23 fF and 85.5
       ps at 46 fF, against 43.0 and 53.8 ps for BUFx12, and drives at most
       92 fF. In ``shift`` all five trees hang from ``scan_clk``, and the
       ``afu_clk`` tree had 5.5 ps left of 380 ps. A gate in place of a
       buffer level would give 387 to 406 ps.
     - serious
     - Each gate's delay is counted in its tree. A tree with less than about
       35 ps left stays ungated (``phy_rx_clk``). Gated branches are built
       and balanced explicitly, and skew is judged at the clock tree stage
       with the gated registers counted.
     - ``test_gated_trees.py`` and ``test_check_clocks.py`` (pass). The
       clock check at every corner and mode in runs 18 and 19 (pass)
   * - P3
     - An ICG with ``SE`` held at 1 passes no rising edge in the router's
       timer. Under the shift case on ``scan_en`` the flow would neither see
       nor repair shift hold into gated registers, and the hold script
       would skip them, while sign-off times them.
     - serious
     - The flow's ``shift`` scenes free the gates' ``SE`` and hold the case
       at the scan flops' own ``SE`` pins. Sign-off and the hand-off keep
       the shift constraints.
     - ``test_check_hold.py`` and ``test_gated_trees.py`` (pass). The hold
       script's endpoint count in ``shift``, and sign-off's hold in
       ``shift`` at SS, TT and FF, in runs 18 and 19 (pass)
   * - P4
     - An enable meets the gate's clock 41 to 86 ps ahead of its registers
       and needs 52 ps of setup against 23 ps at a scan flop, and a
       synchronous reset joins every enable. The core reset fan-out into
       the transmit queues had -24.0 ps at 666.7 ps in the grade's first
       timing and about +50 ps at 740.7 ps. Gating those banks would fail
       the grade by 70 to 115 ps.
     - serious
     - A bank is gated only with about 160 ps of enable slack at 740.7 ps
       on the placed design, reset term included. Head ``entry[0]`` of every
       queue, the run-length check, the tag tracker's second stage, the
       replay CRC staging, the core reset fan-out into the transmit queues
       and link registers, and the queue pointer classes keep their
       multiplexers.
     - Enable slack of the gated banks on the placed design (specification,
       Clock gating). Placed and routed setup of both grades in runs 18 and
       19 (pass); the clock-gating checks at the gates' ``ENA`` on the
       routed layouts, worst setup +90.3 ps (run 18) and +23.0 ps (run 19)
       at SS, worst hold +89.6 ps at FF (report of
       ``scripts/gate_checks.tcl``)
   * - P5
     - The scan chain builder took only flops on the five root nets, and
       the tree walks and the clock check followed only buffers and
       inverters. Gated flops would sit on no chain, and insertion and skew
       would be computed without them.
     - serious
     - A gate's output net belongs to the tree of its clock pin. The chain
       builder, the tree walks, the clock check and the hold script pass
       through gates, and each was seen to fail on a case with a gate.
     - ``test_gated_trees.py``, ``test_check_floorplan.py``,
       ``test_check_clocks.py`` and ``test_check_hold.py`` (pass). The
       floorplan check's one place for every scan flop, the scan shift
       through every chain and the clock check's sink counts in runs 18 and
       19 (pass)
