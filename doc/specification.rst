Bellis-GMP specification
========================

Bellis-GMP maps one 400G FlexE group into an ODUflex by the generic mapping procedure (GMP). It takes the
four 100GBASE-R PHYs of the group from the PCS, locks each to its FlexE overhead, drops the blocks of
unequipped calendar slots, aligns the four PHYs, crunches the equipped 66b blocks into one stream, packs
the stream into 256-bit payload words and hands them to the ODU framer on request. The justification
control (Cm and the sum of Cn) travels in the JC bytes. The block is flat, in ASAP7, clocked at
1.5625 GHz, with about 91,000 cells and 20 SRAM macros. The chip carries four instances, one per
FlexE group.

The targets are those of the Bellis-GMP block implementation specification (sections Targets and
Clocks and modes). What is seen at the ports and in the registers is given in the interface
specification, to the bit. This document gives the function unit by unit, the clocking, the physical
plan and the sizes and margins that follow from them.

The top module is ``bellis_gmp`` with one parameter, ``LANES``, the number of packer lanes. It is
built at 4 and accepted from 2 to 4.

Function
--------

Data flow
~~~~~~~~~

Each PHY delivers four 66b blocks per receive cycle (390.625 MHz), which is one block per core cycle
(1.5625 GHz). The group therefore offers four blocks per core cycle, of which the equipped slots carry
``E/20``. The path through the block is:

#. a receive unit per PHY, on that PHY's receive clock, which keeps the equipped blocks and the
   overhead marks,
#. a deskew buffer per PHY, written on the receive clock and read on the core clock,
#. the deskew reader, which aligns the four PHYs and reads their blocks in group calendar order,
#. the packer, which gears the blocks into 256-bit words,
#. the elastic buffer of 128 words,
#. the GMP mapper, which answers the framer's word requests and sets Cm once a frame.

The config unit sits beside this path on the core clock and holds the settings and the status.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 18 14 50

   * - unit
     - module (instance)
     - clock
     - function
   * - receive, one per PHY
     - ``rx_unit`` (``gen_phy[N].u_rx_unit``)
     - ``clk_rxN``
     - Lock to the overhead, CRC check, calendars, slot numbering, drop of unequipped slots, compaction.
   * - deskew buffer, one per PHY
     - ``deskew_buffer`` (``gen_phy[N].u_deskew_buffer``)
     - write ``clk_rxN``, read ``clk_core``
     - 512 entries in four macros, sync headers and mark bits in flops, Gray row pointers.
   * - deskew reader
     - ``deskew_reader`` (``u_deskew_reader``)
     - ``clk_core``
     - Alignment on the marks, round pacing, calendar order, up to ``LANES`` blocks a cycle.
   * - packer
     - ``packer`` (``u_packer``)
     - ``clk_core``
     - Gearbox from ``LANES`` x 66 bits to 256-bit words.
   * - elastic buffer
     - ``elastic_buffer`` (``u_elastic_buffer``)
     - ``clk_core``
     - 128 words of 256 bits in four macros, fill count.
   * - GMP mapper
     - ``gmp_mapper`` (``u_gmp_mapper``)
     - ``clk_core``
     - Cm and the sum of Cn once a frame, data and stuff decision per request, JC bytes, start sequence.
   * - config unit
     - ``config_unit`` (``u_config_unit``)
     - ``clk_core``
     - Configuration packets, registers, settings out and status in through the crossings.

Receive unit
~~~~~~~~~~~~

The receive unit registers the PCS word and its valid bit at the port and processes valid cycles only.
A cycle with ``pcsN_valid`` low (the gap left by a removed alignment marker) holds every block count.

In search, the first block of the word that matches the overhead pattern (control sync header, block
type 0x4B, O code 0x5) is taken as a candidate, and the next overhead is expected ``oh_spacing`` blocks
later. Three consecutive hits lock the unit, and in lock three consecutive misses at the expected
position return it to search. The CRC plays no part in lock. The overhead fields are read only from the
overhead that completes the lock and from overheads in lock. An overhead in lock, or the one that
completes it, with a bad CRC-16 steps the unit's CRC error counter (saturating at 255), and its fields
are ignored. Hits in search are not counted. The CR bit of a good overhead is
kept like C and reaches the core with the status.

The unit keeps the spacing in use while its copy of the settings is invalid, so a core reset alone does
not disturb the lock at the reset spacing. At another spacing the refresh after the reset brings 20,461,
unless ``oh_spacing`` has been written by then, and the units search again until it is written. A new
``oh_spacing`` value sends the unit back to search at once, unless the unit holds a single candidate. A
write of the value in use changes nothing. A single hit has judged no spacing, so the candidate is kept
and its next overhead is expected at the new spacing from it (section Resets).

The frame index counts the overhead frames of the multiframe. It is set to 0 at a good overhead with OMF
set and steps modulo 4 at every other overhead in lock, a missed one included. The calendars A and B are
collected five slots a frame from good overheads while the frame index is known. They become valid after
four consecutive good overheads with the frame index known, and only loss of lock clears them. A bad CRC
or a miss restarts the count of good overheads but leaves valid calendars valid. The PHY is ready when it
is locked, its calendars are valid and its frame index is known.

The block after an overhead is slot 0 of round 0, and each round holds 20 slots. A block (data or
control) in a slot that is equipped in the calendar in use, which is the C of the last good overhead, is
kept, and every other block is dropped. The overhead block itself becomes a mark entry that carries the
calendar in use for the blocks that follow, the frame index, the round count and the PHY number. A
missed overhead in lock still writes a mark at its expected position, with the held C and the stepped
frame index. The unit starts writing at a mark while it is ready and the core is out of reset, and
stops after the last block before an overhead as soon as it is no longer ready. Up to four kept entries a
cycle go to the deskew buffer in their order.

A round counter (8 bits) counts the calendar rounds written since the last receive or core reset. It is
not cleared when the unit relocks. It steps after slot 19 of each round, and the step is published one
receive cycle after the round's last entry, so that the write pointers seen in the core already hold
the whole round when the new count arrives.

Deskew buffer
~~~~~~~~~~~~~

Entry ``j`` (modulo 512) of a PHY lies in macro ``j mod 4`` at row ``(j / 4) mod 128``. Consecutive
entries are therefore in different macros, and a PHY can supply four entries a cycle without asking one
macro twice. The write side rotates its up to four lanes onto the macros by its entry pointer. The two
sync-header bits and the mark bit of every entry (512 x 3 flops per PHY) are held beside the macros and
written on the receive clock through one clock gate per row. The gates take ``scan_en`` on the buffer's
``test_enable`` input. The core side reads the store at any time, qualified by the write pointers. The
reader's search reads a whole row of every macro (12 flops) in one cycle. A data read selects the row
group of eight in the cycle of the macro read and the row within it in the next.

Each macro has its own Gray write row pointer (8 bits, into the core) and Gray read row pointer (into
the receive domain). A macro takes at most one write per receive cycle and one read per core cycle, so
each pointer steps by at most one per clock of its own domain. The write pointer passes a two-flop
synchronizer, a hold register and a Gray-to-binary register in the core. The read pointer is registered
in Gray from the next row count, in the same core cycle as the count, and the receive side converts it
straight from its two-flop synchronizer and compares it in the same receive cycle. The conversion and the
8-bit subtract take well under the 2.56 ns receive period. A macro is full when the
write pointer less the read pointer seen is 128 or more. The write side then raises ``write_overflow``,
writes nothing more until the next mark that finds room, and clears the flag when that mark is written.
The write side also writes nothing after its own reset or a core reset until its next mark. The overflow
is seen in the core as ``overflow_seen`` and always makes the reader realign. Entries written before the
overflow stay in the buffer and are discarded by the reader's search.

Deskew reader
~~~~~~~~~~~~~

A search starts after reset, after every realignment, after a mark that waited in vain and after a set of
marks that cannot be sorted by frame. Each PHY's search reads one row of the flop store a cycle, the
written entries of that row from its probe on, and stops at the PHY's newest mark among them, which
becomes the head. The entries before it, older marks included, are released. The read ends at the first
entry that its macro's write pointer does not yet show, because each macro's pointer crosses on its own.
The probe runs one row ahead of the result, so that a search reads up to four entries a cycle and gains
three a cycle on a fully equipped writer. The newest mark is never passed, however long the backlog
after a restart.

The write side flips a mark toggle with each mark that it writes, and the toggle crosses with the write
pointers a receive cycle ahead of the mark's row, so it reaches the reader three to five cycles before the
row. The reader keeps the macros' row counts that arrive with each toggle. The newest mark lies at or
beyond them in its macro and every older mark before them, because marks are at least 81 blocks apart.
An older mark is a frame or more older than the newest, so it could pair only with marks of another
frame.

Each PHY has its own wait timer, started when its head becomes a mark. The timer starts from the mark's
age, so that a mark found late by a restarted search is timed from its arrival. The age is the core
cycles since the PHY's newest mark arrived, counted from four cycles after its toggle, and at least four
entries for each row that the row's last macro holds after it. The newest mark is therefore timed as
after a reset, up to two cycles short of its arrival (section Known limits). The wait is 429 core cycles,
or 40 cycles for each round of the overhead spacing where that is shorter (spacings below 221 blocks, 160
cycles at 81 blocks). A mark whose timer reaches the end of the wait without the other three is
discarded, with every other head mark, and each search goes on from the entry after its head. The reader
flags ``skew_alarm`` when it discards such a mark while all four PHYs were ready for the whole wait. A
PHY that is not ready, has overflowed or is in reset discards its head mark at once and takes no mark
while it stays so. A head mark is also discarded as soon as its PHY's toggle announces a newer mark,
because the row counts that arrive with the toggle then lie beyond it, and the search goes on to the
newer mark.

A mark whose row is already as old as the wait when the search reads it, or that is not its PHY's newest,
can never align. It is discarded with the entries before the head while the other PHYs go on. Marks that
wait at that time raise no ``skew_alarm`` when they time out, because their frame may have been lost to
the late search and not to the skew. After a restart with a backlog this also holds for marks of a newer
frame.

When all four heads are marks and all four PHYs are ready, the reader reads the four marks and checks
that their calendar select and frame index agree. If they agree and the equipped list of that calendar
is valid, the group is aligned, and each PHY's base round is the round count in its mark. If they do not
agree, the reader flags ``mark_mismatch``. A mark whose frame index is one behind that of another mark of
the set is discarded, and the other marks keep waiting for their partners. If no mark is one frame behind
another, all four are discarded and each search goes on from the entry after its head.

Once aligned, round ``r`` of the frame is readable on PHY ``k`` when that PHY's synchronized round count
less its base round exceeds ``r``. The reader starts a round only when it is readable on every PHY, so
the latest PHY paces the reader whether or not it carries data. Within a round the reader walks position
``p`` from 0 to 19 and, for each, place ``k`` from 0 to 3, with port ``phy_map[k]``, and takes a block
wherever slot ``p`` of that port is equipped in the calendar named by the marks. It takes up to
``LANES`` blocks a cycle and may run on into the next round if that round is readable. In one cycle it
takes at most four entries of one PHY and at most one of each macro. A block reaches the packer eight
cycles after the reader decides to take it.

After ``oh_rounds`` rounds the head of every PHY is a mark. The reader confirms the four marks from the
flop store before it closes the last round of the frame, so it can stall there for a few cycles, and in
that round it takes at most three blocks a cycle while fewer than four remain. A mark never takes a lane,
but its row release counts as that macro's one step for the cycle. If the marks are not all present or
their selects disagree, the reader flags ``mark_mismatch`` and realigns. If the select changed, the
reader follows the new calendar from the next block on and pulses ``calendar_switch`` with the new ``E``,
eight cycles before the first block of the new calendar reaches the packer. The equipped lists of both
calendars are held in flops and rebuilt whenever the calendars or the PHY map change.

A switch is pending while the group is aligned, every PHY reports CR, the equipped list of the calendar
not in use is valid and its ``E`` differs from the ``E`` in use. The reader gives the mapper the pending
flag, the other calendar's ``E`` and the calendar that the receive units use. The last is taken from C in
use of each receive unit, which crosses into the core alone through a two-flop synchronizer, and names
the new calendar once all four ready PHYs use it, some tens of cycles before the reader reaches the
switching marks. After it passes switching marks the reader reports no pending switch until CR has
dropped on a PHY, because the far end may hold CR for a while after the switch.

The reader realigns when any PHY stops being ready, on ``overflow_seen``, on a receive reset, on a change
of ``oh_rounds``, on a mark mismatch at the frame end, when a delivered block carries the mark bit, and
when the active equipped list is being rebuilt. It then drains its pipeline for four cycles and searches
again. ``realign`` pulses only when the group leaves alignment, and ``equipped`` reads 0 while the group
is not aligned.

The reader stops issuing while the elastic buffer fill, plus the words that its own issues of the last
12 cycles will still write, reaches the high mark of 116 words. When the mapper holds it
(``reader_run`` low), the aligned reader discards whole rounds on every PHY in step. ``reader_run`` and
the fill are registered at the reader's inputs, and a change of ``reader_run`` takes effect at a round
boundary.

Packer and elastic buffer
~~~~~~~~~~~~~~~~~~~~~~~~~

The packer treats the blocks as one bit stream, each block's bit 0 first and the blocks in lane order.
Word ``w`` holds stream bits ``256w`` to ``256w+255``, stream bit ``256w`` in word bit 0, and is written to
the elastic buffer as soon as it is complete. The reader keeps its own copy of the gearbox bit count
``g``, which after each cycle's word is below 256. It may issue ``k`` blocks only when ``g + 66k < 512``,
so the gearbox never holds more than 511 bits. This limit costs no throughput, because it cuts four lanes
to three only for ``g`` of 248 or more, and then a word is still written in that cycle.

The elastic buffer is four macros side by side (bank ``M`` holds word bits ``64M+63`` to ``64M``), 128
words, with a read latency of two cycles. A write into a full buffer drops the word and flags
``eb_overflow``. A read of an empty buffer answers zero and flags ``eb_underflow``. The buffer is held
empty whenever the reader is not running, which covers the start sequence and every realignment. The
gearbox is not emptied then, so its remainder of fewer than 256 bits leads the first word after a
realignment.

GMP mapper
~~~~~~~~~~

The framer asks for the 476 payload words of an ODU frame one at a time, position 0 first, and every
answer leaves the block exactly six cycles after its request. A request of position 0 opens a frame, and
so does the request after position 475 whatever it carries. Any other request is answered as the
expected position, and a request whose position is not the expected one sets the sequence error event. For a frame with justification count Cm,
payload word ``j`` (1 to 476) is data when ``(j x Cm) mod 476 < Cm`` and stuff otherwise. A
sigma-delta accumulator makes this decision in one cycle per request. Each data word is read from the
elastic buffer in order, and a stuff word is all zeros.

Cm for frame ``t+1`` is committed at the start of frame ``t`` and sent in frame ``t``'s JC bytes, with
the sum of Cn, which is the number of whole bytes held in the gearbox at the commit. The commit adds two
parts. The feed-forward part is the number of words that ``E`` slots deliver in ``L`` core cycles, where
``L`` is the length of the last complete frame, with the remainder carried to the next frame so that the
long-run average is exact:

    Cm_ff = floor((L x E x 33 + residual) / 2560)

The fill part moves the elastic buffer towards its target of 72 words. Outside a dead band of +/-40 words
it is one eighth of the error, and inside the band it is at most one word a frame. The fill part is
applied only when the reader ran through the whole frame in which the fill was sampled. The sum is
clamped to 0 to 476. While the reader is not running, Cm is 0. The exact rules, with rounding, are in the interface
specification (section Cm).

The multiply and divides are sequential, never one long path, and take 58 cycles, which end 60 cycles
after the request of position 384. The result must be ready at the position-0 request, so the arithmetic
for the commit at the start of frame ``t`` runs during frame ``t-1``. It starts at the request of position
384, with ``L`` the last complete frame (``t-2``) and ``E`` and the fill sampled then, and starts again
when the reader passes switching marks. At least 92 requests follow position 384, so the result is ready
in time. A frame start drops a run in progress. A frame shorter than the arithmetic commits the last
prepared value again. A result counts only in a frame that began with the group aligned. A realignment
clears it, so the commit after a realignment is 0 even when the reader aligns again before position 384 of
the same frame, which the search can do within a few hundred cycles. A realignment also voids a run in
progress, even when the reader aligns again before the run ends, and this holds for the run at position
288 as well.

While a switch is pending, the same sequencer makes a second run at the request of position 288 with the
``E`` of the other calendar and the plain fill part, and keeps that result for the next commit only. The
96 requests up to position 384 cover its 58 cycles. At the frame start the mapper commits the other
calendar's result when the receive units already use the other calendar and the position-384 result was
made for the calendar before the switch. A switch announced by CR that reaches the receive units before
the frame start therefore enters the next commit at any phase of the frame. A switch without CR enters
only through the restart, and one commit later when the restart cannot finish before the frame ends.

While a switch is pending, the fill part aims the fill at the far side of its band (section Calendar
switch). The step ``dCm`` is the other calendar's ``Cm_ff`` less the current one, both from the last
runs. The aim is ``target - min(36, |dCm|)`` before an upward switch and ``target + min(36, |dCm|)``
before a downward one, and the fill part is a quarter of the error from the aim, at least 1 and at most
31 words, and 0 within 2 words of it. Cm therefore leaves the rate by up to a quarter of the aim while a
switch is pending.

Config unit
~~~~~~~~~~~

The config unit takes configuration packets on a 32-bit valid/ready stream from the control ring,
handles them strictly in order, and answers each with one response packet. Finished responses wait in a
queue of four. It holds the settings (``oh_spacing``, the PHY map, the expected PHY numbers and the fill
target), derives ``oh_rounds`` from ``oh_spacing`` by a bit-serial divide 16 cycles after each change, and
reads the status of every unit. Settings reach the receive domains, and status returns from them, through
toggle handshakes. It flags a calendar whose group ``E`` exceeds the cap for the built ``LANES`` value
while the group is aligned, and a PHY number that differs from the expected one for a locked port.

The north input registers (``cfg_in_data``, ``cfg_in_valid``, ``cfg_in_last``) have no reset, so that
each pin drives a flop input directly. Nothing reads them until a reset register shows that
``cfg_in_ready`` was high. The output registers load a word only while they are empty, so a word that
the ring takes is followed by at least one cycle without ``cfg_out_valid``, which the interface allows
(one word every two cycles at most). ``cfg_out_ready`` then reaches ``cfg_out_valid`` alone, through one
gate, and never the data and last registers. Its path has the north input budget (section Budgets).

Rates and the slot cap
----------------------

With ``E`` equipped slots the packer must take ``E/20`` blocks, or ``3.3 E`` bits, per core cycle. The
reader is limited by its lanes (``LANES`` blocks a cycle) and the elastic buffer by its write width (256
bits a cycle). The offered rate is lower than ``E/20`` by two gaps that the reader never spends a lane on:

* the FlexE overhead, one block in 20,461 (48.9 ppm), which is a mark,
* the alignment markers that the PCS removes, 20 blocks in every 16,384 x 20 (61.0 ppm), which leave
  cycles with ``pcsN_valid`` low.

Against the core clock the group can run up to 100 ppm fast. The offered rate at the worst case is
therefore ``E/20 x (1 + 100e-6) x (1 - 61.0e-6) x (1 - 48.9e-6) = E/20 x (1 - 9.9e-6)``.

.. list-table:: Slot cap at +100 ppm
   :header-rows: 1

   * - ``LANES``
     - binding limit
     - cap
     - margin at the cap
   * - 4
     - 256 bits a cycle: ``E <= 256 x 20 / 66 = 77.6``
     - 77
     - 0.75% (254.1 bits a cycle)
   * - 3
     - 3 blocks a cycle: ``E <= 60.0006``
     - 60
     - 9.9 ppm
   * - 2
     - 2 blocks a cycle: ``E <= 40.0004``
     - 40
     - 9.9 ppm

In the last round of each frame the reader takes at most three blocks a cycle while fewer than four
remain, which costs ``LANES`` = 4 at most one cycle a frame, far inside its 0.75%. With three or two
lanes the margin exists only because a mark takes no lane. If the four marks of each
overhead frame took a lane each, the caps of 60 and 40 would fail at +100 ppm by 55 and 88 ppm. The
config unit flags a calendar above the cap in the events register, and the block is not required to
carry it.

Deskew and the tolerated skew
-----------------------------

The tolerated skew is the largest difference in arrival between the earliest and the latest PHY's
marks of one frame that the buffers hold without overflow. It follows from the peak occupancy of the
earliest PHY's buffer, taken when that PHY is fully equipped (one entry per block). Besides the skew, the
buffer holds the entries below. The latency terms count the register stages as built, in blocks (one
block per core cycle, four per receive cycle).

.. list-table:: Deskew buffer budget
   :header-rows: 1

   * - term
     - entries
   * - the earliest PHY's mark
     - 1
   * - round pacing: the reader waits for a whole round of the latest PHY
     - 20
   * - an alignment-marker gap on the latest PHY, during which the others keep writing
     - 20
   * - write batch of one receive cycle
     - 4
   * - round step published one receive cycle after the round's last entry
     - 4
   * - round count into the core (sampling, two flops, hold and conversion registers)
     - 4
   * - reader, from the round count to the row release (round compare, three pipeline stages, release
       register)
     - 7
   * - read row pointers back into the receive domain (count and Gray registers in one core cycle, then
       sampling and two flops in receive cycles, converted and compared without a register)
     - 9
   * - total
     - 69

The count gives 512 - 69 = 443 blocks. It takes every synchronizer at its shortest and the buffer as
one pool, while each macro fills at 128 rows of its own, so the buffer overflows somewhat earlier. The
skew sweep with the reader's wait raised to 470 cycles saw no overflow up to a skew of 437.5 core
periods at the ports and the first at 438.5, with the latest PHY's marker gap in the first round after its
mark (458.5 without the gap). The pacing stays per round, and the buffer is not enlarged.

The reader measures the skew as the wait, in core cycles, between finding the first and the last head
mark, counted from the earliest mark's age. After a reset each buffer begins with a mark, so the wait
follows the skew at the ports within one cycle. After a restart of the search each PHY reads its backlog a
row a cycle, passes its older marks and times its newest mark from its arrival as after a reset. The
search gains three entries a cycle on its writer, so a fully equipped PHY's unread entries, up to the last
round of 40, take it about a dozen cycles. A mark reaches the reader 27 or 28 core cycles after its
overhead reaches the port. A restart up to 11 cycles after the latest PHY's overhead reached its port
finds that PHY's mark as it arrives, and a later one up to 13 cycles after it arrives (run window-3.0 of
the run record Resets together and the realignment window, and runs window-3.1 and window-3.2 of the run
records Release 3.1 and Release 3.2 with the same cases lost). A restart drops the marks that the search
holds, so the earliest PHY's mark is found again only after that PHY's own unread entries, and a restart
that comes late in its wait loses the frame (section Known limits). At the specified spacing a mark is
discarded at a wait of 429 cycles (section Deskew reader). The wait was derived for the search of earlier
releases, which found a mark up to five cycles late after a restart, with four periods of margin below the
first overflow:

    wait = 437.5 - 4 - 5 ≈ 429 core cycles

The search of release 3.0 changes no term of the budget and finds marks within a cycle, so the largest
skew that can align falls to about 430 core periods and the margin below the first overflow grows. The
wait and the aim of 428 core periods (273.9 ns) are kept, and the first skew that must never align stays
at 434.

The marker gaps change the group's skew by up to 20 blocks from one overhead frame to the next, and each
frame in which the group is ready is a search of its own. As built in releases 3.0 to 3.2, every frame
whose group skew is 428 core periods or less aligns at its own search, after a reset and after a restart,
whatever the PHY map and wherever the restart falls against the marks, and no such frame raises
``skew_alarm`` (runs restart-3.0, restart-3.1 and restart-3.2 of the run records Release 3.0 to 3.2, at
the specified overhead spacing and marker gaps). Each run holds 309 cases: a receive reset with the latest
PHY at 20 and at 17 slots, at three clock phases and at 0 and +/-100 ppm; changes of the PHY map 10 to 50
core periods after the earliest mark, one row before it, in the latest PHY's marker gap and twice within a
frame; skews of 300 to 428 blocks that must align and of 440 to 600 that must not. Every case passes. At
an overhead spacing of 1,001 blocks (runs sweep-3.0 and sweep-3.1, 896 runs each, the same outcome) the
group aligned at once up to 429 core periods, after ``skew_alarm`` in half the runs from 430 to 433 and
never from 434, and no deskew buffer overflowed up to 456.

Releases before 3.0 skipped the backlog after a restart, releasing rows without reading their marks. A
restart after the earliest PHY's mark then lost that frame at any skew, and a fully equipped latest PHY's
mark was found up to seven entries late, so release 2.1 guaranteed 421.5 core periods and release 2.0
409.5.

Three attempts to take back entries of the budget are recorded in the run record Tolerated skew. Counting the
wait from the marks' write positions removes the 21 entries that a restarted search loses, and the read
pointer made from the next row count and converted on the receive side straight from its synchronizer
removes 9 of the 18 entries of the pointers' return. Both are built. What stays is inherent: the marker
gap and round pacing (20 entries each), the write batch, the round step and the count's own synchronizer
(4 each), the reader's pipeline (7), the mark (1) and the read pointers' synchronizer (9). Release 1.0
aligned 403 core periods (257.9 ns) with a wait of 404 cycles and 78 entries of budget.

Marks of different frames never pair while the group skew is shorter than the wait and than one
overhead spacing. Each head is its PHY's newest mark, from when it is taken until the PHY's next mark is
announced or the wait ends, and the reader compares the frame index of the four marks at alignment. At
such a skew the four newest marks belong to one frame once the latest PHY's mark has arrived. A skew
longer than the wait cannot align. At spacings below 429 blocks the next mark arrives within the wait, and
a skew of about one spacing or more does not align either, because the earliest PHY's head gives way to
its next mark before the latest PHY's mark of the same frame arrives (section Known limits). A set can
still hold marks of neighbouring frames, for example after a PHY's mark is lost or when a PHY becomes
ready between the PHYs' marks of one frame. The reader then discards only the marks that are one frame
behind, so the others wait for their partners instead of the set moving on by a frame and pairing the
same way again. This also covers a reset released between the PHYs' marks of one frame, where the PHYs
start writing one frame apart.

Elastic buffer fill
-------------------

The elastic buffer holds 128 words. Its fill is kept near a target of 72 words with a dead band of
+/-40 and a high mark of 116. The numbers follow from three excursions:

* A calendar switch is read with stale Cm for up to two frames, which moves the fill by up to twice
  the step of Cm that the switch brings (section Calendar switch). The fill is therefore aimed at the
  far side of the band while the switch is pending, by the step and at most 36 words, so that the
  stale frames move it across the band and the fill term does not fight the feed-forward recovery.
* An alignment-marker gap on the latest PHY stops the reader for 20 cycles while the mapper drains up
  to one word a cycle, which lowers the fill by up to 20 words.
* Words in flight when the reader stops at the high mark. A word reaches the fill about 12 cycles
  after the reader decides to issue its last block, and at four lanes that is up to 12 words. The reader
  therefore counts the words of its own issues in the last 12 cycles against the mark.

A downward switch that meets a gap leaves ``72 - 40 - 20 = 12`` words in the buffer. An upward switch
reaches at most ``72 + 40 = 112``, below the high mark, so the reader is not held back in normal
operation. Because the words in flight are counted, the fill stays at or below the high mark, and the
12 words to the top are margin. The fill part of Cm then
recentres the fill at one word a frame. A full 40-word excursion takes about 40 frames, 19,120 core
cycles at the highest framer rate, inside the 81,844 block times of a multiframe that separate two
switches.

Near 77 slots Cm runs at about 474.5 against its ceiling of 476, so the mapper has about 1.5 words a
frame of headroom. The fill term inside the band (one word a frame) fits inside that headroom, and the
one-eighth term outside the band acts only after a fault.

``Cm_ff`` counts every block time as a slot block and so runs 10 to 210 ppm above the real rate (the
overhead and marker gaps, and the group's offset against the core). That is at most 0.1 words a frame,
which the fill part absorbs.

Calendar switch
---------------

The far end switches the calendar with the C bit of the overhead. C can change only at an overhead, so
the switch point is the first block after the switching marks, and the reader knows the position of
every possible switch point from its round count. The block relies on the calendar switch protocol of
the Flex Ethernet Implementation Agreement (section FlexE overhead, calendar configuration and its
switch request and acknowledge bits), in which the far end loads the new calendar into the calendar
not in use and requests the switch with CR before it changes C. The block requires of the far end:

* The calendar not in use holds the new calendar unchanged for a multiframe before the switch, so that
  its equipped list is rebuilt in time.
* CR is set in every overhead of every PHY from at least one multiframe before the switch until the
  switch, and C changes on all four PHYs in the same overhead frame.
* The calendar in use does not change.

The agreement leaves the choice of the overhead frame that switches to the far end, once CR has been
acknowledged, so the block never knows which possible switch point will be taken. A Cm weighted for
the frame that holds the switch would need that frame known ``2L + 60`` cycles ahead, and is not built.

``E`` takes its new value when the reader passes the switching marks. Cm for frame ``t+1`` is committed
at the start of frame ``t``, so a switch that reaches the receive units ``x`` core cycles into ODU frame
``s`` is read with the committed Cm of frames ``s`` and ``s+1``. With CR, frame ``s+2`` always carries
the Cm of the new ``E`` (section GMP mapper). One slot fills ``L x 33 / 2560`` words of a frame of ``L``
core cycles, so the step of Cm is ``dCm = L x 33 x dE / 2560`` and the fill moves by

    D = (2L - x) x 33 / 2560 x dE, at most 2 dCm

The mapper aims the fill at the far side of the band while the switch is pending, ``min(36, dCm)``
words below the target before an upward switch and above it before a downward one, so that the stale
frames move it across the band instead of out of it. An upward switch then has the band and the aim
before it leaves the band, and a downward one that less a marker gap of 20 words on the way down. A
switch is held at every phase when

    upward:   2 dCm <= 40 + min(36, dCm), which is dCm <= 38
    downward: 2 dCm + 20 <= 40 + min(36, dCm), which is dCm <= 20

.. list-table:: Changes of E held at every switch phase
   :header-rows: 1

   * - frame length ``L`` (core cycles)
     - words per slot per frame
     - upward ``dE``
     - downward ``dE``
   * - 478 (highest framer rate)
     - 6.16
     - 1 to 6
     - 1 to 3
   * - 745
     - 9.60
     - 1 to 3
     - 1 and 2
   * - 1,000
     - 12.9
     - 1 and 2
     - 1
   * - 1,474 to 1,551
     - 19.0 to 20.0
     - 1
     - 1
   * - 1,552 to 2,947
     - 20.0 to 38.0
     - 1
     - none
   * - 2,948 and above
     - 38.0 and more
     - none
     - none

A switch later in the frame (``x`` near ``L``) is held up to about twice these sizes. An upward switch
past the band is still carried without loss while the reader stops at the high mark and the deskew
buffers hold the excess, but the one-eighth fill part then moves Cm by more than one word, so Cm
settles later than two frames. At the lowest framer rate, an ODUflex of one slot (``L`` = 36,926), one slot is 476
words a frame, and no switch can be held with an unknown switch frame. The directed switch sweep and
its figures are in the run record Calendar switch after the freeze.

Start sequence
--------------

After power-up, a core reset or a realignment the mapper has measured nothing. The block therefore starts
in steps:

#. The reader aligns and then discards whole calendar rounds on every PHY in step.
#. Once ``L`` is known (two frame starts since reset), the mapper prepares ``Cm_ff`` at position 384 and
   commits it without the fill part at the next frame start ``t``, with the residual in force.
#. The mapper releases the reader in frame ``t`` when the frame's cycle count reaches
   ``L - T - 22``, where ``T = floor(target x 2560 / (33 x E))`` is the time to put the target into the
   buffer (73 cycles at 77 slots) and 22 cycles cover the reader's latency from release to its first word
   in the buffer. With ``E`` of 0, or when ``T + 22`` exceeds ``L``, it releases the reader at once.
#. Every word requested before frame ``t+1`` is stuff. Frame ``t+1`` is the first data frame, and its
   fill starts near the target (69 words at the first data frame in ``+test=start``).

The fill part joins from the first commit whose fill sample was taken in a frame that the reader ran
through. A release at once comes a cycle after the frame start, so that frame does not count and the next
commit has no fill part.

Error handling
--------------

A CRC error on one PHY in the overhead frame that switches the calendar leaves that PHY on the old
calendar for the frame. Its mark carries the old select while the others carry the new one. The reader
flags ``mark_mismatch``, stops delivering and realigns at the first set of marks that all agree, which
is the next frame if its overhead arrives intact. The start sequence then runs again. A CRC error in any
other frame changes nothing but the PHY's error count, because its fields are ignored. A missed overhead
in lock also writes its mark, with the held C, so a single miss does not by itself break the alignment.

At a realignment the mapper stops, empties the elastic buffer and answers the remaining data positions
of frames whose Cm was already sent with zero words. It does not read the buffer for them, so they set
no underflow event.

Every buffer error is flagged and sticky in the events register: deskew overflow (per PHY, in the PHY
status, held until a core reset), skew alarm, mark mismatch, realignment, elastic buffer overflow and underflow, framer sequence
error, a calendar above the cap, and a PHY number that differs from the expected one for its place.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - domain
   * - ``clk_core``
     - 0.640 ns (1.5625 GHz)
     - 20 / 8 ps
     - deskew read sides, reader, packer, elastic buffer, mapper, config unit
   * - ``clk_rx0`` to ``clk_rx3``
     - 2.5597 ns (390.625 MHz at +100 ppm)
     - 75 / 8 ps
     - receive unit N and the write side of its deskew buffer
   * - ``clk_test``
     - 5.0 ns (200 MHz)
     - 75 / 8 ps
     - every register in scan shift

The receive clocks are recovered per PHY by the PCS and are asynchronous to the core and to each
other. The PHYs of one group are frequency-locked at the far end, so their average rates are equal and
only phase and wander differ. Against the core the group may lie anywhere within +/-100 ppm.

The modes are functional (``func``) and scan shift (``shift``). In ``func``, ``test_mode`` and ``scan_en``
are held at 0. In ``shift`` both are 1, and a clock mux at the root of each of the five trees selects
``clk_test``. Every clock gate is an ICG whose test enable is ``scan_en``, including the row gates of the
header and mark stores. Every register has a synchronous reset except the ten reset synchronizer flops
and the three north input registers of the config unit, so the ASAP7 scan flop, which has no reset,
serves everywhere. The 16 scan chains are stitched after placement. Chains 0 to 7 hold the core domain, and
chains 8 to 15 hold two per receive domain, so that no chain crosses a tree. The reset synchronizer flops
stay off the chains, and ``test_mode`` bypasses them. The bypass is built from instantiated kit cells
(an inverter and an AO22), because synthesis restructured a plain multiplexer into a gate that let the
raw reset reach the registers in functional mode.

Resets
------

There is one reset per domain, ``rst_core_n`` and ``rst_rx0_n`` to ``rst_rx3_n``. Each is active low,
asserted asynchronously and released through a two-flop synchronizer in its own domain. No port accepts a
transfer while the logic behind it is in reset.

A reset of receive domain N alone clears receive unit N and the write side of deskew buffer N. The PHY
loses lock and its input is ignored. The core sees the reset level, clears the read side of buffer N and
holds that PHY's status copy invalid, and the reader realigns. The other PHYs keep their lock. The group
delivers no data until PHY N has relocked and the start sequence has run.

Receive unit N leaves its reset with the reset spacing of 20,461 blocks. The settings refresh that
brings the programmed ``oh_spacing`` arrives about eleven receive cycles after the pin rises, because the
core must first see the reset end and then wait before it sends the settings again (below). Until then
the unit searches at the reset spacing, so the first overhead that it finds, which can be the one in the
word sampled at the fourth edge, becomes a candidate with its next overhead expected 20,461 blocks on.
The refresh moves that expectation by the difference of the two spacings, so the first overhead after
the reset counts as the first of the three hits that lock, as the PCS port takes every word from the
fourth edge. The unit searches again at the refresh if the moved overhead would already have passed or
if it has seen a second hit at the reset spacing. The programmed spacing is not kept through the reset
instead, because the receive domain cannot tell a reset of its own from resets together, after which the
spacing in use must take its reset value.

A core reset alone clears the deskew read sides, the reader, the packer, the elastic buffer, the mapper
and the config unit, whose registers return to their reset values. Each receive unit sees the reset
level, clears the write side of its buffer and its round counter, and writes nothing until its next mark
after the core leaves reset. Lock, spacing, calendars and CRC counts in the receive units are kept at
the reset spacing. At another spacing the refresh after the reset brings 20,461, unless ``oh_spacing``
has been written by then, and the units search again until it is written. ``cfg_in_ready``, ``cfg_out_valid``
and ``odu_valid`` are low, and ``odu_data`` and ``odu_jc`` are zero, while the core is in reset.

Resets together clear everything, and their order of release does not matter. The release rule is
built from the two reset levels. Each receive domain samples the core's reset level through a two-flop
synchronizer that its own reset holds at 0, and the core samples each receive reset level the same way.
The write side of deskew buffer N is cleared while receive reset N is asserted in its domain or the core
reset level is seen there, and the read side while the core reset is asserted or receive reset N's
level is seen in the core. A side that leaves its reset before its peer therefore sees the peer's level
two or three of its cycles later and is cleared a second time, until two or three cycles after the peer's
release. Nothing crosses in that gap. A receive unit writes no entry until it has locked again, at least
three overheads after its release, and the read side holds write pointers of zero until the write side
writes. So no row is read before it is written and no pointer is left stale, whichever reset is released
first and however close the releases are (run reset-together-3.0 of the run record Resets together and
the realignment window: every offset from 8 receive cycles before to 8 after, for each PHY and for all
four). After either side of a toggle handshake leaves reset,
the sender waits 16 of its cycles, sends every setting or status again, and the receiver holds its copy
invalid until that refresh arrives. The outcome therefore never depends on the number of earlier
transfers.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must last until every domain that it reaches has seen it and cleared its side, because a pulse
that a peer misses would leave that peer with stale pointers. The longest chain is a core reset seen by a
receive domain:

.. list-table:: Core reset seen by a receive domain
   :header-rows: 1

   * - step
     - time
   * - core registers clear (asynchronous assert, first core edge)
     - 1 core cycle
   * - level sampled in the receive domain (up to one cycle) and through two flops
     - 3 receive cycles
   * - receive side clears its pointers, handshake toggle and settle count
     - 1 receive cycle
   * - total
     - 4 receive cycles and 1 core cycle, 10.9 ns

A receive reset seen by the core takes 4 core cycles and 1 receive cycle (5.1 ns). Every reset is
therefore held low for at least 16 cycles of the slowest clock in its reach, the receive clock: 16 x
2.56 ns = 40.96 ns, about 41 ns or 64 core cycles. That is nearly four times the chain, which leaves room
for a synchronizer that takes an extra cycle to resolve at each crossing and for the receive clock at
its slow end. The testbench applies every reset at this length, alone and together.

Crossings
---------

Every path between a receive domain and the core uses one of four forms:

.. list-table:: Crossing forms
   :header-rows: 1

   * - form
     - where it is used
   * - Gray-coded count through a two-flop synchronizer, stepping by at most one per clock of its own
       domain
     - the write row pointer of each deskew macro (into the core), the read row pointer of each deskew
       macro (into the receive domain), the round counter of each receive unit (into the core)
   * - held data qualified by such a count
     - deskew macro words, and the sync-header and mark flops, read in the core only after the write
       pointer shows them written
   * - toggle handshake for quasi-static words
     - ``oh_spacing`` into each receive domain, and the 60-bit status of each receive unit into the core
       (CR, lock, ready, calendar in use, PHY number, CRC count, calendars A and B)
   * - single-bit level through a two-flop synchronizer
     - the core reset level into each receive domain, each receive reset level into the core, each
       deskew buffer's write overflow flag into the core, each deskew buffer's mark toggle into the core
       (beside its write pointers), and each receive unit's calendar in use into the core

On the far side every count passes a hold register and a Gray-to-binary register after its two
flops, except the read row pointers, which the receive side converts and compares straight from their
synchronizer without a register (section Deskew and the tolerated skew), and the toggle of a handshake
passes one more register. A count is never used to signal a reset. Every crossing path is constrained with
``set_max_delay -ignore_clock_latency`` of one core period and ``set_false_path -hold``, and no clock
groups are used.

Memories
--------

.. list-table:: Macros
   :header-rows: 1

   * - use
     - count
     - macro
     - ports
     - clocks
   * - deskew buffers, four per PHY
     - 16
     - ``fakeregfile_128x64``
     - 1 write, 1 read
     - write ``clk_rxN``, read ``clk_core``
   * - elastic buffer
     - 4
     - ``fakeregfile_128x64``
     - 1 write, 1 read
     - both ``clk_core``

Each macro is 8.36 x 33.6 um with all its pins on the left edge on M4, and sits behind the wrapper
``sram_128x64`` with its write mask tied to all ones. Read data is valid after the read clock edge that
samples the address and is registered in the next cycle. The platform's Liberty for this macro is
typical only (clock to output 218 ps, setup and hold 50 ps), and sign-off derates it by 10%. Timing
figures that rest on it are estimates. The project's own behavioural model of the macro returns unknown
data and reports an error when a read meets a write of the same row at the same instant. The design never
does this.

Floorplan
---------

The outline is a rectangle 1.3 times as tall as it is wide, sized for 66% utilization. The first plan
estimated the cells at 12,000 um2 (about 20,000 scan flops at 0.36 um2, of which 6,144 are the
sync-header and mark stores, and 60,000 other cells at 0.075 um2). With the 20 macros at
20 x 8.36 x 33.6 = 5,618 um2 that gave a core of about 26,700 um2, or 143.316 x 186.300 um.

The full-size netlist was placed on that outline (run: placement trial on the planned outline) and
reached 79.4% utilization. Its cells took 15,585 um2 with scan flops, taps and placement repair, against
the 12,000 estimated. The outline was then refit to the measured area:

.. list-table:: Outline
   :header-rows: 1

   * - figure
     - planned
     - refit
     - RTL freeze
   * - cell area with taps (um2)
     - 12,000 (estimate)
     - 15,585 (measured)
     - 15,665 (measured)
   * - core (um)
     - 143.316 x 186.300
     - 157.194 x 204.390
     - 157.518 x 204.660
   * - die (um)
     - 
     - 159.354 x 206.550
     - 159.678 x 206.820
   * - placed utilization
     - 79.4%
     - 66.1% to 66.3%
     - 66.00%

The die is the core with a margin of 1.08 um on every side, which holds the pins. The RTL was frozen with
the last change to the deskew reader's skew wait (section Deskew and the tolerated skew). The outline was
then refit once more to the placed cell area of the frozen design, taps, port buffers and placement repair
included, and that placement reached 66.00% (run: routed layout of the frozen RTL). The die, 159.678 x
206.820 um or 33,024 um2, is fixed from here on, and the sign-off configuration holds it as two goals.
After the freeze an RTL change needs a reason from a report, a review or a failing test, recorded in
runs/. Seven such changes have been made. The first is the calendar switch of section Calendar switch (CR
into the core, the pending aim and the commit for the other calendar), for the open item of switches
larger than 3 slots and the directed switch sweep that fails them, recorded in the run record Calendar
switch after the freeze. The second keeps the first overhead after a receive reset (section Resets), for
the reset access cases of the reset runs, recorded in the run record Receive reset access. It was carried
into the routed layout of release 1.0 as a functional ECO (release 1.1, run record Release 1.1: functional
ECO). The third is the deskew change of section Deskew and the tolerated skew, recorded in the run record
Tolerated skew, which was too large for that ECO. Release 2.0 builds the second and third from the RTL in
a new synthesis, placement, clock tree and routing, inside the same die, pins, pin order, macro places and
power grid. The fourth lets the deskew reader's backlog skip run on to within two rows of the writer, for
finding 1 of the review of the deskew change and the restarted searches that it fails, recorded in the run
record Release 2.1. It was a patch in eco/ on release 2.0's RTL, carried into release 2.0's routed layout
in metal alone on its spare cells. The fifth replaces that skip by the row search of section Deskew
reader, for findings 1 and 2 of the review of the restart fix, recorded in the run record Release 3.0.
Release 3.0 builds it from the RTL in a new synthesis, placement, clock tree and routing, inside the same
die, pins, pin order, macro places and power grid. The sixth mends three faults seen at the ports (the
newest-mark rule and the wait at short spacings of section Deskew reader, the mapper's run after a
realignment and the held deskew overflow bits), recorded in the run record Release 3.1. Its 157 new
registers are more than the 96 spare flops reach, so release 3.1 is again a new implementation inside the
same footprint. The seventh releases a waiting head mark at its PHY's next mark (section Deskew reader),
recorded in the run record Release 3.2. It adds no register, but its compare logic in the four searches is
about half of the spare gates, so release 3.2 is a new implementation inside the same footprint as well.

From west to east the block follows the data:

* The four receive units lie in four bands along the west edge, PHY 0 in the north band, each beside its
  PCS pins. A band is about 47 um tall.
* Each band holds its PHY's four deskew macros as two facing pairs, one macro of each pair mirrored, so
  that the pin edges of a pair face a channel about 10 um wide. The channel holds that pair's write
  registers (receive clock) and read registers (core clock) and is a placement region for them. A pair is
  about 27 um wide. The two pairs of a band are spread with logic between them.
* The deskew reader, crossbar and gearbox take the middle of the block.
* The four elastic buffer macros stand in a column east of the packer, pins facing west towards it.
* The mapper and the output registers lie between that column and the east pins.
* The config unit, the clock muxes and the reset synchronizers lie under the north pins.

A channel holds exactly the registers wired to its pair's macro pins: the write data, row and enable
registers, the read data registers with their enable gate, and the reader's read row and enable
registers of that pair, 288 in all, at 25% of the channel. The macros' pin columns sit between two M5
tracks, since a pin centred on a track drew vias whose M4 ends broke the spacing to the macro's own
obstruction. No channel mouth overflows in global routing, so no soft blockage is placed.
Soft blockages are placed only where the congestion map shows a channel mouth overflowing. ASAP7 rows end
in tap cells, so the short rows beside macros are tapped, and the 30 um tap distance is checked on the
placed design. Macros sit on the placement grid.

.. list-table:: Pin sides
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``pcs0_*`` to ``pcs3_*``, in PHY order from the north
   * - east
     - ``odu_*``
   * - north
     - ``cfg_*``; ``clk_rx0`` to ``clk_rx3`` and ``rst_rx0_n`` to ``rst_rx3_n`` at the west end;
       ``clk_core``, ``rst_core_n``, ``clk_test``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` in the
       middle

Signals route on M1 to M7. The floorplan, macro placement and pin placement are a Python generator and
Tcl scripts that find objects by query, never by fixed instance lists. The pin placement script writes
the pin order given to the PCS and framer owners, which is described in the integration notes.

Clock trees and skew schedule
-----------------------------

Each tree is built from its mux at the north edge. The core tree spans the block, and each receive tree
covers its own band. Insertion delay stays at or below 380 ps on every clock, scheduled offsets
included, and skew stays within 60 ps per domain outside the scheduled offsets.

Every SRAM clock pin is scheduled about 70 ps ahead of its domain's nominal latency, within a limit of
+/-100 ps. The early clock gives the read path 70 ps more than a cycle for the 240 ps derated access. At
the write, address and enable pins it gives the 55 ps derated macro hold from the clock alone, since the
data leaves a register 70 ps plus a clock-to-output after the macro's edge, so hold buffers stay within
6% of cell area. The macro clock pins are taken off the tree before clock tree synthesis and hung on an
earlier tap after it, by script. Registers on port paths take no offset, except the 35 registers that
the north configuration inputs reach (``cfg_in_data``, ``cfg_in_valid``, ``cfg_in_last`` and, through
``cfg_out_ready``, ``cfg_out_valid``). Their budgets count from the mean arrival with a minimum input
delay of 0, and clocked at the mean they needed about 40 ps of hold at FF, which hold buffers would
take out of the 350 ps setup budget. They hang on an early branch of the core tree of their own, about
70 ps ahead of the register mean at SS, and take no hold buffers.

The skew schedule lists every offset, the SRAM or loop path that it serves, its setup and hold slack at
SS and FF, and its reason, as for a timing exception.

Power grid
----------

The standard cells are fed by M1 and M2 rails. M5 and M7 carry vertical straps and M6 horizontal straps,
and M8 and M9 carry the chip's grid over the block. M5 straps cross every macro's M4 supply pins. The
static IR drop limit is 3% per rail, from the bumps to the cells. Sign-off measures the block's drop from
the bump sites on M9 down, so the chip's grid and package ahead of the bumps get what the block leaves of
the 3%, since the two drops add. The block takes at most 2.2% and leaves at least 0.8% to the chip.

Sign-off feeds each rail at the chip's bump sites on M9, not over every strap, and counts 1.8 mW per
macro. Each bump is modelled as its pad footprint, 16 um square and 50 um apart on each rail, with
several source points on the M9 straps under it. The deskew macros alone draw 7.2 mW per band, about
2.2 W/mm2 over the western half of the band (about 70 x 47 um). The pairs are therefore spread with logic
between them, and the M8 and M9 straps are sized from the drop map.

The workload draws about 198 mW, or 6 W/mm2 over the core, so the chip grid binds. With M8 and M9 straps
of 1.6 um every 16.2 um the drop was 4.7% on VDD and 4.8% on VSS, and with the M8 and M9 resistance set
to zero it fell to 1.6%. M8 and M9 carry no signals, so their straps are now as dense as the wide-metal
rules allow, 2 um wide every 6 um (1 um apart), and the drop is about 2% (the IR record in runs/ has the
map).

Budgets
-------

All figures are at SS with 5% OCV. Port budgets count from the mean clock arrival at the port registers.
The scan flop's clock to output is 77 ps in LVT at SS, 81 ps derated.

.. list-table:: Timing budgets
   :header-rows: 1

   * - path
     - terms
     - left for logic and wire
   * - core register to register
     - 640 less 20 uncertainty, 81 clock to output, 25 setup, 15 clock OCV
     - 499 ps derated, about 475 ps at nominal delay
   * - macro read to register
     - 640 + 70 offset less 240 access, 20 uncertainty, 25 setup, 15 clock OCV
     - about 410 ps
   * - register to macro write
     - 640 - 70 offset less 81 clock to output, 55 macro setup, 20 uncertainty
     - about 414 ps
   * - west input
     - 2,560 less 1,150 outside, 75 uncertainty, 25 setup, 15 clock OCV
     - about 1,295 ps
   * - east input
     - 640 less 290 outside, 20 uncertainty, 25 setup, 15 clock OCV
     - 290 ps
   * - east output
     - 640 less 320 outside, 20 uncertainty, 81 clock to output, 15 clock OCV
     - 204 ps
   * - north input
     - 640 less 350 outside, 20 uncertainty, 25 setup, 15 clock OCV
     - 230 ps
   * - north output
     - 640 less 350 outside, 20 uncertainty, 81 clock to output, 15 clock OCV
     - 174 ps

Flops are LVT. RVT would leave about 440 ps between core registers, and SLVT is kept for logic on the
worst paths, since 20,000 SLVT flops would use the whole 25% share alone. Every macro output is
registered in its channel, and the crossbar is a stage of its own. Every input port drives one register
next to its pin, and every output comes from one. The one exception is ``cfg_out_ready``, which reaches
``cfg_out_valid`` through one gate (section Config unit).

The single-cycle loops are the sigma-delta accumulator, the elastic buffer read pointer and fill count,
the gearbox fill and the reader's calendar position and read pointers. They are kept narrow and placed
together. Everything else is pipelined until placed slack at SS, with scan, clock gates, OCV and
uncertainty, is within 5% of the period. The request-to-word path is six cycles against a limit of seven.
SLVT stays at or below 25% of cells, hold buffers at or below 6% of cell area, and static IR drop within
3% on each rail.

Size
----

The first synthesis was run for every accepted ``LANES`` value (run: first synthesis). Cells are counted
without the 20 macros, and the area includes them.

.. list-table:: Synthesized size
   :header-rows: 1

   * - ``LANES``
     - cells
     - flops
     - area (um2)
   * - 4
     - 88,057
     - 20,855
     - 18,693
   * - 3
     - 85,877
     - 20,654
     - 18,435
   * - 2
     - 84,093
     - 20,469
     - 18,153

The first plan estimated about 80,000 cells. The frozen RTL synthesizes to 91,044 cells at ``LANES`` = 4
(run: synthesis of the frozen RTL), and even ``LANES`` = 2 gives 84,093, which caps the group at 40 slots
against the 77 slots that the throughput requires. Two lanes take only 4.5% off the size, not the third
that the first plan expected, because the header and mark stores (6,144 flops), the receive units and
the deskew pointers are the same at every ``LANES`` value, and only the crossbar and the gearbox shrink.
The block is therefore built with ``LANES`` = 4, and its planned size is about 91,000 cells. The
sign-off size ceiling is set well above this on purpose, because synthesis settings alone move the count
by about half.

Timing results
--------------

The figures are those of the full sign-off run on the routed layout of release 1.0 (run
signoff-release, run record Release 1.0), with extracted parasitics, 5% derates and the constraints'
uncertainty, in both modes at SS, TT and FF.

.. list-table:: Routed timing
   :header-rows: 1

   * - figure
     - result
   * - setup, ``clk_core``, SS
     - +22.1 ps
   * - hold, functional mode, SS / FF
     - +20.4 ps / +5.3 ps
   * - hold, shift mode, FF
     - +3.8 ps
   * - largest clock latency (``clk_test`` in shift mode, SS)
     - 318.9 ps
   * - register skew
     - 30.7 ps
   * - macro clock offsets, SS (project's own report)
     - -78.4 to -62.0 ps
   * - hold buffers
     - 1.60% of cell area
   * - SLVT share of cells
     - 2.49%

The receive clocks have more than 390 ps of setup slack. Figures that rest on the typical-only macro
view are estimates.

Known limits
------------

* A calendar switch is held at every phase only up to the sizes of section Calendar switch (at the
  highest framer rate 6 slots up and 3 down, and none above ``L`` = 2,947). Larger switches
  are not supported, because the agreement's CR does not say which overhead frame switches. This is
  open.
* A skew from 429 to 433 core periods can raise ``skew_alarm`` and still align, because a mark is timed
  up to two cycles short of its arrival. No buffer overflows in that range.
* A restart that comes 441 to 446 core periods or more after the earliest PHY's overhead reached its
  port, the edge depending on the clock phases, loses that frame without ``skew_alarm``. The restart
  drops the marks that the search holds, and the search finds the earliest PHY's mark again only after
  that PHY's unread entries, by when the mark is older than the wait. Every earlier restart, from 40
  cycles before the latest PHY's overhead at its port on, kept every frame of 428 core periods or less
  (runs window-3.0, window-3.1 and window-3.2, 408 to 428 blocks). The group aligns at the next frame.
* At overhead spacings below 429 blocks a group skew of about one spacing or more does not align. The
  earliest PHY's head gives way to its next mark before the latest PHY's mark of that frame arrives, so
  every set pairs neighbouring frames and flags ``mark_mismatch``, without ``skew_alarm``. At 201 blocks
  a skew of 196 core periods aligned and skews of 200 and 212 did not, and at 101 blocks 108 did not
  (run limits-3.2). Where the deskew buffers hold four frames (spacings up to 128 blocks), a skew near
  four spacings pairs marks four frames apart, because the two-bit frame index cannot tell them apart
  (316 and 320 core periods at 81 blocks, 400 at 101 blocks, run limits-3.2). Only a group skew of less
  than half the spacing is held at these spacings.
* ``Cm_ff`` rests on the frame before last and on the fill at position 384, not at the commit. A framer
  whose frame length changes from frame to frame is followed one frame late, and the fill part absorbs
  the difference. With irregular request gaps the fill was seen to wander from 64 to 116 words.
* Near 77 slots the fill recovers by one word a frame inside the band, so an excursion takes tens of
  frames to recentre.
* The gearbox is not emptied at a realignment, so up to 255 bits of the old stream lead the first data
  word after it. They are the tail of what the reader last issued, with zeros for the blocks of a port
  whose receive reset caused the realignment.
* ``phy_map`` must be a permutation of the ports. A change while the group is aligned makes it realign,
  and the data delivered around it is undefined.
