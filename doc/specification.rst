Weaver-TLDL specification
=========================

Weaver-TLDL is the transaction- and data-link-layer endpoint of one x8
OpenCAPI 3.0 host link. Eight 32-bit PHY lanes come in and go out on the east
edge. In between, a 1.35 GHz core assembles 64-byte flits, checks their CRC,
keeps the replay buffer and acknowledgements, splits control flits into
command and response slots and packs them again on the way out. On the west
edge the attached function unit (AFU) sees command, response and data
queues in its own clock. A tag tracker follows the 64 commands that the AFU
may have outstanding, and has the AFU reissue a command that the host
answered with translation pending once the translation is done.

The block is one flat level, ``weaver_tldl``, in ASAP7, with about 80,000
placed instances and 26 SRAM macros. The accelerator carries two host links,
so the chip places the block twice. Everything that can be seen at the ports
and registers is given in the Weaver-TLDL interface. This document describes
how the block is built to meet it, and where the figures come from.

Because the block has one level, there is no hardened partition and no
flat timing across a hierarchy to check. Sign-off times the block as a
whole.

A short example of one host write: the host sends a control flit with one
command slot (``data_flits`` = 2) and a run of 2, then two data flits. The
block checks the control flit's CRC, writes the command into the receive
command queue, writes the four data beats into the receive data carriers
with owner bit 0, and commits the data when the next control or idle flit
closes the span with a good CRC. The AFU then takes the command from
``afu_rx_cmd`` and the four beats from ``afu_rx_data``, and the block returns
one command credit and two command-data credits to the host in a later
control flit.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 24 30

   * - clock
     - period
     - source
     - pin
     - domain holds
   * - ``core_clk``
     - 740.7 ps (1.35 GHz)
     - chip PLL
     - south edge at the southwest corner, beside the PLL
     - flit assembly, CRC, decode, packing, replay, tag tracker, registers
   * - ``phy_rx_clk``
     - 1241.2 ps (805.66 MHz)
     - PHY
     - east edge, centre of the receive pins
     - block lock, descrambling, deskew, elastic FIFO write side
   * - ``phy_tx_clk``
     - 1241.2 ps
     - PHY
     - east edge, centre of the transmit pins
     - transmit FIFO read side, scrambling, headers, cadence
   * - ``afu_clk``
     - 1000 ps
     - accelerator PLL
     - west edge, centre
     - AFU side of the queues and data carriers
   * - ``reg_clk``
     - 10 ns
     - configuration network
     - north edge, centre
     - configuration handshake and read data
   * - ``scan_clk``
     - 10 ns
     - tester
     - south edge
     - all five trees in scan shift

The five functional clocks are asynchronous to each other. Each enters
through a clock mux (``clock_mux``) at the root of its tree, which selects
``scan_clk`` when ``scan_mode`` is 1. No clock is divided inside the block,
so every port is timed on the clock that reaches it at the pin.

Resets
------

Every domain has its own asynchronous active-low reset pin, synchronized in
that domain by ``reset_sync`` and released synchronously. The flops use the
synchronized reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. In ``shift`` the reset synchronizers are held inactive.

Three further synchronizers gather the resets that lie behind a crossing:

* ``u_core_peers_reset`` holds the link training machine in the core down
  while ``phy_rx_rst_n``, ``phy_tx_rst_n`` or ``afu_rst_n`` is low.
* ``u_afu_port_reset`` (in ``afu_clk``) is asserted asynchronously by
  ``afu_rst_n`` or ``core_rst_n`` and forces every AFU valid and ready output
  and ``afu_rx_link_up`` to 0 at once.
* ``u_reg_port_reset`` (in ``reg_clk``) is asserted asynchronously by
  ``reg_rst_n`` or ``core_rst_n`` and holds ``cfg_ack`` at 0.

Each is released through its own two flops, so a port opens only after
every domain behind it, on both sides of its crossings, has left reset.
The port-side outcome of each reset is the table in the Weaver-TLDL
interface, section Resets. The table below says what the design does to
reach it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset alone
     - what the design does
   * - ``core_rst_n``
     - The core's registers, tag states, credits and link machine return to
       their reset values, and the link machine is in down, so ``link_down``
       is 1 and the flush level reaches the PHY and AFU domains through
       their synchronizers. Those domains empty their FIFO, queue and
       carrier pointers. The AFU ports and ``cfg_ack`` are closed
       asynchronously from the assertion on. A ``cfg_`` access in flight
       waits and completes once the core is out of reset, on the registers'
       reset values.
   * - ``phy_rx_rst_n``
     - The receive lanes lose lock and the elastic FIFO's write side is
       cleared. The core sees the reset through ``u_core_peers_reset``, takes
       the link down and flushes every queue, so the AFU sees
       ``afu_rx_link_up`` fall.
   * - ``phy_tx_rst_n``
     - The transmit FIFO's read side is cleared and the lanes send link-down
       headers (2'b10) from reset for at least 64 blocks. The 33-cycle
       cadence restarts at the release. The core takes the link down as for
       ``phy_rx_rst_n``.
   * - ``afu_rst_n``
     - The AFU side of every queue and carrier is cleared, and the AFU ports
       are closed asynchronously. The core takes the link down, because
       queue pointers, tags and credits cannot outlive one side of their
       crossings.
   * - ``reg_rst_n``
     - The ``reg_clk`` handshake flops are cleared and ``cfg_ack`` is 0. The
       registers live in ``core_clk``, so they keep their values and the link
       stays up. An access in flight is abandoned. The core side of the
       handshake sees the request level fall and finishes its own half.

The link machine leaves down only after at least 256 core cycles in down
(1024 after a training time-out), with every peer out of reset, each flush
seen back from the PHY and AFU domains (``flush_seen_*``) and both queue
crossings reporting their pointers back at zero (``flush_done`` of
``rx_queues`` and ``tx_queues``). So every pointer on both sides of every
crossing has been cleared before the link comes up again.

The first transfer after each release comes a fixed number of clock edges
later. The count starts at the first edge of the named clock after the pin
rises, because an edge at the same instant still samples the reset. Where a
row names two clocks, the second count starts after the last edge of the
first. A level that crosses a synchronizer from an asynchronous clock can be
taken at the first or the second edge of its new clock, so a row with such a
crossing can end later by the edges in its spread column. The counts take the
pin to rise clear of a clock edge, and one that rises within the recovery
time of its reset synchronizer can add an edge to the rows counted from it.
The ``resets`` test checks every row.

.. list-table::
   :header-rows: 1
   :widths: 14 17 9 19 27 14

   * - reset input
     - domain
     - cycles
     - spread
     - first transfer
     - port
   * - ``reg_rst_n``
     - ``reg_clk``
     - 6
     - none
     - ``cfg_ack`` of a request raised before the first edge
     - ``cfg_``
   * - ``core_rst_n``
     - ``core_clk``, then ``reg_clk``
     - 5, then 3
     - 1 ``reg_clk`` edge
     - ``cfg_ack`` of the access held over the reset
     - ``cfg_``
   * - ``core_rst_n``
     - ``core_clk``
     - 259
     - 1 ``phy_tx_clk`` edge at the lanes
     - link leaves down for send init
     - PHY transmit lanes
   * - ``phy_rx_rst_n``
     - ``phy_rx_clk``, then ``core_clk``
     - 4, then 3
     - 1 ``core_clk`` edge, and 1 ``phy_tx_clk`` edge at the lanes
     - link leaves down for send init
     - PHY transmit lanes
   * - ``phy_tx_rst_n``
     - ``phy_tx_clk``
     - 35
     - none
     - first empty cycle (header 2'b11)
     - PHY transmit lanes
   * - any but ``reg_rst_n``
     - ``afu_clk``
     - 2
     - none
     - a waiting command taken, counted from the rise of ``afu_rx_link_up``
     - ``afu_tx_cmd``

Every ``reset_sync`` releases its domain at its second edge, and the other
edges come from the synchronizers and flops behind it. After ``reg_rst_n``
the request flop in ``reg_clk`` takes the request at the third edge. The core sees it and
raises its acknowledge well within one ``reg_clk`` period, because
``core_clk`` is 13.5 times faster, and the acknowledge takes two
synchronizer edges and the ``cfg_ack`` flop, at edges 4 to 6. The
acknowledge has then been steady for 7 ns or more when edge 4 samples it,
so this row has no spread. After ``core_rst_n`` the request synchronizer
needs edges 3 and 4 and the core acknowledge is set at edge 5. The request
was up before the pin rose, so it is steady when edge 3 samples it and
these edges are exact. The acknowledge then crosses to ``reg_clk`` in three
edges as before, but it now rises at a core edge that can fall anywhere in
the ``reg_clk`` period.

The link rows count from the edge at which the machine moves from down to
send init. After ``core_rst_n`` that is 2 synchronizer edges, then the 256
cycles of the down wait, then the move itself. After ``phy_rx_rst_n`` the
flush synchronizer in ``phy_rx_clk`` is held in reset with its domain, so
the core sees no flush from there until 2 synchronizer edges and 2 flush
edges have passed in ``phy_rx_clk`` and the flush has come back through two
core edges. The move follows at the third core edge. The flush level into
``phy_rx_clk`` has been steady since the assertion, so only its way back
into ``core_clk`` adds to the spread. This row holds when the reset lasts
longer than the 256-cycle wait (190 ns), which started at the assertion.
In both cases the lanes' link-down level falls at the next core edge and
reaches ``phy_tx_clk`` two edges later. From there the lanes send exactly
128 more word cycles with link-down headers (64 blocks, the empty cycles
not counted) before they can send the first init flit. The ``core_clk``
period is shorter than the ``phy_tx_clk`` period, so a late core edge
moves the lanes by one ``phy_tx_clk`` edge at most, and the lanes of the
``phy_rx_rst_n`` row end up to two ``phy_tx_clk`` edges late in all.

After ``phy_tx_rst_n`` the cadence counter is at 0 up to the second edge
and reaches 32 after edge 34, and the header flop sends the empty cycle at
edge 35. Every 33rd edge after that is empty.

How long the link takes to come up after a reset depends on the far end,
so the AFU row counts from the rise of ``afu_rx_link_up``. The readies
follow one ``afu_clk`` cycle later, so a command already waiting at the
port is refused in the first cycle of link up and taken in the second.

The RTL assertions are disabled while the reset pin of their domain or its
synchronized copy is low (``check_rst_n`` is the AND of the two, in
``core_clk`` and ``phy_tx_clk``, the two domains that hold assertions).
Before the first clock edge the synchronizer flops of a simulation with
random start values can hold 1 while the pin is still low, and the pin term
keeps the assertions quiet then.

Modes
-----

There are two modes, each with its own constraints.

* ``func``: the five functional clocks at the periods above, ``scan_mode``
  and ``scan_en`` at 0.
* ``shift``: scan shift at 100 MHz. ``scan_mode`` is 1, so all five roots
  carry ``scan_clk`` and the reset synchronizers are held inactive, and
  ``scan_en`` selects the scan path of every scan flop. Only ``scan_clk`` is
  timed.

The clock gates follow their enables in ``func``, where ``scan_en`` is 0. In
``shift`` their test enable ``SE``, driven from ``scan_en``, holds every gate
open, so that each scan flop behind a gate takes every ``scan_clk`` edge
(section Clock gating).

Crossings
---------

Every signal that crosses between domains uses one of four kinds of
crossing. Synchronizers (``sync_2ff``), clock muxes, clock gates and SRAMs
sit behind wrapper modules, so the crossing check can find them by name.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - kind
     - how it crosses
     - used for
   * - two-clock macro with Gray pointers
     - data in the macro, each pointer Gray coded and passed through a
       two-flop synchronizer, one entry per cycle at most
     - elastic FIFO, transmit FIFO, receive and transmit queues and data
       carriers
   * - request and acknowledge handshake
     - request and acknowledge levels through two-flop synchronizers, address
       and data held stable until the acknowledge
     - configuration port
   * - status level
     - a level through a two-flop synchronizer, read only as a level
     - lane lock, alignment, receive overflow, link flush, link up, flush
       seen back in the core
   * - static setting
     - a register value that changes only while the link is down, so it is
       stable whenever the far domain uses it
     - lane enable, scramble enable, replay settings, credit limits

A Gray pointer is safe to synchronize only when it changes by one bit
between samples. The receive queues break that rule if the committed pointer
crosses directly: a good CRC can commit 16 data beats at once, and a jump
from 0 to 16 changes two Gray bits (00000000 to 00011000), so ``afu_clk``
could catch 00010000 and decode 31. In ``rx_queues`` the committed pointer
therefore stays in ``core_clk``. A follower pointer moves towards it by one
entry in every core cycle, and only the follower is Gray coded and crossed.
The carriers are written at most one beat per core cycle, and on average
one beat every 1.28 ns (two beats a flit at 390.6 million flits a second),
so the follower keeps up with the writes and lags a commit by at most the
size of that commit. The transmit queues and both FIFOs move their pointers
by one entry a cycle and need no follower.

Link format
-----------

The flit, slot and link-field formats, the CRC, the scrambler, block lock,
lane alignment, training, acknowledgement and replay are given in the
Weaver-TLDL interface, section PHY lanes. A few points shape the design:

* ``phy_tx_clk`` is the line rate over 32, so the gearbox has no data in one
  cycle of 33, and the block itself sends that empty cycle with header
  2'b11. The normal sync header is 2'b01 and the second word carries 2'b00.
  During link down the lanes send 2'b10, which the far end's block lock
  counts as a bad header, so the far end loses lock.
* Control and data flits are numbered with an implicit 8-bit sequence.
  With a 128-flit replay buffer, at most 128 numbers are outstanding, half
  the sequence space, so "below" and "duplicate" are always decided within
  a window of 128 numbers.
* A control or idle flit closes a CRC span that covers the data flits since
  the previous closing flit, then the flit itself. A control flit's own
  slots are therefore committed at its own CRC, and the data of its run at
  the CRC of the next closing flit.

Receive path
------------

Each of the eight ``rx_lane`` units finds block lock on its own (lock after
64 good blocks, loss at 16 bad blocks in a window of 64), descrambles the
data bits and writes its words into a deskew buffer of twelve words in
flops. Four blocks of skew are eight words. The other four hold the init
word that a lane keeps while it waits for the others, and the words that
valid gaps put between lanes. The plan's eight words would overflow in
that case. During training every lane looks for the first word of an init flit
block, ``{8'h00, count, 16'hA5C3}``. Lanes whose count is older than the
newest drop that block and look for the next, until all eight counts are
equal. This removes up to four blocks of skew, and the running count makes
sure that a lane that locked one init flit late cannot align on the wrong
flit. From then on, a beat is written into the four elastic FIFO macros
whenever all eight lanes hold an aligned word. The four macros share one
pair of Gray pointers and always move together.

In ``core_clk`` the ``rx_framer`` reads a flit only when both of its beats
are in the FIFO and the receive queues can take every write of the previous
flit. It pairs the beats, runs the CRC over two pipeline stages, and keeps
the count of data flits still due. That count is loaded from a control
flit's run, or decremented by a data flit, in the cycle that the flit's
second beat arrives, so the decision whether the next flit is control or
data closes in one cycle. The framer also tracks the sequence numbers, the
acknowledgement to send, discard and replay requests.

Data flits go to ``rx_data_steer``, which writes each beat into the receive
data carriers with an owner bit (0 for command data, 1 for response data)
taken from the slots of the control flit that owns the run. Control flits
go to ``rx_template_decoder``, which has one decode lane for each slot. It
writes commands into the receive command queue and done or failed responses
into the receive response queue, and passes every response and credit
return to the tag tracker and credit counters. Translation pending and
``xlate_done`` take no queue entry.

Writes into the receive queues and carriers are speculative. They go in
behind the committed pointer, which moves only when the covering span's CRC
is good. A bad CRC rolls the write pointer back to the committed pointer.
The tag tracker and the credit counters act only on flits whose CRC is
good. The receive data carriers are one shared queue of 64 flits, with
separate command-data and response-data credits of 32 each. Because data
beats leave in link order, the AFU must drain receive data without waiting
on any other transfer.

After a CRC error the framer enters discard. It checks every flit as a lone
flit and acts only on whole rows of replay requests and replay starts,
while the transmitter sends a row of replay requests at the end of its
current run and then every ``replay_timeout`` core cycles, or back to back
when a row takes longer. A good row of replay starts ends discard and sets
the number of the next flit to arrive and the data flits still due. Slots and data of a flit whose number lies
1 to 128 below the next expected number are dropped, so a flit that is sent
twice is delivered once. The far end can resend a flit exactly 128 below,
when it answers a repeated request while all 128 of its flits are stored.

Rows are there because discard loses the run lengths. A data flit may hold
anything, including a copy of a link flit with a valid CRC, and in discard
the framer cannot tell it from a real one. Each replay request and replay
start therefore goes out nine times back to back, with the same ``seq`` and
``due`` and a row field counting 8 down to 0, and the framer acts only at
row 0 of nine good flits in a row. A run holds at most eight data flits, so
one of any nine flits in a row is a real link flit. If that flit passes as
a row flit it is a real one, the real row follows it without a gap, and the
flit with row 0 is therefore real. Init flits, the only other kind that
would act in discard, are ignored there. A far end that goes down sends at
least 64 link-down blocks, which are bad blocks, so our lanes lose lock and
take the link down without the init flit. A row costs nine flit times,
about 23 ns, on each replay.

The interface document leaves some cases of this protocol open. The design
settles them as follows, and the reference model follows the same rules:

* A link flit that fails its check starts discard whatever its kind field
  says, because a corrupted control flit can look like any other kind.
* A replay start ends the open span at both ends. The receiver drops the
  span's writes, and both ends start the CRC register afresh at the first
  flit after the replay start.
* The ``due`` field of a replay start counts the flit named by ``seq`` when
  that flit is a data flit. The owners of those data flits come from the
  control flit of their run, which the receiver has already committed.
* A replay request whose number is neither stored nor the next new number
  is stale (the far receiver has since committed past it) and is ignored.
  The window is judged when the request arrives and again when its row of
  replay starts would go out, because acknowledgements may free the number
  in between. Entries from the replay read pointer on are freed only after
  they have been sent again, even if an acknowledgement covers them.
* A row of replay requests that is still going out when discard ends is cut
  short, and no new one starts.
* From send idle on, the receiver numbers flits and runs discard as in up,
  and the transmitter both sends and answers replay requests. In send idle
  a pending replay request goes out ahead of the next idle flit. A flit
  corrupted in send idle puts the receiver into discard, which only a replay
  start ends, so without the request that end would never see the good idle
  or control flit it needs to come up. In send init, flits that fail their
  check are ignored.

Transmit path
-------------

The AFU writes commands and responses into the transmit queues, and data
beats into the transmit data carriers, in ``afu_clk``. The carriers are split
into a command half and a response half of 32 flits each, with their own
pointers, ready bits (``afu_tx_data_ready[0]`` and ``[1]``) and data
credits. The split is needed because the packer must be able to send a
response while a command waits for a host credit. For example, the AFU
queues a write command with data and then a response with data to an
earlier host read. If the host has no command credit to give until that
read completes, a single carrier in AFU order would hold the response data
behind the write data forever.

In ``core_clk`` the ``tx_template_packer`` fills up to ``SLOTS_PER_FLIT``
slots from the two queues and from pending credit returns. Each queue keeps
its own order, and neither waits for the other. A packet goes into a slot
only while the block holds the host's credits for it and its data. The
packer sets the run and then inserts the run's data flits in slot order,
reading each half of the carriers as the slots require. It starts a
control flit only when the replay buffer has room for the flit and its
whole run and every data beat of the run is already in the carriers, so an
idle flit never falls inside a run. It can issue one flit every two core
cycles.

Each new flit goes straight on to acknowledgement and CRC insertion while
it is written into the replay buffer, so a first send costs the single-port
macros one access a beat. The macros are read only during a replay, and the
packer waits while a replay is read out. Idle flits are not stored. The
acknowledgement and CRC are inserted as each flit leaves, so a replayed flit
carries the current acknowledgement. A cumulative acknowledgement frees
every stored flit below its number. A replay request from the far end makes
the transmitter finish its current run, send a row of replay starts and
then resend from the requested number. An empty replay still sends the row of
replay starts. In the cycle that the replay buffer takes a control flit,
neither that flit nor its run is yet counted in the free entries, so the
packer holds its next launch for that cycle.

The core keeps the transmit FIFOs between six and eight flits full and
writes an idle flit when nothing else is ready. Eight flits drain in
8 / 390.6 M = 20.5 ns, so acknowledgements and credit returns are never more
than about 20 ns stale and the FIFO never runs dry once the link is up.
Measured at the far end, from the arrival of the flit that makes an
acknowledgement due to the arrival of the flit that carries it, an
acknowledgement is therefore 25 to 55 ns old in a run with no replay. That
is about 14 ns of receive and transmit pipeline, 15.4 to 20.5 ns in the
FIFO, and up to 20.5 ns for a run of eight data flits ahead of it. An age
over 55 ns means more than eight flits waiting, and one under 25 ns fewer
than five. The
``tx_lane`` units scramble the data bits, add the headers and insert the empty
cycle once in every 33.

Link training
~~~~~~~~~~~~~

The link machine lives in ``replay_buffer`` and has the four states of the
interface: down, send init, send idle and up. Sequence numbers, the replay
buffer and credits restart at the move to send init. While the link is
down the receive lanes are held out of lock, and the transmit lanes send
link-down blocks, for 64 more blocks after the move to send init. The down
period lasts at least 256 core cycles, counted from the link-down, and ends
as soon as nothing else holds the link down.

Training has three steps, so that a single corrupted flit cannot leave one
end up and the other waiting. An end sends init flits, then idle flits
once the far end has shown that it can hear us, and numbered flits once
both ends have. Our lanes lock after 64 good blocks and align on the first
init flit after lock, and the far end's lanes need the same from us. A good
init flit from the far end shows that it is in send init with its lanes
released, but not that they have locked yet. So after the first good init
flit we send 128 more init flits before we move to send idle, which covers
the far end's 64-block lock and its alignment. A good idle flit shows that
the far end has already aligned on our init flits, and we move to send idle
at once. In send idle we move up on a good idle or control flit. The rule
holds whichever end leaves down first. The end that leaves down later still
sends 64 link-down blocks, during which the far end's lanes are out of
lock, and its own lanes lock on the far end's init flits in about the same
time. Neither end stops sending init flits before 128 of them have followed
a good init from the other, so both ends lock and align, and a retrain takes
no time-out. If end B has locked first and end A's only good init flit is
corrupted, B still moves on when A's first good idle flit arrives.

Training has a time-out for a far end that never completes it, or lanes
that aligned wrongly. The machine counts the core cycles it spends in send
init or send idle with all eight lanes locked, and the count restarts
whenever a lane is out of lock or the machine is in another state. At 4096
cycles (3.03 us, about 1,200 flit times at the link rate) it takes the link
down, and that down period lasts 1024 core cycles instead of the usual 256,
to space out the retries. A far end that stays down sends link-down blocks,
which are bad blocks, so our lanes stay out of lock and the time-out does
not run.

Any link-down event (loss of lock in send idle or up, an init flit while up,
a receive FIFO overflow, ``replay_limit`` unanswered replay requests, the
training time-out, ``link_enable`` cleared, or a reset of a link domain)
empties every queue, FIFO and data carrier in both directions, frees every
tag and drops ``afu_rx_link_up``. The AFU then abandons its outstanding
commands and any partly transferred packet. ``afu_rx_link_up`` rises only
after a new init exchange, and the AFU valids and readies stay 0 in its
first cycle.

Tag tracker
-----------

The tag tracker keeps one of five states for each of the 64 AFU tags: free,
issued, pending (translation pending seen), early (``xlate_done`` seen while
issued) and reissue. The transitions are the table in the Weaver-TLDL
interface, section Commands from the AFU and the tag tracker. Both orders
of a translation-pending response and its ``xlate_done`` end in reissue:
issued to pending to reissue, or issued to early to reissue.

The tracker is a two-stage pipeline. Stage one reads the states of the tags
named by one flit's response slots and by the packer's next command. Stage
two applies the flit's events in slot order, then the packer's command, and
writes the states back. Stage two forwards its writes to stage one of the
next flit. The packer gets ``cmd_accept`` or ``cmd_refuse`` one cycle after
``cmd_check``. There are no other stalls or bypasses.

A picker writes one reissue response (code 4) for a tag in reissue into the
receive response queue whenever that queue has a committed free entry that
is not owed to the host, and the decoder leaves its write port free in that
cycle. The host's response credit limit is at most 31, so one of the 32
entries is always free for reissues. The AFU then sends the command again
with the same tag, which moves the tag back to issued. Each ``xlate_done``
returns one command credit when the tracker applies it.

Credits
-------

The ``credit_manager`` counts credits in both directions. The transmit
credits start from ``TX_CREDITS`` at the move to send init, are taken by the
packer as it commits packets to a flit, and come back in credit return
slots and with each ``xlate_done``. The receive credits that the host starts
with are set by ``RX_CREDITS``. As the AFU drains its queues, the freed
entries cross back through the queues' read pointers and are returned in
the next control flit with a credit return slot.

A host packet that takes no queue entry gives its credits back as soon as
its control flit commits. These are translation pending and ``xlate_done``
responses, responses dropped for a code of 4 to 15 or a ``data_flits`` of
3, and commands dropped for a ``data_flits`` of 3. The decoder adds the
packet's own credit, and one data credit of its kind for each data flit
the packet claims, to the counts of the next credit return. The claimed
data flits are then dropped by ``rx_data_steer`` and take no carrier entry.
For example, a dropped command with ``data_flits`` = 3 returns one command
credit and three command-data credits. Without this, every dropped packet
would take its credits out of circulation for good.

The receive capacity is 32 commands, 31 responses (one entry of 32 is kept
for reissues) and 64 data flits shared by the two data kinds. The
``RX_CREDITS`` fields saturate at their reset values (32, 31, 32 and 32), so
the host can never be given more credit than the queues hold. A packet sent
beyond the host's credits may still be delivered, because a queue can have
room that the host has not yet been given credit for. A write that finds
its queue full is a host credit violation. It is dropped and counted as a
host protocol error.

Registers
---------

The ``cfg_`` port is a four-phase request and acknowledge port in ``reg_clk``.
The request level crosses to ``core_clk`` through a synchronizer, with the
address and data held stable, and the registers live in ``core_clk``. Read
data is captured in ``reg_clk`` on the synchronized acknowledge, so
``cfg_rdata`` leaves a ``reg_clk`` flop. The register map is in the
Weaver-TLDL interface, section Registers. The table below says where each
register is used.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - register
     - used by
     - crossing
   * - ``LINK_CTRL``
     - link machine, ``rx_lane``, ``tx_lane``
     - static setting in the PHY domains
   * - ``REPLAY_CTRL``
     - ``rx_framer``
     - none (core)
   * - ``RX_CREDITS``, ``TX_CREDITS``
     - ``credit_manager``, loaded at the move to send init
     - none (core)
   * - ``LINK_STATUS``
     - lane lock, alignment, link state, discard
     - status levels from ``phy_rx_clk``
   * - ``CRC_ERRORS``, ``REPLAY_COUNT``, ``PROTOCOL_ERRORS``, ``LINK_DOWNS``
     - counters fed by the framer, replay buffer, tag tracker, packer and
       decoder
     - none (core)

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 22 18 40

   * - module
     - instance in ``weaver_tldl``
     - clock
     - contents
   * - ``rx_lane`` (8)
     - ``g_rx_lane[*].u_rx_lane``
     - ``phy_rx_clk``
     - block lock, descrambler, deskew buffer
   * - ``rx_elastic_fifo``
     - ``u_rx_elastic_fifo``
     - ``phy_rx_clk``, ``core_clk``
     - four 64x64 two-clock macros, shared pointers, lane alignment
   * - ``rx_framer``
     - ``u_rx_framer``
     - ``core_clk``
     - beat pairing, CRC check, run-length check, sequence and
       acknowledgement tracking, discard and replay requests
   * - ``rx_template_decoder``
     - ``u_rx_template_decoder``
     - ``core_clk``
     - slot split and routing, one lane for each slot
   * - ``rx_data_steer``
     - ``u_rx_data_steer``
     - ``core_clk``
     - speculative data carrier writes with owner bits
   * - ``rx_queues``
     - ``u_rx_queues``
     - ``core_clk``, ``afu_clk``
     - receive command and response queues, data carriers, committed
       pointer followers, AFU receive port
   * - ``tag_tracker``
     - ``u_tag_tracker``
     - ``core_clk``
     - 64 tag states, two-stage pipeline, reissue picker
   * - ``credit_manager``
     - ``u_credit_manager``
     - ``core_clk``
     - credits in both directions
   * - ``tx_queues``
     - ``u_tx_queues``
     - ``afu_clk``, ``core_clk``
     - transmit command and response queues, data carriers in two halves,
       AFU transmit port
   * - ``tx_template_packer``
     - ``u_tx_template_packer``
     - ``core_clk``
     - slot fill, run length, data flit insertion
   * - ``replay_buffer``
     - ``u_replay_buffer``
     - ``core_clk``
     - four 256x64 single-port macros, acknowledgement and replay control,
       CRC and acknowledgement insertion, link training machine
   * - ``tx_fifo``
     - ``u_tx_fifo``
     - ``core_clk``, ``phy_tx_clk``
     - four 64x64 two-clock macros, shared pointers, fill control
   * - ``tx_lane_group`` with ``tx_lane`` (8)
     - ``u_tx_lanes``
     - ``phy_tx_clk``
     - scramblers, headers, 33-cycle cadence, link-down headers
   * - ``link_registers``
     - ``u_link_registers``
     - ``reg_clk``, ``core_clk``
     - configuration port and registers
   * - ``clock_mux`` (5), ``reset_sync`` (8), ``sync_2ff``
     - ``u_*_clk_mux``, ``u_*_reset``, ``u_*_flush_*``
     - each domain
     - tree root muxes, reset synchronizers, flush and status synchronizers
   * - ``clock_gate`` (15)
     - ``u_gate*`` in ``u_rx_elastic_fifo``, ``u_rx_framer``,
       ``u_rx_template_decoder``, ``u_tx_template_packer`` and the
       transmit command and response queue heads of ``u_tx_queues``
     - ``core_clk``
     - integrated clock gates in front of register banks (section Clock
       gating)

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 16 12 26

   * - group
     - macro
     - count
     - size (um)
     - area (um2)
     - unit and use
   * - elastic FIFO
     - ``fakeregfile_64x64``
     - 4
     - 8.36 x 28.0
     - 936
     - ``rx_elastic_fifo``: two lanes each, 64 beats, 32 flits
   * - transmit FIFO
     - ``fakeregfile_64x64``
     - 4
     - 8.36 x 28.0
     - 936
     - ``tx_fifo``: two lanes each
   * - replay buffer
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - 2,809
     - ``replay_buffer``: 256 beats, 128 flits, single port
   * - receive data carriers
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - 1,124
     - ``rx_queues``: 128 beats of 256 bits, 64 flits shared
   * - transmit data carriers
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - 1,124
     - ``tx_queues``: command and response halves of 32 flits
   * - receive queues
     - ``fakeregfile_32x46``
     - 3
     - 6.08 x 16.8
     - 306
     - ``rx_queues``: two for commands (92 bits), one for responses
   * - transmit queues
     - ``fakeregfile_32x46``
     - 3
     - 6.08 x 16.8
     - 306
     - ``tx_queues``: two for commands, one for responses
   * - total
     -
     - 26
     -
     - 7,541
     -

The macros' views are ASAP7's own, with one typical timing view each, so
they carry a 10% derate, and every timing figure that involves them is an
estimate. Read data leaves 218 ps after the clock, about 240 ps with the
derate, so every macro output is registered at its pins and the wrappers
give read data two cycles after the read. All pins of these macros lie on
the west edge on M4. Orientation FN turns them east.

Floorplan
---------

The main sizes follow from the cell and macro areas. The plan started from
80,000 instances. The first synthesis at ``SLOTS_PER_FLIT`` = 4, the top of
the accepted range, gave 61,923 cells, and placement 72,598 instances with
taps and repair buffers, so the corrected planned size is about 73,000 placed
instances. The floorplan script sizes the core from the cell area after the
scan flop swap (runs 1 and 2 of the run records).

The planned size and the size ceiling are two different figures. The planned
size is the 73,000 placed instances above. The ceiling is the ``cells`` setting of
the specification's limits, 160,000, which is twice the first plan of 80,000
because synthesis settings alone move the cell count by half. Sign-off
checks the synthesized cell count against 1.5 times that setting. Spare
cells (section Spare cells of the Weaver-TLDL integration notes) are not part
of the planned size.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - derivation
   * - standard cells
     - 61,923 cells after the scan swap = 11,041 um2
   * - macros
     - 7,541 um2 (table above)
   * - core area at 63%
     - (11,041 + 7,542) / 0.63 = 29,497 um2
   * - core outline at 1.5:1
     - height = sqrt(29,497 / 1.5) = 140.2 um, rounded up to 65 rows of
       2.16 um = 140.40 um, width 210.82 um
   * - transmit band macros
     - 936 + 2,809 + 1,124 + 306 = 5,175 um2
   * - receive band macros
     - 936 + 1,124 + 306 = 2,366 um2
   * - band boundary
     - 76/138 of the core height, 77.3 um above the south edge

The block is split into two bands that follow the data. The receive band is
the north part and flows from east to west. The transmit band is the south
part and flows from west to east. A boundary at mid-height would leave the
south band at 73% and the north band at 53%, because the transmit band holds
more than twice the macro area. With the boundary 77.3 um above the south
edge and the cells split evenly between the bands (5,520 um2 each), the
south band is 210.8 x 77.3 = 16,295 um2 at (5,175 + 5,520) / 16,295 = 66%,
and the north band is 210.8 x 63.1 = 13,302 um2 at (2,366 + 5,520) / 13,302
= 59%. The tag tracker and credit manager, which link decoder and packer,
sit just north of the boundary. Moving about 500 um2 of their cells from the
south count to the north brings both bands to about 63%.

The units and macro groups are placed as follows. Each macro group is a set
of facing pairs: the west column is in FN (pins facing east) and the east
column in R0 (pins facing west), so both columns' pins open into one
shared channel where their registers sit.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - region
     - contents
     - macro groups
   * - northeast
     - receive PHY pins, eight ``rx_lane`` units with their deskew buffers,
       elastic FIFO with its ``phy_rx_clk`` and ``core_clk`` registers in the
       channel
     - elastic FIFO, 2 x 2
   * - north centre
     - ``rx_framer``, ``rx_template_decoder``, ``rx_data_steer``, then
       ``link_registers`` under the ``cfg_`` pins
     - none
   * - northwest
     - receive queues and data carriers beside the AFU receive pins
     - four carriers and three queues in facing pairs
   * - boundary
     - ``tag_tracker`` between decoder and packer, ``credit_manager``
     - none
   * - southwest
     - transmit queues and data carriers beside the AFU transmit pins and
       the ``core_clk`` pin
     - four carriers and three queues in facing pairs
   * - south centre
     - ``tx_template_packer`` and ``replay_buffer``
     - replay buffer, two facing pairs along the south edge
   * - southeast
     - ``tx_fifo``, eight ``tx_lane`` units, transmit PHY pins
     - transmit FIFO, 2 x 2

Macros keep a 2 um halo and stand flush with the core edge where they touch
it. Where global routing overflows at the mouth of a macro channel, soft
placement blockages are placed over it.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 12 36

   * - interface
     - edge
     - clock
     - pins
     - budget
   * - PHY receive
     - east, north half
     - ``phy_rx_clk``
     - 280
     - arrive 60 to 500 ps after the clock at its pin
   * - PHY transmit
     - east, south half
     - ``phy_tx_clk``
     - 272
     - needed 560 ps before to 60 ps after the clock at its pin
   * - AFU receive side
     - west, north half
     - ``afu_clk``
     - 402
     - 500 ps input and output delay
   * - AFU transmit side
     - west, south half
     - ``afu_clk``
     - 402
     - 500 ps input and output delay
   * - configuration
     - north
     - ``reg_clk``
     - 75
     - 5 ns each way
   * - test
     - south
     - ``scan_clk``
     - 35
     - set by the shift constraints

Every port has a ``BUFx2_ASAP7_75t_R`` driver and a 3 fF load. The west edge
is the densest: 402 pins along 69 um is an average pitch of 0.17 um, which
is 3.6 tracks of M4 at 0.048 um, so the pins alternate between M4 and M6.
The clock and reset pins sit with the interface they serve, as in the
Clocks table.

Clock trees
-----------

The ``core_clk`` tree has the longest reach, from the pin at the southwest
corner to the elastic FIFO channel in the northeast, about 300 um. It is
built as a trunk on M6 and M7, with double width and spacing, from the pin
to the centroid of its sinks, and then as a balanced tree. The clock wire RC
is set for the layers that the tree uses. The target is an insertion delay
under 380 ps and a skew under 60 ps at the slow corner, in every tree. The
estimate for ``core_clk`` is 280 to 320 ps, which holds only with that wire
RC. SLVT clock buffers are held in reserve, except on the ``scan_clk`` tree
(section Clock gating).

Macro clock pins are taken off the register tree before clock tree
synthesis and hung on taps of their own ahead of their registers. The plan
asks for a lead of 40 to 150 ps. At least 40 ps covers the macros' 50 ps
input hold at the fast corner, and at most 150 ps stays inside the 196 ps
before read data can change at the registers.

The layout meets that plan for 16 of the 48 macro clock pins (run 8): the
replay buffer (95 to 109 ps), the ``core_clk`` write ports of two receive
carriers and both receive command queues (109 to 113 ps) and all eight
ports of the elastic FIFO (45 to 50 ps). The other 32 lead by -15.7 to
37.9 ps. They are the transmit FIFO on both sides, whose ``phy_tx_clk``
read ports lag their registers by up to 15.7 ps, every ``afu_clk`` port
of the queues and carriers, the transmit queues and carriers, and the
``core_clk`` ports at the far reach of that tree. These taps stand in the
macro channels, where the local leaves are already short, and a tap placed
further up the tree gained lead only by adding insertion delay to
``core_clk``, whose 365 ps leave no room under the 380 ps target (five tap
placements in run 3).

A short lead moves the macros' input hold onto the registers that drive
them. Hold repair then adds delay cells on those input nets, and their area
is counted in the hold-buffer figure, which was 2.88% of standard-cell area
against the 7% budget in run 8. Setup at the macro inputs gains what the
lead loses. On the read side a short lead costs setup margin at the
registers beside the read pins, and setup is met there. The difference between plan and
layout stays listed as an open item.

Timing repair leaves clock nets alone, so a tap hung far along the trunk
can pass the 320 ps clock slew limit once routed. The routed ECO therefore
puts a buffer halfway along every clock branch that reads over 310 ps at
the slow corner, ahead of its timing repair. In run 24 this was the
receive queues' ``core_clk`` tap, 116 um from the trunk's driver, at
319.9 ps; the worst clock pin then read 287.4 ps on the router's timer.

The two PHY trees are local to the east edge and kept short, because both
PHY budgets are taken at the clock pin. Receive data may arrive only 60 ps
after the clock, so the receive input paths need about 65 ps of added delay
for hold. The ``afu_clk`` and ``reg_clk`` trees are local to their edges and
the macro channels that they clock.

The 15 clock gates hang on the ``core_clk`` tree, and the other four trees
have none. The registers behind a gate are sinks of its clock's tree, and
the gate's delay counts in that tree's insertion. The targets above apply
with them counted. Section Clock gating describes how the gated branches
are built.

Clock gating
------------

Many registers load only under an enable. Without a gate, such a register
still takes every clock edge and feeds its own output back through a hold
multiplexer. A clock gate in front of a bank of them stops the bank's clock
in the cycles when it holds.

The gates are placed by hand in the RTL. The wrapper ``clock_gate`` holds
the kit's ``ICGx4_ASAP7_75t_L``, in which a latch takes ``ENA`` or ``SE``
while ``CLK`` is low, and ``GCLK`` is ``CLK`` ANDed with the latch. One gate
stands in front of each bank. The bank's enable moves to the gate's ``ENA``
and the hold multiplexer goes, and every register holds the same value in
every cycle as before. The ``SE`` pin of every gate is driven from
``scan_en``, which opens every gate in ``shift``. Synthesis keeps the gates
and the register names that sign-off pairs with the RTL, and
``ICGx4_ASAP7_75t_L`` is the only gate cell it may use.

All gated banks are in ``core_clk``. The 15 gates stand in front of 3,204 of
the block's 16,465 registers (19.5%).

.. list-table::
   :header-rows: 1
   :widths: 30 8 16 46

   * - bank
     - gates
     - registers
     - enable
   * - elastic FIFO read-ahead, ``ahead[0]`` to ``ahead[3]``
     - 4
     - 4 x 256
     - a read arrives into the entry, or for entries 0 to 2 the head is
       taken (``take_head``) and the entries shift down
   * - packer beat buffer, ``beat_buffer[0]`` to ``beat_buffer[3]``
     - 4
     - 4 x 256
     - the low or high half of a control flit or a data beat is pushed into
       the entry, or for entries 0 and 1 ``flit_taken``
   * - framer ``beat0`` and ``beat1``
     - 2
     - 2 x 256
     - the first (``start``) or second (``second``) beat of a flit
   * - decoder ``slot_data``
     - 1
     - 368
     - ``load``. Synthesis removes the 80 bits of the 448 that no logic
       reads.
   * - transmit command and response queue heads, ``entry[1]`` and
       ``entry[2]``
     - 4
     - 2 x 92 + 2 x 46
     - the entry loads, which happens only while the queue backs up

The synthesis gate report lists the gates by bank with the registers behind
each. It fails when a gate drives no register, when a gate's ``SE`` does not
come from ``scan_en``, or when a gate stands in front of a synchronizer
stage or another gate.

Enable slack
~~~~~~~~~~~~

A gate costs its bank some setup margin on the enable. The enable must
reach ``ENA`` ahead of the gate's own clock pin, which leads the registers
by the gate's delay, and the gate's enable setup is longer than a scan
flop's. A synchronous reset joins every enable of the registers that it
clears. A bank is therefore gated only where its enable, the reset term
included, has about 160 ps of setup slack at 740.7 ps on the placed design.
That leaves room for the 74 ps that the 1.5 GHz grade takes from the period
and for the gate's cost. None of the gated banks has a synchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - bank
     - released, at D, 740.7 ps
     - released, at D, 666.7 ps
     - gated, at ENA, 740.7 ps
     - gated, at ENA, 666.7 ps
   * - ``tx_queues`` command head ``entry[1]``, ``entry[2]``
     - 93.8
     - 22.0
     - 139.9
     - 68.1
   * - ``beat_buffer``
     - 111.3
     - 39.5
     - 242.2
     - 170.4
   * - ``tx_queues`` response head ``entry[1]``, ``entry[2]``
     - 151.4
     - 79.6
     - 216.9
     - 145.1
   * - ``ahead``
     - 154.8
     - 83.0
     - 336.9
     - 265.1
   * - ``beat0``
     - 173.6
     - 101.8
     - 353.2
     - 281.4
   * - ``slot_data``
     - 213.0
     - 141.2
     - 407.0
     - 335.2
   * - ``beat1``
     - 245.7
     - 173.9
     - 524.8
     - 453.0

Each figure is the worst setup slack of the bank in ps. The released figures
are taken at the registers' D pins on the released placed design. They are
a lower bound of the enable's slack, because the enable's path to D runs
through the hold multiplexer. The gated figures are taken at the gates'
``ENA`` pins on the placed gated design with ideal clocks. Ideal clocks
leave out the gate's lead over its registers, which is part of the cost
that the 160 ps allows for, and the gate's enable setup, 29 ps longer than
a scan flop's, is already in them, so 131 ps at ``ENA`` meets the rule.
The beat buffer shows why both columns are kept. Its D pins had 111.3 ps
on the released design, under the rule, while its enables have 242.2 ps at
the gates. The command queue head has the least room, 139.9 ps.

Ungated registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - reason
     - registers
   * - ``phy_rx_clk`` tree in ``shift``
     - the lane deskew words, 3,168 flops
   * - ``afu_clk`` tree balance
     - the receive queue heads, 790 flops
   * - enable slack under 160 ps
     - head ``entry[0]`` of every queue, whose enable carries the queue's
       reset, the run-length check, the tag tracker's second stage, the
       replay CRC staging, the fan-out of the core reset into the transmit
       queues and link registers, and the queue pointer classes
   * - load in nearly every cycle at the workload
     - the lane descrambler and scrambler histories and the transmit FIFO's
       two beat registers
   * - too small to pay for a gate
     - the 64 tag states (3 bits each) and the replay due fields (4 bits
       each)
   * - never gated
     - synchronizer flops, reset synchronizers, the root clock muxes,
       lockup latches and macro clock pins

The deskew words are the largest bank with an enable. The ``phy_rx_clk``
tree had under 35 ps of margin in ``shift`` before any gate, and a gated
branch from its root to the words' registers took about 160 ps through its
tap and gate, against 118 ps for the free registers. The gated words
arrived about 40 to 45 ps late, and the run that gated them had 67 ps of
skew and 394.9 ps of insertion on ``phy_rx_clk`` in ``shift``, over both
targets.

The receive queue heads sit on the small ``afu_clk`` tree, where their gates
could not be balanced. Their registers arrived 11 to 55 ps late, with 57 ps
of skew at the clock tree stage.

Gated trees
~~~~~~~~~~~

A gate is a clock tree cell. It is slower than the buffer that it replaces,
and the tree builder balances gated branches against free ones only
coarsely. Each gate's delay counts in its tree's insertion in both modes,
and a tree gets gates only while it keeps about 35 ps of its 380 ps at the
slow corner in ``func`` and in ``shift``. The gated branches are built and
balanced in these steps:

#. Each gate's own tree, from ``GCLK`` to its registers, is built while the
   gate still hangs on its clock's root.
#. The gates come off their roots, and the five trees are built for the
   free registers alone.
#. Once the macro clock taps are in place, each gate goes back on the tree
   net whose arrival leads the free registers' mean by the gate and the
   tree below it. A bank made in a loop (``ahead`` and ``beat_buffer``)
   gets a tap buffer in front of its four gates, with its own tree built to
   their clock pins, and the tap goes back in their place. The bank then
   loads its clock's tree with one pin.
#. Three passes move every gate or tap that landed more than the tolerance
   off, and each pass corrects the estimate by what the last one missed.
   A tap that still lands late moves up to an earlier net, and one that
   lands early gets pad buffers ahead of it.

Skew is judged at the clock tree stage, before routing, with the registers
behind the gates counted. The project's tree walks, clock check and hold
script take a gate's output net as part of the tree of its clock pin.

Shift
~~~~~

In ``shift`` all five trees hang from ``scan_clk``, and a longer branch in
any tree moves the shift figures of all five. The margin that the gates
need in ``shift`` is won on the ``scan_clk`` tree. The ``core_clk`` tree is
the longest below its root mux, and that mux takes ``scan_clk`` from the
port's own net rather than from a branch of the ``scan_clk`` tree. The
``scan_clk`` buffers are SLVT. The other four muxes move up
their branches of the ``scan_clk`` tree until their registers arrive with
those of ``core_clk``, within 10 ps where the wire allows.

An integrated clock gate whose ``SE`` is held at 1 passes no rising edge in
the router's timer. Under the shift constraints, which hold ``scan_en`` at
1, the registers behind the gates would go untimed in the layout flow, and
their shift hold would be neither seen nor repaired. The flow's ``shift``
scenes therefore remove the case on ``scan_en`` and hold the case at the
scan flops' own ``SE`` pins instead. The gates' ``SE`` pins stay free, and
the registers behind them are timed and repaired in ``shift``. Sign-off and
the hand-off keep the shift constraints as they are.

Scan
----

Scan flops replace every flop except those of the synchronizers and the
scan muxes. There are 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``),
each inside one clock tree where possible, and every scan flop, gated or
not, is on one of them. The chain builder walks each tree through its clock
gates, so the flops behind a gate join the chains of the gate's clock. The
gate cell is not a scan flop and is on no chain. Where a chain crosses from
one tree to another, a lockup latch is placed between the trees. In
``shift`` the five trees are driven from ``scan_clk`` through their root
muxes and reach their leaves at different times, so hold repair in shift is
planned around the lockup latches and kept out of the decoder's and
packer's slot muxes. It covers the registers behind the clock gates as
well (section Clock gating). The chains are stitched by location after the
first global placement.

Hold repair may use the HB delay cells, which the platform's default
don't-use list bars. The hold-buffer estimate is 5 to 6% of standard-cell
area (macro inputs about 2%, scan shift about 3%, receive inputs 0.5%).
That is inside the 7% budget only with the early macro taps.

Power grid
----------

The chip feeds the block at its flip-chip bumps, and the block carries one
mesh a net on M8 and M9 from the bumps down to every rail and macro pin.
The static drop of the requirements, 3% of 0.7 V (21 mV) on each rail, is
measured from the bumps.

Bumps
~~~~~

The bump array is a requirement on the chip. Each net sits on a square
lattice of 40 um, and the VSS lattice is shifted by half a pitch in x and in
y against the VDD one. The bumps then form a checkerboard in which each
bump's four nearest neighbours are of the other net, 28.3 um away, and no
two bumps of one net are closer than 40 um. The pads are 15 um square.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - value, in um against the block's origin in its R0 placement
   * - VDD bumps
     - x = 6 + 40 i, y = 22.5 + 40 j: 6 columns (x 6 to 206) by 4 rows
       (y 22.5 to 142.5), 24 bumps
   * - VSS bumps
     - x = 26 + 40 i, y = 2.5 + 40 j: 5 columns (x 26 to 186) by 4 rows
       (y 2.5 to 122.5), 20 bumps
   * - pad
     - 15 x 15, centred on the bump
   * - pitch
     - 40 in x and in y within a net, 28.3 between the nets

The VSS row at y = 2.5 and the VDD row at y = 142.5 lie across the south
and north edges, and their pads reach 10 um and 9.7 um into the block. The
chip's own grid takes the rest of those pads. A pitch of 40 um within a net
and 28.3 um between the nets is a fine-pitch micro-bump array, of the kind
that copper-pillar micro-bumps give at 25 to 55 um in 2.5D and 3D
assemblies. At the 130 um and more of a plain flip-chip array on an organic
substrate, a point of the block would lie up to 90 um from a bump of each
net, and the drop along M9 alone grows with the square of that distance.

The offsets put a VDD pad over the west macro columns, where the current is
densest, and give each net a row along the south or the north edge. Each pad
joins every M9 strap of its own net whose centre line lies under it, over
the whole length of the strap under the pad. The sign-off configuration
names those contacts as feed points, one every strap width along each such
strap, so that sign-off's drop runs from the bumps down to every cell and
macro pin, along M9 and M8 included (1,431 points on VDD and 1,219 on VSS).
``scripts/bump_sources.py`` writes them from the layout, and ``make
check_bumps`` fails if the committed ones no longer match it. The bumps and
the package are the chip's, and are not in the figure.

Mesh
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - layer
     - what lies there
   * - M9
     - straps north and south, 0.99 um wide, a VDD and a VSS strap every
       3.24 um (gap 0.63 um), 65 of each net, the first VSS strap centred
       at x = 3.145 um and the first VDD strap at x = 4.765 um. Every M9
       strap is a block pin.
   * - M8
     - straps east and west, 0.22 um wide, one on every rail line and of
       that rail's net (a VDD and a VSS strap every 0.54 um, 0.05 um
       apart), running on across the macros wherever they keep clear of
       the other net's via stacks
   * - M3 to M7
     - only the landing patches of the via stacks
   * - M1, M2
     - the standard-cell rails, 0.018 um

The M9 pitch of 3.24 um comes from the rows. A row that ends at a macro
halo is fed from one side only, and at 4.32 um two clock taps at such a row
end dropped 17.5 mV on a VSS rail. 0.99 um is the widest strap that keeps
to the technology's spacing of 0.5 um beside a wire from 0.5 um wide, since
from 1 um on a strap needs 1 um beside it.

The rails are fed from M9 through via stacks of two cuts at every crossing
with an M9 strap of their net. The first M8 mesh of this block failed on
those stacks. An M8 strap over a rail of its own net, with a V8 array of its
own to each M9 strap, put that array on top of the rail's stack, and the two
broke the V8 spacing and the M8 minimum step at every crossing (20,419
router violations in the first route). Here every M8 strap lies on a rail
line, 0.22 um wide and centred on it. The rail's stacks land inside the
strap, and their two V8 cuts join the strap to each M9 strap of its net
that it crosses, so no second via array is put there. A strap keeps 0.14 um
from the stacks of the rails of the other net, 0.27 um away on either side.
Where an M8 strap crosses an M9 strap of its net and no stack lies there,
mostly over the macros, a V8 array of its own (two rows at a pitch of
0.114 um, nine columns) joins them.

Over a macro there are no rails, and each M8 strap runs on along its rail
line. Where it would come within 0.05 um of a stack patch of the other net,
or take only part of a patch of its own net, it is cut and goes on past the
patch. A piece shorter than 1 um, or one that meets no via up or down, is
left out. ``flow/lib/mesh.tcl`` builds the M8 straps, their V8 arrays and
the split macro stacks (below) after pdngen has put down the rest.

Macros
~~~~~~

The macros' supply pins run east and west on M4, 0.096 um wide. Each net
has a pin every 1.536 um in the 64x64 and 32x46 register files and every
0.768 um in the 128x64 register file and the 256x64 RAM. No supply strap
runs below M8 over a macro. Wherever an M9 strap crosses a supply pin of its
own net, a via stack goes straight down from M9 to the pin, with one row of
four cuts on each of V4 to V8 at the 0.114 um pitch of the rows' stacks and
landing patches on M5 to M8 of 0.37 to 0.40 um by 0.04 to 0.054 um. The
kit's generate rule for the M5 to M6 step allows one cut only, so that step
is built as a cut array of its own. With the resistances that sign-off uses
(11.8 ohm a cut on V4 and V5, 8.2 on V6 and V7, 6.3 on V8), one stack has

    11.8/4 + 11.8/4 + 8.2/4 + 8.2/4 + 6.3/4 = 11.6 ohm.

Where a strap covers only the end of a pin, the grid builds a stack of fewer
cuts or none, and the floorplan's failed-via report lists the stacks left
out (a new kind of entry there needs a look). The 256x64 RAM at the west
end of the replay buffer has 55 VSS stacks of one cut (46 ohm) at its pin
end, and the one at the east end 55 of two cuts.

A 32x46 register file is 6.08 um wide, so two straps of each net cross it,
22 stacks a net (0.53 ohm). Its stacks carry the highest current of any,
and at the 11.8 mA that such a macro draws at the workload they dropped
about 9 mV of the 21 mV on their own. Each stack into a 32x46 register file
is therefore built twice, side by side under its strap, 0.25 um either side
of the crossing's centre. The V8 step of each takes an M9 landing only as
long as its cut row, so that both stay inside the 0.99 um strap. Where the
strap or the pin is too short for both, as at a strap over a pin end, the
single stack stays. The 32x46 register files then have 33 to 44 stacks a
net.

The stacks' patches block signal tracks within their spacing. Over the
32x46 register files the doubled stacks leave 41% of the M5 and 43% of
the M7 tracks open across the macro (66% and 67% with single stacks); over the other macros 67 to 70% of the
M5 and M7 tracks and 54 to 77% of the M6 tracks stay open, as in release
1.0. The macros' signal pins are reached on M4 from their channels, away
from the patches.

In a 32x46 register file no point of a supply pin lies more than about
2 um along the pin from a stack. A pin is 5.1 ohm/um and carries about 1.07 mA,
so that end run drops under 2 mV, and sign-off's figure includes it, since
the solver takes the pins and spreads the macro's current over them.

The drop is measured with the sustained workload's activity and, for each
macro, its Liberty power plus the 1.8 mW of the requirements. The 32x46
register files then draw 8.3 mW each, 11.8 mA, and the 26 macros about 200
of the block's 249 mW, at 356 mA on each net.

Latency
-------

The 8-cycle budget counts from the core read of a control flit's first
beat.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - core cycle
     - step
   * - 1
     - beat 0 read from the elastic FIFO
   * - 2
     - beat 1 read, run-length check decides control or data
   * - 3
     - slots decoded, one decode lane for each slot
   * - 4 to 7
     - up to four queue writes, even when all four go to one queue
   * - 8
     - spare

The read stall keeps this true in bursts. The framer reads a flit only when
the queues can take every write of the previous flit, so four-command flits
are taken every four core cycles, while the link delivers one every 3.46
core cycles (1.35 GHz / 390.6 M). Eight such flits in a row arrive over 27.6
cycles and are taken over 32, so the elastic FIFO holds at most
(32 - 27.6) / 3.46 = 1.3 flits of backlog, against its 32 flits.

Throughput
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - figure
     - derivation
   * - link
     - 805.66 MHz x 32 / 33 cycles with data / 2 words a flit = 390.6 M
       flits/s, x 64 B = 25.0 GB/s each way
   * - core
     - one flit every two cycles, 1.35 GHz / 2 = 675 M flits/s, x 64 B =
       43.2 GB/s each way, 1.73 times the link
   * - replay buffer
     - one macro access a beat on a first send, 2 accesses a flit, so 675 M
       flits/s (a replay reads one beat a cycle and resends at 675 M
       flits/s)
   * - goal
     - 24.5 GB/s each way at the PHY pins in the sustained workload, 98% of
       the link, counting control and data flits and leaving out idle, init
       and replayed flits

The workload run reports ``FIGURE tx_gbytes_per_s`` and
``FIGURE rx_gbytes_per_s``. The 2% margin leaves room for the idle flits that
the fill control inserts while credit returns and acknowledgements are in
flight.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - budget
   * - setup
     - SS, 0.63 V, 100 C, with 5% OCV and 3% of each period as uncertainty
   * - hold
     - SS, TT and FF, 10 ps uncertainty
   * - trees
     - skew 60 ps, insertion 380 ps, in every tree
   * - macro clock taps
     - 40 to 150 ps ahead of their registers
   * - hold buffers
     - under 7% of standard-cell area, reported with hold at TT in both
       modes
   * - threshold voltage
     - SLVT at most 28% of cells, LVT free
   * - outline
     - rectangle 1.5:1, 63% utilization
   * - routing
     - signals on M1 to M7, power on M8 and M9
   * - IR drop
     - 3% static on each rail, 1.8 mW per active macro
   * - latency
     - control flit to its last queue write within 8 core cycles
   * - throughput
     - 24.5 GB/s each way at the PHY pins

Speed grade
-----------

A second grade of the block, ``weaver_tldl_1500``, runs ``core_clk`` at
1.5 GHz for a chip whose core PLL runs there. It is the same RTL, netlist,
outline, pins, macro placement, bump array, M8 and M9 mesh, orientation rule
and spare cells. Only ``core_clk`` moves, because the PHY, AFU, register and
scan clocks are set by the parts around the block.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - released block (1.35 GHz)
     - speed grade (1.5 GHz)
   * - ``core_clk`` period
     - 740.7 ps
     - 666.7 ps
   * - setup uncertainty, 3% of the period rounded up to 0.1 ps
     - 22.3 ps
     - 20.1 ps (the grade's limit is 20.0 ps)
   * - bound on every crossing into or out of ``core_clk``
     - 740.7 ps
     - 666.7 ps
   * - bound on the reset pins and on ``scan_in`` and ``scan_out`` in
       functional mode
     - 740.7 ps
     - 666.7 ps
   * - core flit rate, one flit every two cycles
     - 675 M flits/s, 43.2 GB/s, 1.73 times the link
     - 750 M flits/s, 48.0 GB/s, 1.92 times the link
   * - a four-command flit every four core cycles, against the link
     - one flit every 3.46 core cycles; backlog at most 1.3 flits over
       eight in a row
     - one flit every 3.84 core cycles; backlog at most 0.3 flits over
       eight in a row

The functional constraints take the core period as a variable
(``core_clk_period``), which the grade's own constraints set before they
read the block's, so every figure that derives from it follows: the clock,
its uncertainty, the crossing bounds and the port bounds above. Every
crossing here is bounded by the shorter of its two periods, which is the
core period for each. A Gray pointer that ``core_clk`` launches can step on
two consecutive core edges (the elastic FIFO read pointer, the transmit FIFO
write pointer and the transmit queue read pointers), so its bits must skew
by less than one core period, 666.7 ps; a bit path of 720 ps beside one of
40 ps would let a synchronizer take 010 between 001 and 011. The scan shift
constraints do not depend on the core period.

Latency and throughput. Only the core-clock part of the receive path
shrinks: the 8-cycle decode budget and the pointer synchronizer ahead of it,
about ten core cycles of 74.0 ps less each, so about 0.7 ns of the receive
path's 11.9 ns. The transmit path waits behind 6 to 8 flits in the transmit
FIFO at either core clock and gains under 4%. Throughput at the pins is
bound by the link, 25.0 GB/s each way, and the goal stays 24.5 GB/s. The
one-cycle run-length check and the 8-cycle queue write hold at the grade's
period as at the released one.

Layout. The grade starts from the released block's routed database. Its
setup misses are cut first by moving cells on the failing paths to a faster
threshold class of the same footprint, which leaves every cell where it
stands and every wire as routed, within the SLVT share of 28% of cells; the
grade's own routed ECO then repairs what remains, and hold, as the released
block's does. A synthesis aimed at the grade's period would be used only if
its cell area after the scan swap stayed within 1% of the released
netlist's, since the outline holds that netlist at 63% and each 1% more
area adds about 0.375 points of utilization. Every other target in Budgets
is the same for the grade.

Verification
------------

A Python reference model follows the interface document's flit format, CRC,
scrambler, slot packing, sequence numbers, acknowledgement and replay,
credits and tag table, with the rules of the Receive path section where the
interface leaves a case open. Its tests run two link ends against each
other with corrupted control, data, idle, replay request and replay start
flits and check delivery in order exactly once.

Link replay and the tag protocol are model-checked in Murphi before their
RTL is written. One model covers the messages between two link ends
(training, corrupted flits, lost replay requests, cumulative
acknowledgements, replay start and link down). The other covers the tag
tracker's pipeline cycle by cycle, with forwarding, the reissue picker and
the response-queue credit, and both orders of translation pending and
``xlate_done``. What they find and leave out is recorded here when they have
run.

The self-checking testbench drives the PHY and AFU pins and runs the
following tests, each selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - test
     - checks
   * - ``workload``
     - sustained traffic both ways, both throughput figures, no error
   * - ``resets``
     - each reset alone in mid-traffic and an access in the first cycle
       after it ends, no port accepting a transfer while a reset behind it
       is asserted, no duplicate delivery
   * - ``crc_errors``
     - corrupted control, data and idle flits each way, lost replay
       requests, delivery exactly once, error and replay counters, and
       every reserved slot type (4 to 15) in each slot position, alone and
       beside command, response and credit return slots and a data run
   * - ``xlate``
     - translation pending in both orders, with the response queue full
   * - ``credits``
     - credits exhausted each way, a response passing a command that waits
       for credit
   * - ``registers``
     - every register's reset value, access and clearing
   * - ``skew``
     - lane skews of 0 to 4 blocks, differing valid gaps, lanes that lock
       after the far end is already sending init flits, and a retrain with
       one leading lane's init counts 128 off while the others trail it
   * - ``mixed``
     - command data and response data in one control flit, each way
   * - ``slow_ack``
     - the replay buffer held near full without a CRC error or replay
   * - ``burst4``
     - a full command credit of four-command flits, no loss
   * - ``training``
     - a corrupted init flit, link-down headers, the transmit cadence
   * - ``leave_down``
     - the link held down by ``link_enable``, a ``lane_enable`` bit and
       each PHY and AFU reset for 1 us, and one hold ending between 512 and
       767 core cycles, each leaving down within its bound; failed init
       flits at training time-outs not counted in ``CRC_ERRORS``
   * - ``retrain``
     - a far end that locks after 64 good blocks and leaves down first,
       at start-up and after a link-down mid-run, and one that locks on one
       good block: up with no time-out
   * - ``replay_full``
     - acknowledgements 300 to 900 ns late with the replay buffer near
       full and one failed flit every 1.5 us, every resent number carrying
       its own contents; run again with two slots a flit
   * - ``replay_rows``
     - requests repeated every 7 to 11 ns, stale requests, requests ending
       with discard, and data flits holding images of link flits with good
       CRCs in discard
   * - ``replay_repeat``
     - the host's replay buffer held at 128 flits, its acknowledgements
       0.6 to 1 us late and its control flits failing at the block, so that
       a repeated request is answered with a resend from exactly 128 below
       the next expected number; nothing delivered or credited twice, and
       the case reached at least once; run again with two slots a flit
   * - ``error_counts``
     - AFU commands and responses dropped in the same cycle, reserved kinds
       with a failed and with a good CRC
   * - ``link_training``
     - ``training``, ``leave_down`` and ``retrain`` in one run, then scan
       mode
   * - ``replay_errors``
     - ``slow_ack``, ``error_counts``, ``replay_rows``, ``replay_repeat``
       and ``replay_full`` in one run

Sign-off takes at most twelve runs, so its list holds the two combined runs
in place of the eight tests they contain.

RTL simulation moves every bit of a synchronized bus on the same edge, so a
pointer that is not Gray coded would pass these tests. The crossing runs
(``make sim-inject``) therefore replace the two-flop synchronizer with a
simulation model in which every changed bit arrives at its edge or one edge
later, drawn at random per bit and per change, and run every test on three
seeds with the asynchronous clocks' phases moved. A copy of the pointer
crossing that sends a binary count must fail there
(``make sim-inject-binary``). The model is never read by synthesis or
sign-off. It cannot show a flop that stays metastable past the next edge,
or logic ahead of a synchronizer, which rest on the synchronizer depth and
on sign-off's crossing check.

Assertions in the RTL back these up, 12 concurrent ones in the replay
buffer, framer, decoder, data steer and queue pointers, and immediate ones
in the transmit FIFO, queues, tag tracker and packer. Among them, the replay
macros are read only during a replay, and a control flit's last queue write
falls within 8 core cycles of its first beat's read.
