Bellis-GMP interface specification
==================================

This document gives what ``bellis_gmp`` shows at its ports and in its registers, fully enough to check
the block from outside. The PCS delivers four PHYs on the west edge, the ODU framer asks for payload words
on the east edge, and configuration packets arrive and leave on the north edge. The function behind the
ports, and the derivation of the numbers used here, are in the Bellis-GMP specification.

Ports
-----

Every input port drives one register with no logic before it, except ``cfg_out_ready``, which also
enables the north output registers through one gate. Every output port comes straight from a register.
A transfer on a valid/ready pair happens in a cycle in which both are high.

.. list-table:: Ports
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.5625 GHz (640 ps)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_rx0`` to ``clk_rx3``
     - in
     - 1
     -
     - receive clock of PHY N, 390.625 MHz +/-100 ppm
   * - ``rst_rx0_n`` to ``rst_rx3_n``
     - in
     - 1
     - async
     - receive reset of PHY N, active low
   * - ``clk_test``
     - in
     - 1
     -
     - scan shift clock, 200 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan: the clock muxes select ``clk_test`` and the reset synchronizers are bypassed
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - ``clk_test``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk_test``
     - scan chain outputs, tied to 0 in the RTL and driven by the chains once stitched
   * - ``pcsN_data`` (N = 0 to 3)
     - in
     - 264
     - ``clk_rxN``
     - four 66b blocks of PHY N
   * - ``pcsN_valid``
     - in
     - 1
     - ``clk_rxN``
     - ``pcsN_data`` holds four blocks this cycle; low in the gaps left by removed alignment markers
   * - ``odu_req``
     - in
     - 1
     - ``clk_core``
     - the framer asks for one payload word this cycle
   * - ``odu_pos``
     - in
     - 9
     - ``clk_core``
     - payload word number of that request, 0 to 475
   * - ``odu_data``
     - out
     - 256
     - ``clk_core``
     - the answer: a data word or a stuff word (all zeros)
   * - ``odu_valid``
     - out
     - 1
     - ``clk_core``
     - high in exactly the cycle that carries the answer to a request
   * - ``odu_jc``
     - out
     - 48
     - ``clk_core``
     - JC1 to JC6 of the current frame, JC1 in bits 47 to 40
   * - ``cfg_in_data``
     - in
     - 32
     - ``clk_core``
     - configuration packet word
   * - ``cfg_in_valid``
     - in
     - 1
     - ``clk_core``
     - ``cfg_in_data`` is offered
   * - ``cfg_in_last``
     - in
     - 1
     - ``clk_core``
     - last word of the packet
   * - ``cfg_in_ready``
     - out
     - 1
     - ``clk_core``
     - the unit takes the offered word (section Responses gives when it is low)
   * - ``cfg_out_data``
     - out
     - 32
     - ``clk_core``
     - response packet word
   * - ``cfg_out_valid``
     - out
     - 1
     - ``clk_core``
     - ``cfg_out_data`` is offered
   * - ``cfg_out_last``
     - out
     - 1
     - ``clk_core``
     - last word of the response
   * - ``cfg_out_ready``
     - in
     - 1
     - ``clk_core``
     - the ring takes the offered word

A word offered with valid high stays offered, unchanged, until it is taken. The block does this on
``cfg_out_*`` and expects the ring to do it on ``cfg_in_*``.

Port timing
-----------

.. list-table:: Port budgets (``func``)
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input delay
     - output delay
   * - ``pcsN_data``, ``pcsN_valid``
     - west
     - ``clk_rxN``
     - 1.15 ns (45%)
     -
   * - ``odu_req``, ``odu_pos`` / ``odu_data``, ``odu_valid``, ``odu_jc``
     - east
     - ``clk_core``
     - 290 ps (45%)
     - 320 ps (50%)
   * - ``cfg_in_*`` / ``cfg_out_*``
     - north
     - ``clk_core``
     - 350 ps (55%)
     - 350 ps (55%)
   * - ``scan_in`` / ``scan_out``, in ``shift``
     - north
     - ``clk_test``
     - 2.0 ns
     - 2.0 ns

The budgets count from the mean clock arrival at the port registers. Each port is driven by a
``BUFx2_ASAP7_75t_R`` and each output loaded with 5 fF. The minimum input and output delays are 0. The
time left inside the block for each port path is derived in the specification (section Budgets).

Receive ports
-------------

PCS word
~~~~~~~~

Block ``k`` (0 to 3) of ``pcsN_data`` occupies bits ``66k+65`` to ``66k``, and block 0 is first in time.
Within a block the sync header is in the low two bits, bit 0 transmitted first: ``2'b01`` is a data
block and ``2'b10`` a control block. The 64 bits above the header are the block's payload, so payload bit
``i`` is block bit ``i+2``. The PCS has already removed the alignment markers, which leave cycles with
``pcsN_valid`` low (five cycles, 20 blocks, in every 16,384 x 20 blocks). Such a cycle carries no block
and holds every count.

Overhead block
~~~~~~~~~~~~~~

An overhead block is a control block with these payload fields:

.. list-table:: Overhead block
   :header-rows: 1

   * - payload bits
     - field
   * - 7:0
     - block type, 0x4B
   * - 11:8
     - O code, 0x5
   * - 12
     - C, the calendar in use for the blocks that follow (0 = A, 1 = B)
   * - 13
     - OMF, 1 in the first overhead frame of a multiframe
   * - 14
     - CR, calendar switch request (section Frame and multiframe)
   * - 15
     - reserved, 0
   * - 23:16
     - PHY number
   * - 28:24
     - calendar A, equipped bits of slots ``5i`` to ``5i+4`` (bit 24 for slot ``5i``), ``i`` the frame index
   * - 33:29
     - calendar B, equipped bits of slots ``5i`` to ``5i+4``
   * - 47:34
     - reserved, 0
   * - 63:48
     - CRC-16 over payload bits 47:0

The CRC-16 has the generator ``x^16 + x^12 + x^5 + 1`` (0x1021), initial value 0, no reflection and no
final inversion. The message is fed from payload bit 47 down to bit 0, and the 16-bit remainder is stored
with its bit 15 in payload bit 63. For example, the fields 0x1F00254B (calendar A, OMF, PHY 0, calendar A
bits 0x1F) give the CRC 0xCFF5 and the block 0x33FD400007C00952E. Only the type and O code are matched
when searching, with the control sync header. A block with a bad CRC is still a hit, but its fields are
ignored.

Frame and multiframe
~~~~~~~~~~~~~~~~~~~~

Each PHY carries one overhead block every ``oh_spacing`` blocks (reset value 20,461). The overhead is
followed by ``(oh_spacing - 1) / 20`` calendar rounds of 20 slots, slot 0 first, so the block after the
overhead is slot 0 of round 0. Four overhead frames form a multiframe. The frame index counts 0 to 3 from
the overhead with OMF set, and calendars A and B are each built from the four frames' five-bit fields. A
slot is equipped when its calendar bit is 1. Calendar C of a good overhead governs that frame's blocks.

A PHY locks after three consecutive overheads at the expected spacing and unlocks after three
consecutive misses. It is ready once it has seen four consecutive good overheads since lock with the frame
index known, and stays ready until it unlocks. A PHY's blocks reach the group only while it is ready. A
PHY whose lock is lost, or whose ``oh_spacing`` is rewritten, searches again from its next block. The one
exception is a PHY that has found a single overhead, which keeps it as the first of the three and expects
the next at the new spacing. After a receive reset the first overhead from the fourth edge therefore
counts towards lock, although the programmed spacing reaches the PHY some cycles later.

A switch of calendar C must be announced: the inactive calendar holds the new calendar unchanged for a
multiframe before the switch, CR is set in every overhead of every PHY from at least a multiframe
before the switch until it, and C changes on all four PHYs in one overhead frame. The active calendar
must not change. CR is taken from good overheads only. A switch is held at every phase of the framer's
frame when its step of Cm, ``dCm = L x 33 x dE / 2560`` for a change of ``dE`` slots and a frame of
``L`` core cycles, meets ``dCm <= 38`` for an upward switch and ``dCm <= 20`` for a downward one. At the
highest framer rate (``L`` = 478) that is 1 to 6 slots up and 1 to 3 slots down, and from ``L`` = 2,948
no switch. A larger switch is carried without loss while
the deskew buffers hold the excess, but its Cm may take longer than two frames to settle, and a
downward one can underflow the elastic buffer. The derivation is in the Bellis-GMP specification
(section Calendar switch).

Skew
~~~~

The skew between two PHYs is the time between the rising receive-clock edges that sample the overhead
blocks of one frame, in core periods of 640 ps, and the skew of the group is that between its first and
its last PHY in the frame. Alignment-marker gaps are part of it, so the skew of a group changes by up to
20 blocks from one overhead frame to the next. Each PHY's head mark waits at most 429 core cycles for the
others, or 40 cycles for each round of the overhead spacing where that is shorter (spacings below 221
blocks), and gives way to the PHY's next mark when that arrives first. The wait is counted from the cycle
in which the earliest PHY's mark arrived in the core, and ends when the reader finds the latest PHY's
mark. After a reset the reader finds each mark within a cycle of its arrival. After a restart of the
search (a realignment, a mark that waited in vain, a receive reset or a change of the PHY map) every PHY's
search reads its backlog in order, takes only the PHY's newest mark and times it from its arrival, so the
outcome of a frame depends on where the restart falls only as the end of this section states.

The outcomes below were measured at the specified overhead spacing with the specified marker gaps (runs
restart-3.0, restart-3.1 and restart-3.2), and at an overhead spacing of 1,001 blocks (runs sweep-3.0 and
sweep-3.1). Each frame in which the group is ready at all four overheads is one search. At an overhead
spacing below 857 blocks, a group skew of less than half the spacing aligns within two overhead frames of
the frame in which all four PHYs are ready, also after a receive reset and after a change of
``oh_spacing`` or of the PHY map. At spacings below 429 blocks a skew of about one spacing or more does
not align (Bellis-GMP specification, section Known limits).

.. list-table:: Skew of the group in one frame
   :header-rows: 1

   * - skew (core periods)
     - outcome
   * - up to 428 (273.9 ns)
     - aligns at the search of that frame, after a reset and after a restart, without ``skew_alarm``,
       and no deskew buffer overflows
   * - 429 to 433
     - can raise ``skew_alarm`` and then align, and no deskew buffer overflows
   * - 434 (277.8 ns) or more
     - raises ``skew_alarm`` and never aligns

A restart that comes 441 to 446 core periods or more after the earliest PHY's overhead of a frame reached
its port, the edge depending on the clock phases, before the group has aligned on that frame, loses the
frame. The restart drops the marks that wait, and the earliest PHY's mark, found again after that PHY's
unread entries, is then older than the wait. The marks of that frame raise no ``skew_alarm``. Every
earlier restart, from 40 core cycles before the latest PHY's overhead reaches its port on, kept every
frame of 428 core periods or less (runs window-3.0, window-3.1 and window-3.2). A restart of a group that
is delivering aligns at the first frame whose marks the reader has not yet passed, or at the frame after
it in the late case above.

``skew_alarm`` is raised only when the waiting PHY was ready for the whole wait, and a skew beyond the
range may also raise ``mark_mismatch``. At spacings below 429 blocks a head gives way to its PHY's next
mark before the wait ends, so a skew beyond the range raises no ``skew_alarm`` there and shows as
``mark_mismatch`` at every frame.

Mark entry
~~~~~~~~~~

The receive unit writes every overhead block into its deskew buffer as a mark entry. The entry is
internal, but its layout is given because the reader's checks depend on it.

.. list-table:: Mark entry
   :header-rows: 1

   * - field
     - content
   * - sync header field
     - ``{1'b0, C}``
   * - mark bit
     - 1 (0 in data entries)
   * - payload bit 0
     - C
   * - payload bits 5:4
     - frame index
   * - payload bits 23:16
     - round count at the mark (rounds written before it, mod 256)
   * - payload bits 31:24
     - PHY number
   * - other payload bits
     - 0

C in the mark is the calendar in use for the blocks that follow it. For an overhead with a bad CRC this
is the C of the last good overhead. A data entry holds the block as received: its sync header in the
header field and payload bits 63:0.

Framer port
-----------

Requests and answers
~~~~~~~~~~~~~~~~~~~~

If ``odu_req`` is high in cycle ``c`` (sampled at the rising edge of ``clk_core`` that ends cycle ``c``),
its answer is presented during cycle ``c+6`` and sampled by the framer at the edge that ends cycle
``c+6``. In that cycle ``odu_valid`` is high and ``odu_data`` holds the word. ``odu_valid`` is high in no
other cycle. Requests may come in every cycle or with gaps. The elastic buffer is held clear of underflow
while, at every request, the requests of the frame stay within 12 of an even spread of its 476 requests
over its L cycles. When ``odu_valid`` is low, ``odu_data`` is to be ignored.

A frame starts with the request of position 0. Within a frame the requests carry increasing positions,
each exactly once. A request whose ``odu_pos`` is not the expected one sets the sequence error event. A
request of position 0 always starts a frame. Any other unexpected request is answered as the expected
position would be, and the request after position 475 starts a frame whatever its position. After a core
reset the expected position is 0, so the first request starts a frame.

Data and stuff
~~~~~~~~~~~~~~

Payload word ``j`` is ``odu_pos + 1`` (1 to 476). For the frame's Cm, word ``j`` is data when
``(j x Cm) mod 476 < Cm`` and stuff (all zeros) otherwise. A frame therefore carries exactly Cm data
words. The decision is equal to a sigma-delta accumulator that starts at 0 with the position-0 request
and adds Cm modulo 476 at each request, with data when the new value is below Cm.

Data words carry the group's equipped blocks in group calendar order. For each frame and round, the order
is slot position ``p`` from 0 to 19 and, within it, place ``k`` from 0 to 3 with port ``phy_map[k]``,
taking the block wherever slot ``p`` of that port is equipped in the calendar in use. The blocks form one
bit stream, each block's bit 0 (sync header bit 0) first. Data word ``w`` holds stream bits ``256w`` to
``256w+255`` with stream bit ``256w`` in word bit 0. Overhead blocks and unequipped slots never appear.
The delivered stream restarts at a calendar round after every start. After a core reset the first data
word begins with bit 0 of the first block of a round. After a realignment the gearbox keeps the bits it
held (fewer than 256), so the first data word begins with them, followed by the first block of a round.
They are the tail of what the reader last issued, with zeros for the blocks of a port whose receive reset
caused the realignment. A testbench therefore finds the round start by searching the first data word.

JC bytes
~~~~~~~~

``odu_jc`` is ``{JC1, JC2, JC3, JC4, JC5, JC6}``. During frame ``t`` it carries Cm and the sum of Cn
for frame ``t+1``. It changes in the cycle that carries the answer to the position-0 request of a
frame and then holds for that frame. It is zero while the core is in reset and until the first commit.

.. list-table:: JC bytes
   :header-rows: 1

   * - byte
     - content
   * - JC1
     - Cm bits 13:6
   * - JC2
     - Cm bits 5:0 in bits 7:2, II in bit 1, DI in bit 0
   * - JC3
     - CRC-8 over JC1 then JC2
   * - JC4
     - sum of Cn bits 9:2
   * - JC5
     - sum of Cn bits 1:0 in bits 7:6, 0 in bit 5, CRC-5 of the sum of Cn in bits 4:0
   * - JC6
     - 0x00

II is set when Cm for frame ``t+1`` is one more than for frame ``t``, and DI when it is one less. Both
are set for any other change and both are clear when Cm is unchanged. The CRC-8 has the generator
``x^8 + x^3 + x^2 + 1`` (0x0D) over the 16 bits of JC1 and JC2, most significant bit first, initial
value 0. The CRC-5 has the generator ``x^5 + x + 1`` (0x03) over the 10 bits of the sum of Cn, most
significant bit first, initial value 0. For example, Cm going from 474 to 475 with a sum of 17 gives
``odu_jc`` = 0x076E06045000.

The sum of Cn is the number of whole bytes held in the packer's gearbox when Cm is committed (gearbox
bits divided by 8, rounded down, 0 to 31). It depends on the internal phase of the gearbox, so a
testbench checks its CRC and range rather than its value.

Cm
~~

Cm for frame ``t+1`` is committed at the request that starts frame ``t``. It is computed during
frame ``t-1``, from the request of position 384 on, and again from the cycle in which the reader passes
switching marks:

#. ``L`` is the number of core cycles between the last two frame starts at that point (the length of
   frame ``t-2``, 16 bits, saturating), and ``E`` the group's equipped count in the calendar in use at
   that point.
#. ``Cm_ff = floor((L x E x 33 + residual) / 2560)``, and the remainder becomes the next residual.
#. ``err = fill - target``, with the elastic buffer's fill sampled at that point and ``target`` the
   ``fill_target`` register (reset 72).
#. If ``|err| > 40``, the correction is ``floor(|err| / 8)`` with the sign of ``err``. Otherwise it is
   +1 for ``err > 2``, -1 for ``err < -2`` and 0 else. The correction is 0 unless the reader was
   delivering through the whole frame in which the fill was sampled. A release at once comes a cycle
   after the frame start, so that frame does not count and the next commit has no fill part.
#. Cm is ``Cm_ff`` plus the correction, clamped to 0 to 476.

Until ``L`` is known, and while the group is not aligned, Cm is 0 and the residual is 0. The first commit
of a start uses ``Cm_ff`` alone. When the request that starts the next frame comes fewer than 60 cycles
after the request of position 384, the frame is too short for the arithmetic. It commits the previous
result again, and the residual stays as it was. For ``E`` = 77 and ``L`` = 478 the commits give 474, 474,
475 (residuals 1,158, 2,316, 914).

A switch is pending while every PHY sends CR and the calendar not in use has another ``E``, until
the reader passes the switching marks. While a switch is pending the steps above also run at the
request of position 288 with the other calendar's ``E``, and ``dCm`` is that ``Cm_ff`` less the current
one. If ``dCm`` is not 0, the error in step 3 is taken from the aim ``target - min(36, |dCm|)`` before an
upward switch or ``target + min(36, |dCm|)`` before a downward one, and step 4 is replaced by a
correction of ``floor(|err| / 4)`` (at least 1, at most 31, and 0 for ``|err| <= 2``) with the sign of
``err``. A frame start commits the position-288 result when all four receive units already use the
other calendar, and else the position-384 result. A switch announced by CR therefore enters the commit
at the first frame start after the switching overhead has reached the receive units, so frame ``s+2``
carries the new ``E`` for a switch in frame ``s``. A switch without CR enters through the restart at
the switching marks, one commit later when that restart cannot finish before the frame ends.

A testbench can check at the port that every frame carries exactly the Cm sent in the previous frame's
JC bytes, in the data positions given above, that II and DI follow the sent values, and that with the
fill inside its band and no switch pending Cm lies within one of ``L x E x 33 / 2560`` rounded either
way. While a switch is pending, and in the two frames after it, Cm may also differ from that by the
correction toward the aim, which is at most 19 words with the fill inside its band.

Start and realignment
~~~~~~~~~~~~~~~~~~~~~

After power-up, a core reset or a realignment, the block answers stuff words while it aligns and measures
one whole frame that begins aligned (and at least two frame starts after a core reset). It then commits
``Cm_ff`` at the frame start ``t`` that ends that frame and delivers data from frame ``t+1`` on. At a
realignment the elastic buffer is emptied. Data positions of frames whose Cm was already sent are then
answered with zero words without reading the buffer, so they set no underflow event, and the next commit
sends Cm = 0. The gearbox is not emptied (section Data and stuff).

Configuration port
------------------

Packets
~~~~~~~

Every word is 32 bits. A packet begins with a header word:

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - opcode: 1 write, 2 read
   * - 27:24
     - 0 (ignored)
   * - 23:16
     - tag, returned in the response
   * - 15:8
     - first register address
   * - 7:0
     - count N, 1 to 16

A write is the header followed by exactly N data words, with ``cfg_in_last`` on the last data word.
Registers ``address`` to ``address + N - 1`` are written in order. A read is the header alone, with
``cfg_in_last`` on it. The range does not wrap.

Responses
~~~~~~~~~

Every packet gets one response, in packet order. It begins with a status word:

.. list-table:: Status word
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - 0x8 OR the opcode (0x9 write, 0xA read), or 0xF for an unknown opcode
   * - 27:24
     - status
   * - 23:16
     - tag
   * - 15:8
     - address, as in the header
   * - 7:0
     - N, as in the header

A read with status 0 is followed by N data words with ``cfg_out_last`` on the last. Every other
response is the status word alone, with ``cfg_out_last`` on it. The unit offers at most one response
word every two cycles, and a word that the ring does not take stays on ``cfg_out_*`` unchanged. The
latency from a packet to its response is not specified, only the order.

.. list-table:: Status codes
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - done
   * - 1
     - unknown opcode
   * - 2
     - bad address: a register of the range is undefined, a write names a read-only register, or an
       ``oh_spacing`` value is not ``20R + 1`` with ``R`` from 4 to 2,047
   * - 3
     - length error: N is 0 or above 16, or ``cfg_in_last`` comes before or after the word where it
       belongs

The checks are made in the order opcode, length, address, and the first that fails gives the status. A
write may name ``0x01`` to ``0x04`` in any range, or ``events`` alone with N = 1. A read may name any
range inside one of the blocks ``0x00`` to ``0x04``, ``0x08`` to ``0x0E`` and ``0x10`` to ``0x11``. A
packet with an error changes no register. A packet is always consumed up to and including the word with
``cfg_in_last``.

Finished responses wait in a queue of four. Outside reset, ``cfg_in_ready`` is low only in these cases:

* from the second cycle after the header of a read until the last data word of its response has been
  read from the registers, which can be before that word is offered, so that a later write never
  changes the data of an earlier read (a read that fails its checks holds it for three cycles),
* while the queue has no room for a response to every packet still being checked, the word at the pins
  and one more.

``cfg_in_ready`` is a register, so a word offered in the cycle after it falls waits. The word offered in
the cycle right after a read's header is still taken.

Registers
~~~~~~~~~

Registers are 32 bits. Bits outside a register's fields read as 0 and are ignored on write.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 18 10 64

   * - address
     - name
     - access
     - bits
   * - 0x00
     - ``id``
     - RO
     - 0xBE110000 + ``LANES``
   * - 0x01
     - ``oh_spacing``
     - RW
     - 15:0 overhead spacing in blocks, reset 20,461; must be ``20R + 1`` with ``R`` from 4 to 2,047
       (81 to 40,941)
   * - 0x02
     - ``phy_map``
     - RW
     - 7:0 port of places 3 to 0, two bits each, place 0 in bits 1:0; reset 0xE4
   * - 0x03
     - ``phy_number``
     - RW
     - 31:0 expected PHY number of places 3 to 0, eight bits each, place 0 in bits 7:0; reset
       0x03020100
   * - 0x04
     - ``fill_target``
     - RW
     - 7:0 elastic buffer fill target in words, reset 72
   * - 0x08
     - ``phy_status``
     - RO
     - 3:0 locked per port, 7:4 ready, 11:8 calendar in use, 15:12 PHY number differs from the expected
       number of its place (locked ports only), 19:16 deskew overflow seen, held until a core reset
   * - 0x09
     - ``crc_errors``
     - RO
     - overhead CRC error count of ports 3 to 0, eight bits each, port 0 in bits 7:0, saturating
   * - 0x0A to 0x0D
     - ``calendar_port0`` to ``calendar_port3``
     - RO
     - 19:0 calendar A, 31:20 calendar B slots 0 to 11
   * - 0x0E
     - ``calendar_b_high``
     - RO
     - calendar B slots 12 to 19 of ports 3 to 0, eight bits each, port 0 in bits 7:0
   * - 0x10
     - ``group_status``
     - RO
     - 0 aligned, 7:1 equipped ``E``, 16:8 Cm, 24:17 elastic buffer fill
   * - 0x11
     - ``events``
     - W1C
     - sticky: 0 skew alarm, 1 mark mismatch, 2 realignment, 3 elastic buffer overflow, 4 elastic buffer
       underflow, 5 framer sequence error, 6 calendar above the cap, 7 PHY number mismatch

Every other address is undefined. Bit ``s`` of a calendar field is slot ``s``, 1 for equipped. A
port's locked and ready bits read 0 while the core holds no valid status from that port. Its other
status fields (calendar in use, PHY number, CRC count and calendars) hold the last status received,
which is 0 after a core reset, until the refresh that follows a receive reset arrives. Event 6 is set
while the group is aligned and ``E`` exceeds the cap of the built ``LANES`` value: 77, 60 and 40 for 4, 3
and 2 lanes. ``group_status`` reads ``E`` as 0 while the group is not aligned.

Writing a new ``oh_spacing`` value while the PHYs are locked makes them search again at once and relock
at the new spacing, and the group realigns. A write of the value in use changes nothing. ``fill_target``
takes effect at the next sample, at position 384. ``phy_map`` must be a permutation of the ports.
``phy_map`` and ``phy_number`` are meant to be written before the group is brought up. A change of
``phy_map`` while aligned makes the group realign, and the data delivered around it is undefined.

Resets at the ports
-------------------

Every reset is held low for at least 41 ns (16 receive cycles). While the core is in reset,
``cfg_in_ready``, ``cfg_out_valid`` and ``odu_valid`` are low and ``odu_data`` and ``odu_jc`` are zero, and
requests and packet words are not taken. While receive domain N is in reset, ``pcsN_data`` and
``pcsN_valid`` are ignored.

A reset ends inside the block two or three rising edges after its pin rises, the third when the release
meets the first edge closely. From the fourth rising edge of ``clk_core`` after ``rst_core_n`` rises,
every request is answered, and ``cfg_in_ready`` rises one cycle after the reset ends inside the block. Requests at the
first three edges may be dropped without an answer. The same holds for the PCS words after a receive
reset. After a core reset every register holds its reset value.

Resets asserted together may be released in any order and at any distance. Each side that leaves its
reset first is held cleared again once it sees its peer's reset level, two or three of its own cycles
after its release, until two or three cycles after the peer's release (specification, section Resets).
The group then relocks and aligns as after power-up.

Where requests meet
-------------------

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - a macro read and a write of one row at the same instant
     - Never issued by the design. The macro model returns unknown data and reports an error.
   * - a configuration write and a read of one register
     - Packets are handled strictly in order, so a read after a write returns the written value and a
       read before it the old value. ``cfg_in_ready`` stays low from a read's header until its data have
       been read from the registers, so a write behind a read never reaches the read's data.
   * - a response word and ``cfg_out_ready`` low
     - The word stays offered unchanged, and later responses wait in the queue.
   * - a write to ``events`` and a new event of the same bit in one cycle
     - The event wins and the bit stays set, so no event is lost.
   * - an access in the first cycle after a reset ends
     - ``cfg_in_ready`` rises only when the unit can take the word, and a word offered earlier waits.
       Framer requests during reset get no answer (``odu_valid`` stays low). From the fourth edge after
       the pin rises every request is answered.
   * - a request of position 0 in the middle of a frame
     - It opens a new frame, with a commit as at every frame start, and sets the sequence error event.
   * - a calendar switch and the per-frame arithmetic
     - A switch announced by CR enters at the next frame start from the result prepared at position 288.
       The switch also restarts the arithmetic with the new ``E``. Without CR, a restart that cannot
       finish before the frame ends is dropped, and the switch enters one commit later.
   * - an elastic buffer write into a full buffer and a read in the same cycle
     - The write is dropped and sets the overflow event, although the read makes room.
   * - a calendar switch inside one reader cycle
     - Lanes before the switching marks follow the old calendar and lanes after them the new one. The
       marks take no lane.
   * - marks of one set that disagree on C or frame index
     - ``mark_mismatch`` is flagged. At alignment, a mark one frame behind another is discarded and the
       others wait. At a frame end, delivery stops and the reader realigns at the first set that agrees.
   * - a write of ``oh_spacing`` while the group is aligned
     - Writing a new ``oh_spacing`` value makes every PHY search again at the new spacing and the group
       realigns. A write of the value in use changes nothing. ``oh_rounds`` follows 16
       cycles after the write.
   * - a status change and its read through ``phy_status``
     - The order is free within the crossing delay (a few receive cycles). A read returns either value.
