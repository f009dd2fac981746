Weaver-TLDL interface
=====================

Weaver-TLDL connects one x8 host link to an attached function unit (AFU).
This document gives everything that can be seen at its ports and registers:
the port list, the link format on the PHY lanes, the AFU transfer formats,
the register map and the rules that decide the outcome where two requests
meet on one resource. The design behind it is in the Weaver-TLDL
specification.

All ports are single-bit or packed vectors. Bit 0 is the least significant
bit. Times are in core cycles of 740.7 ps unless stated.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ========================================================
port           dir   bits  meaning
============== ===== ===== ========================================================
core_clk       in    1     1.35 GHz core clock, from the chip PLL
phy_rx_clk     in    1     receive clock from the PHY, 250 to 805.66 MHz
phy_tx_clk     in    1     transmit clock from the PHY, 250 to 805.66 MHz
afu_clk        in    1     1.0 GHz AFU clock
reg_clk        in    1     100 MHz configuration clock
scan_clk       in    1     100 MHz test clock, used only in scan shift
core_rst_n     in    1     asynchronous active-low reset of the core_clk domain
phy_rx_rst_n   in    1     asynchronous active-low reset of the phy_rx_clk domain
phy_tx_rst_n   in    1     asynchronous active-low reset of the phy_tx_clk domain
afu_rst_n      in    1     asynchronous active-low reset of the afu_clk domain
reg_rst_n      in    1     asynchronous active-low reset of the reg_clk domain
scan_mode      in    1     1 selects scan_clk at the root of all five clock trees
scan_en        in    1     1 selects the scan path of every scan flop
scan_in        in    16    serial input of scan chains 0 to 15
scan_out       out   16    serial output of scan chains 0 to 15, defined while scan_mode is 1
============== ===== ===== ========================================================

The five clocks are asynchronous to each other. The two PHY clocks come from
different sources and need not be equal to each other. Each may run at any
frequency from 250 MHz to 805.66 MHz, the frequency at which the block is
timed. The link carries 24.5 GB/s each way only near 805.66 MHz, and below
250 MHz training may outlast its time-out. scan_mode and scan_en are
held at 0 in functional operation. In scan shift, scan_mode is 1 and every
register of the block is clocked by scan_clk.

PHY receive (east edge, phy_rx_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===== ==================================================
port                dir   bits  meaning
=================== ===== ===== ==================================================
phy_rx_lane_data    in    256   lane i data in bits [32i+31:32i]
phy_rx_lane_header  in    16    lane i header in bits [2i+1:2i]
phy_rx_lane_valid   in    8     lane i carries a word in this cycle
=================== ===== ===== ==================================================

PHY transmit (east edge, phy_tx_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===== ==================================================
port                dir   bits  meaning
=================== ===== ===== ==================================================
phy_tx_lane_data    out   256   lane i data in bits [32i+31:32i]
phy_tx_lane_header  out   16    lane i header in bits [2i+1:2i]
=================== ===== ===== ==================================================

AFU receive side (west edge, afu_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These carry host commands, host responses and their data to the AFU.

==================== ===== ===== =================================================
port                 dir   bits  meaning
==================== ===== ===== =================================================
afu_rx_link_up       out   1     the link is up and the queues are in use
afu_rx_cmd_valid     out   1     a host command is offered
afu_rx_cmd_ready     in    1     the AFU takes the command
afu_rx_cmd_payload   out   92    command, format below
afu_rx_rsp_valid     out   1     a response is offered
afu_rx_rsp_ready     in    1     the AFU takes the response
afu_rx_rsp_payload   out   46    response, format below
afu_rx_data_valid    out   1     a data beat is offered
afu_rx_data_ready    in    1     the AFU takes the beat
afu_rx_data_owner    out   1     0 for command data, 1 for response data
afu_rx_data_payload  out   256   32 bytes of data
==================== ===== ===== =================================================

AFU transmit side (west edge, afu_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These carry AFU commands, AFU responses and their data to the host.

==================== ===== ===== =================================================
port                 dir   bits  meaning
==================== ===== ===== =================================================
afu_tx_cmd_valid     in    1     the AFU offers a command
afu_tx_cmd_ready     out   1     the block takes the command
afu_tx_cmd_payload   in    92    command, format below
afu_tx_rsp_valid     in    1     the AFU offers a response
afu_tx_rsp_ready     out   1     the block takes the response
afu_tx_rsp_payload   in    46    response, format below
afu_tx_data_valid    in    1     the AFU offers a data beat
afu_tx_data_owner    in    1     0 for command data, 1 for response data
afu_tx_data_ready    out   2     bit 0: command data is taken; bit 1: response data is taken
afu_tx_data_payload  in    256   32 bytes of data
==================== ===== ===== =================================================

Configuration (north edge, reg_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========== ===== ===== ========================================================
port        dir   bits  meaning
=========== ===== ===== ========================================================
cfg_req     in    1     request level of the four-phase handshake
cfg_write   in    1     1 for a write, 0 for a read
cfg_addr    in    8     register word address
cfg_wdata   in    32    write data
cfg_ack     out   1     acknowledge level
cfg_rdata   out   32    read data, valid while cfg_ack is 1 after a read
=========== ===== ===== ========================================================

AFU transfers
-------------

A transfer takes place on a rising edge of afu_clk where valid and ready
are both 1. On afu_tx_data a beat is taken where afu_tx_data_valid is 1 and
the bit of afu_tx_data_ready that afu_tx_data_owner selects is 1. Once the
block raises a valid, it holds that valid and its payload until the transfer.
The block's ready outputs do not depend on the AFU's valid or payload in the
same cycle.

Command payload (92 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~

======== ============ ==========================================================
bits     field        meaning
======== ============ ==========================================================
[91:88]  opcode       passed through, not decoded by the block
[87:82]  tag          0 to 63
[81:80]  data_flits   0, 1 or 2 data flits (64 bytes each) follow; 3 is reserved
[79:16]  address      passed through
[15:0]   flags        passed through
======== ============ ==========================================================

Response payload (46 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~

======== ============ ==========================================================
bits     field        meaning
======== ============ ==========================================================
[45:42]  code         0 done, 1 failed, 2 translation pending, 3 xlate_done,
                      4 reissue; 5 to 15 reserved
[41:36]  tag          0 to 63
[35:34]  data_flits   0, 1 or 2 data flits follow; 3 is reserved
[33:0]   info         passed through
======== ============ ==========================================================

Data
~~~~

A packet with data_flits = n has 2n data beats. On transmit the AFU writes
command data in the order of its commands and response data in the order
of its responses, and the two orders are independent: command data goes
into its own half of the transmit data carriers and response data into the
other, and each half has its own ready bit. A command or response may be
written before, during or after its data.

On receive, data beats are delivered in link order, command data and
response data mixed, with afu_rx_data_owner marking each beat. The AFU
matches command data to the commands of afu_rx_cmd in order, and response
data to the responses of afu_rx_rsp in order. The AFU must take every
receive data beat within a bounded time that does not depend on any other
transfer, because command data and response data share one queue.

Commands from the AFU and the tag tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every AFU command names one of 64 tags. The block keeps a state for each
tag, and the host's responses to AFU commands move it.

============ ========================= ============ ================ ==============
state        AFU command               done, failed translation      xlate_done
                                                    pending
============ ========================= ============ ================ ==============
free         sent, to issued           error        error            error
issued       refused                   to free      to pending       to early
pending      refused                   error        error            to reissue
early        refused                   error        to reissue       error
reissue      sent, to issued           error        error            error
============ ========================= ============ ================ ==============

A refused command, and a command whose data_flits is 3, is not sent. Its
data beats (2 x data_flits of them) are taken from the transmit data
carriers and dropped, and the AFU protocol error count rises by one. An
AFU response whose data_flits is 3 is dropped in the same way, with its 6
beats, and is counted likewise.

Done and failed responses from the host go into afu_rx_rsp with their data
as they arrive, whatever the state of their tag. Translation pending and
xlate_done take no entry. An error in the table leaves the state as it is
and raises the host protocol error count. Each xlate_done also returns one
command credit to the block, whatever the state of its tag, as if the host
had sent a credit return for it.

A host response with code 4 to 15 and a host packet whose data_flits is 3
are dropped. Their credit, and one data credit of their kind for each data
flit that they claim, are returned at once. A host slot of a reserved type
is dropped too, and returns nothing, since the host spends no credit on
it. Each of these raises the host protocol error count by one. Data flits of a run
are given to the packets of the control flit in slot order by their
data_flits; those of a dropped packet, and any beyond the sum, are dropped.
A run that exceeds the sum raises the host protocol error count by at least
one. AFU responses are sent to the host as written, whatever their code,
except that data_flits 3 is refused as stated above.

When a tag enters reissue, the block writes a response with code 4
(reissue), that tag, and data_flits and info 0 into afu_rx_rsp. The AFU
then sends the command again with the same tag. Reissue responses use a
response queue entry that is never owed to the host, so they cannot be
blocked by host responses.

Link-up and link-down on the AFU side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

afu_rx_link_up is 1 while the link is up. When the link goes down, every
queue and data carrier is emptied in both directions, every tag becomes
free, afu_rx_link_up falls, and every valid and ready of the AFU ports is
0 from the first afu_clk cycle in which afu_rx_link_up is 0. The AFU then abandons every outstanding command and
every partly transferred packet and its data. afu_rx_link_up rises again
only when the link is up after a new init exchange, and the valid and ready
outputs stay 0 in the first afu_clk cycle in which afu_rx_link_up is 1.

PHY lanes
---------

Blocks and headers
~~~~~~~~~~~~~~~~~~

Each lane carries one 66-bit block of every flit as two 32-bit words: the
first word with the sync header, and the second word. A word moves in one
cycle of phy_rx_clk or phy_tx_clk, in the 32 data bits of its lane, with a
2-bit header beside it.

========= ===========================================================
header    transmit meaning
========= ===========================================================
2'b01     first word of a block (sync header)
2'b00     second word of a block
2'b11     empty cycle: no word, data bits 0
2'b10     link down: no word, data bits 0
========= ===========================================================

The transmitter sends 32 word cycles and then one empty cycle, in a fixed
cadence of 33 cycles that starts when phy_tx_rst_n is released. The PHY's
gearbox takes no data in that cycle. The empty cycle may fall between the
two words of a block. While the link is down the transmitter sends header
2'b10 in every cycle but the empty one, for at least 64 blocks after any
link-down event, however short. It also sends an empty cycle in place of a
flit when its transmit FIFO does not hold both beats of the next flit; this
does not happen once the link is up.

The receive PHY drops phy_rx_lane_valid in its own empty cycles; the block
ignores a lane in every cycle where its valid bit is 0, and valid gaps may
differ from lane to lane. A received first word carries header 2'b01 and a
second word 2'b00. Any other header on a valid word is a bad header.

Block lock
~~~~~~~~~~

Each receive lane finds the block boundary by itself. Out of lock, it takes
a word with header 2'b01 followed by a word with header 2'b00 as a good
block; any other pair is a bad block, and the lane then slips by one word.
It is locked after 64 good blocks in a row. In lock, it counts bad blocks
in consecutive windows of 64 blocks counted from lock, and loses lock when a
window holds 16. A lane with its bit of lane_enable clear is held out of
lock. A transmit lane whose lane_enable bit is clear sends header 2'b10 in
every cycle but the empty one.

Scrambling
~~~~~~~~~~

With scramble_enable set, the 32 data bits of every word are scrambled by
the self-synchronous scrambler x^58 + x^39 + 1, bit 0 of a word first and
words in order, headers not scrambled. For scrambled bit s[n] and data bit
d[n], s[n] = d[n] xor s[n-39] xor s[n-58], and the descrambler gives
d[n] = s[n] xor s[n-39] xor s[n-58]. Empty and link-down cycles do not move
the scrambler. The transmit state starts at all ones after phy_tx_rst_n.
The receiver needs 58 bits to synchronize, which block lock covers.

Flits and beats
~~~~~~~~~~~~~~~

A flit is 512 bits (64 bytes), moved as two 256-bit beats: flit[255:0] is
beat 0 and flit[511:256] is beat 1. Lane i carries bits [32i+31:32i] of
beat 0 as the first word of its block and bits [32i+31:32i] of beat 1 as
the second word. The receiver removes up to four blocks of skew between
lanes (see Lane alignment).

There are two kinds of flit: data flits, which carry 512 bits of data, and
link flits, which end in a 64-bit link field at flit[511:448].

==================== ==============================================================
link field bits      field
==================== ==============================================================
[451:448]  [3:0]     kind: 1 control, 2 idle, 3 init, 4 replay request, 5 replay start
[455:452]  [7:4]     control: run, the data flits that follow this flit, 0 to 8;
                     replay request and replay start: row, the flits of the
                     row still to follow, 8 to 0
[463:456]  [15:8]    ack: sequence number of the next flit that this end expects
[471:464]  [23:16]   seq: replay request and replay start: a sequence number;
                     init: the init count
[475:472]  [27:24]   due: replay start: data flits still due in the run of the
                     flit named by seq, that flit included
[511:476]  [63:28]   crc: 36-bit CRC
==================== ==============================================================

Fields that a kind does not use are 0, and so is flit[447:0] of idle,
replay request and replay start flits; the receiver ignores them. A link
flit with any other kind is bad, whatever its CRC.

A control flit holds SLOTS_PER_FLIT slots of 112 bits; slot s is
flit[112s+111:112s]. SLOTS_PER_FLIT is 4 in this design. The slots up to
flit[447:0] that it leaves out are sent as 0 and ignored on receipt.

=========== ==========================================================
slot bits   field
=========== ==========================================================
[111:108]   type: 0 empty, 1 command, 2 response, 3 credit return;
            4 to 15 reserved
[107:92]    0
[91:0]      command: the 92-bit command payload
[45:0]      response: the 46-bit response payload
[31:0]      credit return: [7:0] command credits, [15:8] response
            credits, [23:16] command data credits, [31:24] response
            data credits
=========== ==========================================================

Bits of a slot that its type leaves unused are 0. The run field of a
control flit equals the sum of data_flits over its command and response
slots, and the data flits of the run follow the control flit in slot order.
Idle, init, replay request and replay start flits have no slots and no
run. An init flit carries, in bits [31:0] of each of its 16 32-bit words
other than the two that hold the link field, the word
{8'h00, count, 16'hA5C3}, where count is its init count; the link field
carries kind 3 and the same count in seq.

Sequence numbers and CRC
~~~~~~~~~~~~~~~~~~~~~~~~

Control flits and data flits are numbered. Both ends count them with an
implicit 8-bit sequence number, which starts at 0 with the first numbered
flit after each init exchange and wraps at 256. Idle, init, replay request
and replay start flits have no number. Number n is below number m when
(m - n) mod 256 is 1 to 128; this holds for acknowledgements and for
duplicates alike.

The CRC is computed with the generator x^36 plus the terms of 36'hB8E4DD5C3,
over bits in beat order and within a beat from bit 0 up. The register
starts at all ones; for each bit b, the feedback is b xor bit 35 of the
register, the register shifts left by one, and the polynomial is added when
the feedback is 1. The crc field receives the register as it stands after
the last bit, with the crc field itself taken as 0 while it is computed.

A control or idle flit closes a CRC span: its crc covers the data flits
since the last control or idle flit, then the flit itself. An init or
replay request flit covers itself alone, and does not close or disturb a
span. A replay start flit covers itself alone, and the last flit of a row
of replay starts ends any open span without closing it: the span's
uncommitted writes are dropped, and the next span starts with the first
flit after the row. The register
starts at all ones at the first flit of every span and for every lone
flit.

Link training
~~~~~~~~~~~~~

The link comes up through an init exchange at each end.

1. Down: the transmitter sends link-down headers, and every queue, FIFO
   and tag is emptied. The end stays down for at least 256 core cycles, and
   while link_enable is clear or any lane_enable bit is clear. Its receive
   lanes are held out of lock while it is down.
2. Send init: the end sends init flits back to back, with counts 0, 1, 2
   and so on. Its receive lanes lock and align on the far end's flits. It
   moves on when it receives a good idle flit, or once it has sent 128
   more init flits after the first good init flit that it received.
3. Send idle: the end sends idle flits. It moves on when it receives a good
   idle or control flit.
4. Up: numbered flits flow. Sequence numbers, acknowledgements, the replay
   buffer and credits have started afresh at the move to send init.

In send idle and up, a lane that loses lock takes the link down. So do a
received init flit while up, a receive FIFO overflow, a replay that is not
answered within replay_limit requests, link_enable cleared, and a reset of
core_rst_n, phy_rx_rst_n, phy_tx_rst_n or afu_rst_n, in any state.

The 128 init flits cover the far end's lock and alignment, since a good
init flit shows only that the far end's lanes are no longer held.
Training times out after 4096 core cycles in send init and send idle with
every lane locked. The link then goes down, and this down period lasts 1024
core cycles instead of 256. In send idle the end also sends a replay request
when a received flit fails its check.

The link goes down replay_timeout core cycles after the last of
replay_limit unanswered replay requests falls due, and both fields must be
at least 1.

Lane alignment
~~~~~~~~~~~~~~

Once all lanes are locked, each lane looks for the first word of an init
flit block, {8'h00, count, 16'hA5C3}, and holds it at the head of its
8-word deskew buffer. When every lane holds one, lanes whose count is older
than the newest drop that block and look for the next, until all counts
are equal. Counts wrap at 256, and a count is older when it is 1 to 127
behind modulo 256. The lanes are then aligned, and every later beat is taken from
the eight buffers together. Alignment is kept until the link goes down.

Acknowledgement and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every control, idle, replay request and replay start flit carries in ack
the sequence number that its sender expects next. A receiver frees every
replay buffer entry below both that number and the next entry that a
replay in progress will read. The transmitter stores every
numbered flit in its 128-flit replay buffer, and starts a control flit only
when the buffer has room for it and its whole run.

A receiver checks the CRC of each flit that closes a span, and of each
lone flit. When it passes, the span's flits are delivered and their writes
committed. When a flit in the place of a link flit fails its CRC, whatever
its kind field says, or has a reserved kind, the receiver drops all
uncommitted writes of the span and enters discard. In discard it checks
every flit as a lone flit and acts only on whole rows of replay requests
and replay starts (below). In send init a flit that fails its check is
ignored. From send idle on, the receiver
numbers flits and uses discard as in up, and the transmitter sends and
answers replay requests.
Meanwhile its transmitter sends a replay request carrying the receiver's
next expected number, at once and then every replay_timeout core cycles,
each time at the end of its own current run. A request that falls due
while a row of replay requests is still going out goes with the next row.

Outside discard and send init, a link flit with a reserved kind whose CRC,
checked as a lone flit, passes raises the host protocol error count by one,
and one whose CRC fails counts in CRC_ERRORS.

Replay requests and replay starts are sent in rows. A row is nine flits of
one kind, back to back, with the same seq and due and with row 8, 7 and so
on down to 0. A receiver acts on a replay request or a replay start, and
takes its ack, only at the flit with row 0 of a whole row: nine flits in a
row that each pass their check as lone flits, of the same kind, seq and
due, with row counting down from 8. A run holds at most 8 data flits, so a
whole row always contains a real link flit and data flits can never be
taken for one. A row that is broken is ignored. When discard ends, no
further replay request row starts, and a row still going out is cut short.
Init flits are ignored in discard. A far end that goes down sends at least
64 link-down blocks, and these take the lanes out of lock and the link
down.

A replay request makes the far transmitter finish its current run, send a
row of replay starts and then resend every stored flit from the requested
number on. The replay start carries that number in seq and, in due, the
data flits still due in the run that number falls in, the named flit
included (0 when it names a control flit). A row of replay starts is sent
even when no stored flit is to be resent. Resent flits carry the current
ack and a fresh CRC. A replay request for a number that is neither stored
nor the next new number, when it arrives or when its row of replay starts
would be sent, is ignored.

A good row of replay starts, in discard or not, ends discard, drops all
uncommitted writes, and sets the number of the next flit to arrive to its
seq and the data flits due to its due. A numbered flit whose number is
below the receiver's next expected one is a duplicate: its CRC is checked
and its run length is followed, but its slots and data are dropped.

Credits
~~~~~~~

A sender needs one credit of the right kind for each command, each
response, each command data flit and each response data flit. Each end
starts with the credits of the far end's queues, from its own credit
registers, at the move to send init. Credits come back in credit return
slots, and a command credit comes back with each xlate_done. The block
returns its receive credits as the AFU drains its queues, and returns at
once the credits of a packet that takes no entry: a translation pending or
xlate_done response, or a dropped packet with the data credits of the
flits that it claims. The block's receive capacity is 32 commands, 31
responses (one entry of the 32 is kept for reissues) and 64 data flits
shared by the two data kinds. A packet sent beyond the host's credits may
still be delivered, but a write that finds its queue or data carrier full
is dropped and counted as a host protocol error.

Registers
---------

Registers are 32 bits wide and addressed by word. An address not listed
reads 0 and ignores writes, and so do bits not listed. Settings that the PHY
domains use take effect only while the link is down; credit settings are
taken at the move to send init.

======= ================ ====== ==========================================================
addr    name             access fields (reset value)
======= ================ ====== ==========================================================
0x00    LINK_CTRL        rw     [0] link_enable (1), [1] scramble_enable (1),
                                [15:8] lane_enable (8'hFF)
0x01    REPLAY_CTRL      rw     [15:0] replay_timeout in core cycles (1024),
                                [23:16] replay_limit (8)
0x02    RX_CREDITS       rw     credits the host starts with: [7:0] command (32),
                                [15:8] response (31), [23:16] command data (32),
                                [31:24] response data (32); each field saturates at its
                                reset value
0x03    TX_CREDITS       rw     credits the block starts with: [7:0] command (32),
                                [15:8] response (32), [23:16] command data (32),
                                [31:24] response data (32)
0x04    LINK_STATUS      ro     [7:0] lane_lock, [8] aligned, [10:9] link state
                                (0 down, 1 send init, 2 send idle, 3 up), [11] discard
0x05    CRC_ERRORS       rc     [31:0] flits that failed their CRC and put the receiver
                                into discard; failures in discard and in send init are
                                not counted
0x06    REPLAY_COUNT     rc     [15:0] rows of replay starts sent, [31:16] rows of
                                replay requests sent
0x07    PROTOCOL_ERRORS  rc     [15:0] AFU protocol errors, [31:16] host protocol errors
0x08    LINK_DOWNS       rc     [31:0] link-down events
======= ================ ====== ==========================================================

A register marked rc is cleared by a write of any value. Counters saturate
at all ones. A write to LINK_CTRL, REPLAY_CTRL, RX_CREDITS or TX_CREDITS
while the link is up is accepted and takes effect at the next link-down or
move to send init, as stated above. Clearing link_enable takes the link
down at once.

Configuration handshake
~~~~~~~~~~~~~~~~~~~~~~~

The requester sets cfg_write, cfg_addr and cfg_wdata and then raises
cfg_req, holding all four until it sees cfg_ack. The block performs the
access and raises cfg_ack, with cfg_rdata valid for a read. The requester
then drops cfg_req, and the block drops cfg_ack; a new request may start
once cfg_ack is 0. An access takes about 10 reg_clk cycles.

Where requests meet
-------------------

========================================= ==============================================
case                                      outcome
========================================= ==============================================
a counter event and a clearing write      the write clears first, and the event then
in the same core cycle                    counts, so the counter reads 1
a write to a setting while the link is up accepted; takes effect as stated above
two events for one tag in one control     applied in slot order
flit
a flit's events and the packer's next     the flit's events first, then the command
command on one tag in the same cycle
a reissue response and a host response    the host response first; the reissue
for the response queue in one cycle       waits for a free cycle
command data and response data written    independent: each half keeps its own order
by the AFU
========================================= ==============================================

Resets
------

Each reset pin is asynchronous and active low, synchronized inside its own
domain, and released there synchronously. No port accepts a transfer while
the logic behind it, on either side of a crossing, is in reset.

============== ==================================================================
reset alone    effect
============== ==================================================================
core_rst_n     the link goes down, all queues, FIFOs and tag states on both
               sides of the core's crossings are emptied, registers return to
               their reset values; an access in flight on ``cfg_`` waits for the
               core and completes after it
phy_rx_rst_n   the lanes lose lock, the elastic FIFO is emptied, and the link
               goes down with the effects of a link-down above
phy_tx_rst_n   the transmit FIFO is emptied, the lanes send link-down headers
               for at least 64 blocks, and the link goes down
afu_rst_n      the link goes down, as AFU queue pointers, tags and credits
               cannot outlive one side of their crossings
reg_rst_n      the link stays up and the registers keep their values; an
               access in flight ends, and cfg_ack is 0; a write in flight
               may or may not take effect, so the requester repeats it
============== ==================================================================

While a reset behind it is asserted, each AFU valid and ready output is 0
and afu_rx_link_up is 0, from the assertion on, without waiting for a
clock. Those outputs return only once every domain behind the port is out
of reset, through the port's own synchronizer, and the link is up again.
While core_rst_n or reg_rst_n is asserted, cfg_ack is 0.
