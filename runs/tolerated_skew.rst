Tolerated skew
==============

This record covers a change of the deskew reader and buffer, after release 1.0, that takes back the
entries of the deskew budget that are not inherent, and the runs that judged it. The change is kept as
runs/tolerated_skew.patch against the RTL of release 1.0. It is not in release 1.1, because its logic
is too large for a change of the routed layout (section Release 1.1 below).

Reason
------

Each deskew buffer holds 512 blocks (328 ns of skew), but the released reader aligned a skew of up to
403 core periods (257.9 ns) at every search, with a wait of 404 cycles. The budget of the
specification (section Deskew and the tolerated skew) spent 78 entries, and a restarted search lost 21
more because it reached the earliest PHY's mark up to 21 entries after the mark was written. Three
items of the budget were open to change:

* Round pacing (20 entries, and 4 more for the round step published a receive cycle late). The
  reader starts a round only when every PHY has written all of it.
* The late start of a restarted search (21 entries). The backlog skip stops within 5 rows of the
  writer, and a fully equipped PHY writes as fast as the search reads.
* The return of the read row pointers (18 entries). The row count and the Gray pointer were two core
  registers, and the receive side had a hold and a conversion register after its two flops.

Runs
----

Every attempt was judged by the skew sweep, ``+test=skew_point`` over skews of 398 to 452 blocks,
eight clock phases, seeds 3 and 7, with and without the marker gaps (896 runs). The built designs were
run with ``tb/skew_sweep.sh``. The attempts were run with the same test in the simulator on a copy of
the RTL whose wait came from a plusarg, over the same grid or, for the overflow point, over a higher
range of skews with the wait raised so that every skew aligns. A skew is the skew at the ports in core
periods, and the sweep sees one every period (at x.5).

#. Attempt 2 (run sweep-2). The wait of a head mark starts from the entries already written behind it,
   four for each whole row of the head's macro behind the head row, so that a restarted search counts
   the time since the mark was written. The timeout compares with ``>=`` because the wait can now start
   at any value. With the wait at 425, every skew up to 424.5 aligned at the first search, skews up to
   428.5 aligned after a restart and none above. The buffer is unchanged, so the first overflow stays at
   429.5 (design review, later finding 8), and on its own the attempt would allow a wait of 421. Kept.
#. Attempt 3 (run sweep-3, with attempt 2). The Gray read pointer is made from the next row count, one
   core register after the release instead of two, and the write side converts the synchronized pointer
   and compares it without its hold and conversion registers, which the receive period of 2.56 ns
   allows. With the wait raised to 470, no buffer overflowed up to 437.5 periods and the first
   overflowed at 438.5, with the marker gap on the latest PHY (458.5 without it), 9 periods later than
   the released buffer. Kept.
#. Attempt 1 (runs sweep-1 and sweep-1p, with attempts 2 and 3). A PHY also counts as ready for the walk
   when every entry that the pipeline and the next takes can claim is already written, as seen on the
   write pointers, so that the reader follows the latest PHY within a few entries instead of a whole
   round. The walk learns the PHY of each taken entry only at its rank stage, so the takes still ahead
   of that stage must be counted in full. Sweep-1 compared the head's distance with the exact count of
   the two oldest takes in flight in the cycle before the walk uses it. Its first overflow moved to
   449.5 periods (11 more) in 686 runs over 430 to 500 blocks (seed 3 and part of seed 7), every block
   of every run was checked, and the bench passed with it and the registered count of attempt 2 below
   (20 of 20 items, coverage 3 of 3, wait 440). Its compare takes the row select, a subtract, a
   four-term sum and a 9-bit compare in one core cycle, some 15 gate levels (134 ps of slack with ideal
   wires), beyond the 10 to 12 levels that a change of the released layout may add. Sweep-1p pipelined
   the check into two registers ahead of ``all_here`` and ``all_beyond``, which counts one more take in
   full, and its first overflow came at 441.5 periods (3 more than sweep-3) in 208 runs with the gaps
   over 432 to 456 blocks. Not kept: the version that fits gains 3 periods for 72 flops and a second
   readiness rule in the walk.

The attempt 2 that is built takes the count a cycle ahead, so that the head's row select and the
subtract stay off the timer's path. The count is taken as four entries for each row less one, because
the head may have moved on by one entry in that cycle, so it never exceeds the entries written. It can
fall up to five short, and with the wait at 430 the sweep (run sweep-2r) saw skews up to 434.5 align
after a restart. The wait is therefore 429, which keeps the largest skew that can align four periods
below 437.5.

.. list-table:: Skew sweep
   :header-rows: 1

   * - run
     - design
     - wait (cycles)
     - aligned at the first search, up to
     - aligned after a restart, up to
     - first overflow (wait raised)
   * - sweep-base
     - release 1.0
     - 404
     - 403.5
     - 423.5
     - 429.5 (449.5 without gaps)
   * - sweep-2
     - attempt 2
     - 425
     - 424.5
     - 428.5
     - not changed
   * - sweep-3
     - attempts 2 and 3
     - 470
     - every skew until overflow
     - not reached
     - 438.5 (458.5)
   * - sweep-1
     - attempts 1, 2 and 3
     - 500
     - every skew until overflow
     - not reached
     - 449.5 (469.5)
   * - sweep-1p
     - attempt 1 pipelined, 2 and 3
     - 500
     - every skew until overflow
     - not reached
     - 441.5 (gaps only)
   * - sweep-2r
     - built RTL, wait from a plusarg
     - 430
     - 429.5
     - 434.5
     - not run
   * - sweep-built
     - built RTL
     - 429
     - 428.5
     - 432.5
     - not run
   * - sweep-2.0
     - RTL of release 2.0
     - 429
     - 428.5
     - 432.5
     - not run

Sweep-base is ``tb/skew_sweep.sh`` on release 1.0 (19 minutes, most of it the build). Sweep-2.0 is
the same script on the RTL of release 2.0 (25 minutes on 4 cores of a shared machine, most of it the
build), and its figures are those of sweep-built. No run in any sweep overflowed below the first
overflow given, and in sweep-base, sweep-2, sweep-2r, sweep-built and sweep-2.0 no run overflowed at
all. With the marker gaps, a skew above the wait aligned after a restart only up to
1.5 periods above the wait in every run, because the earliest PHY's own gap lets its search catch up.
Every aligned run with the marker gaps also flags an elastic buffer underflow (events bit 4), in release
1.0 as after the change, because the test puts a gap into every frame at the short test spacing. The
sweep judges alignment and overflow (bit 2, a realignment) only. At the specified marker and overhead
spacing the elastic buffer does not underflow (run record Elastic buffer underflow with marker gaps). Lines of sweep-3 and sweep-1 at their
first overflow::

  skew point: blocks 434 phase -0.96 gaps 1 skew 437.50 aligned 1 events 00010000 checked 45159
  skew point: blocks 436 phase -1.60 gaps 1 skew 438.50 aligned 1 events 00000100 checked 25823
  skew point: blocks 446 phase -0.32 gaps 1 skew 448.50 aligned 1 events 00010000 checked 45151
  skew point: blocks 448 phase -0.96 gaps 1 skew 449.50 aligned 1 events 00000101 checked 24914

Synthesis
---------

``make synth`` on each design (synthesis estimate, ideal clocks and wires by fan-out). The slacks into
the changed registers are from static timing of the synthesized netlist with ``constraints/func.sdc``
and ideal wires, worst over the four PHYs.

.. list-table:: Synthesis
   :header-rows: 1

   * - design
     - cells
     - flops
     - ``wait_time``
     - ``mark_age``
     - ``read_gray``
     - ``all_here``
   * - release 1.0
     - 90,970
     - 21,494
     - 161.7 ps
     - none
     - 193.2 ps
     - 320.4 ps
   * - attempts 1, 2 and 3 (sweep-1)
     - 90,978
     - 21,248
     - 115.3 ps
     - none
     - 227.4 ps
     - not used
   * - attempts 1 pipelined, 2 and 3 (sweep-1p)
     - 90,927
     - 21,310
     - 97.8 ps
     - none
     - 109.1 ps
     - 232.5 ps
   * - built RTL
     - 90,619
     - 21,274
     - 138.6 ps
     - 84.1 ps
     - 221.6 ps
     - 295.4 ps

The sibling paths that existed before are the reader's ``skip_far`` (94.7 ps in release 1.0 and 104.1
ps in the built RTL), whose row select and subtract ``mark_age`` shares, and the buffer's ``read_rows``
(166.8 and 250.5 ps), whose release input ``read_gray`` now shares. The worst path into any register of
the reader is 75.1 ps in release 1.0 and 72.5 ps in the built RTL, neither through the changed logic.
In sweep-1 the walk's ``s1_issue`` fell from 202.7 to 155.7 ps and its new ``entries_near`` had 134.0
ps. Synthesis moves by some hundreds of cells between runs of nearly the same RTL (90,558 to 90,777 for
builds of attempt 2 that differ only in the timer's first value), so the cell counts compare only
roughly. The receive-side registers behind the room check (``bank_*``,
``write_rows``, ``dropping``) keep more than 600 ps against the 2.56 ns period. A first build of attempt
2 with the count on the timer's path gave ``wait_time`` 55.7 to 98.2 ps in two syntheses and was
replaced by the registered count.

Design chosen
-------------

Attempts 2 and 3 make up the patch, with a wait of 429 cycles. The reader aligns every skew up to 428
core periods (273.9 ns) at the first search in the sweep, 25 more than release 1.0, and the buffer
holds 437.5 periods with the latest PHY's marker gap. The target of 328 ns (512 blocks) is not reached.

With the patch the budget is 69 entries, and the count gives 512 - 69 = 443 blocks:

.. list-table:: Deskew buffer budget with the patch
   :header-rows: 1
   :widths: 40 8 52

   * - term
     - entries
     - why it stays
   * - the earliest PHY's mark
     - 1
     - The mark is an entry of its own.
   * - round pacing: the reader waits for a whole round of the latest PHY
     - 20
     - The round counter is the only view of how far a PHY is through its calendar. A check of the
       write pointers ahead of the walk took back 11 entries, but only with some 15 gate levels in one
       core cycle, and 3 once pipelined (attempt 1).
   * - an alignment-marker gap on the latest PHY, during which the others keep writing
     - 20
     - The skew is taken at the marks, and the gap comes after the latest PHY's mark.
   * - write batch of one receive cycle
     - 4
     - The receive unit writes the four entries of a receive cycle together.
   * - round step published one receive cycle after the round's last entry
     - 4
     - The count must not reach the core ahead of the entries that it covers, which cross apart from it.
   * - round count into the core (sampling, two flops, hold and conversion registers)
     - 4
     - The hold register keeps a count cleared by a receive reset behind ``rx_in_reset``, and the core
       period leaves no room for the conversion ahead of the round compare.
   * - reader, from the round count to the row release (round compare, three pipeline stages, release
       register)
     - 7
     - The walk is pipelined for the core period.
   * - read row pointers back into the receive domain (Gray register in the core, then sampling and
       the second flop in receive cycles)
     - 9
     - The Gray register is the source of the crossing and the two flops are the synchronizer. The Gray
       value is made from the next row count, and the receive side converts and compares it without
       further registers.
   * - total
     - 69
     -

Of the 78 entries of release 1.0 the patch takes back the 9 of the read pointers' return, and the 21
entries that a restarted search lost come back through the wait's start (attempt 2). The wait is set so
that the largest skew that can align stays at least four periods below the largest skew seen without
overflow, less the count's shortfall of up to 4.5 periods: 437.5 - 4 - 4.5 = 429 core cycles.

The registers whose next state changed are, for each PHY ``n`` and macro:

.. list-table:: Changed registers
   :header-rows: 1

   * - register
     - change
   * - ``gen_phy[n].u_deskew_buffer.read_gray``
     - made from the next row count
   * - ``gen_phy[n].u_deskew_buffer.read_gray_hold``, ``read_rows_seen``
     - removed (256 flops)
   * - ``gen_phy[n].u_deskew_buffer.dropping``, ``write_overflow``, ``next_macro``, ``bank_write``,
       ``bank_data``, ``bank_tag``, ``write_rows``
     - room taken from the synchronizer's output through the Gray conversion
   * - ``u_deskew_reader.mark_age``
     - added (36 flops)
   * - ``u_deskew_reader.wait_time``
     - starts at ``mark_age``
   * - ``u_deskew_reader.at_mark``, ``head``, ``probe``, ``live``, ``skip``, ``clean``,
       ``release_row``, ``skew_alarm``
     - timeout at 429 cycles, compared with ``>=``

The testbench's ``SKEW_LIMIT`` is 428 blocks (426.75 core periods with the phases of
``+test=skew``). A first value of 430 blocks put the latest PHY's mark two blocks into a receive word,
which made 430.75 periods at the ports, and ``+test=skew`` saw ``skew_alarm`` at the limit::

  fail run/test=skew: BENCH FAIL skew: 2 errors, after: ERROR at 13178.24 ns: marker gaps at the limit: events 00000001, deskew overflow 0000

Tests
-----

.. list-table:: Tests on the built RTL
   :header-rows: 1

   * - test
     - result
   * - ``signoff run signoff/bellis_gmp.toml --only bench,coverage``
     - bench 20 of 20 items passed, coverage 3 of 3 (``SIGNOFF PARTIAL``, 2 passed)
   * - ``make calendar-switch``
     - 156 cases, 37 passed, 119 failed, exactly those listed in signoff/pending
   * - ``make reset-runs``
     - 290 cases, 274 passed, 16 failed, exactly those listed in signoff/pending
   * - ``tb/skew_sweep.sh`` (sweep-built)
     - 896 of 896 runs reported, every run's bench passed, first search aligned up to 428.5 periods,
       after a restart up to 432.5, none from 433.5, no overflow
   * - ``make synth``
     - 90,619 cells (release 1.0: 90,970, and 90,970 again from its RTL in the same session)

Release 1.1
-----------

Release 1.1 changes the routed layout of release 1.0 by a functional ECO, which copies the fan-in cones
of the registers whose next state changed (runs/eco.rst). The equivalence checker compared the
synthesized netlist of release 1.0 with that of 1.0 plus the reset-access change and this patch: 1,873
registers' next states differ, against 72 for the reset-access change alone. Attempt 3 moves the room
check of every deskew write side, so that each bit of ``bank_data``, ``bank_tag`` and ``write_rows`` of
the four PHYs changes, and the patch removes 256 flops from the scan chains and adds 36 to the core
clock tree. That is too large to patch into the routed layout while keeping its placement and clock
trees, so release 1.1 leaves the deskew logic as in release 1.0: it aligns up to 403 core periods
(257.9 ns), and the item stays listed in signoff/pending with the figure of the patch as the best one.
The patch is meant for the next implementation from the floorplan, where the layout is built again;
attempt 2 alone (the reader, 36 flops added) would be the smaller step.

Release 2.0
-----------

The RTL of release 2.0 (commit 08621a2) holds attempts 2 and 3 with the wait of 429 cycles, the
receive reset access fix and the CR test step of release 1.1. It was run with these commands, on 4
cores except bench-2.0, whose mutant runs took up to 8:

.. list-table:: Tests on the RTL of release 2.0
   :header-rows: 1

   * - test
     - time
     - result
   * - ``signoff run signoff/bellis_gmp.toml --only lock,design,bench,coverage,mutants`` (bench-2.0)
     - 8.5 min
     - bench 20 of 20 items, coverage 3 of 3, mutants 29 of 30 caught and 20 of 20 in control logic
       (``SIGNOFF PARTIAL``, 5 passed)
   * - the same with the testbench of ``+test=mgaps``, as ``--only lock,design,bench,coverage`` and
       ``--only mutants`` (bench-2.0m)
     - 3 min, 19 min
     - bench 20 of 20 items, coverage 3 of 3, mutants 29 of 30 and 20 of 20, the same survivor
   * - ``make mutant-proof``, ``make mutant-proof-bad`` (proof-2.0)
     - 6 s, 4 s
     - the survivor proved to change no output, and a counterexample at step 19 without the clock
       relation
   * - ``make reset-runs`` (resets-2.0)
     - 21 s
     - 290 cases, 290 passed
   * - ``make calendar-switch`` (cswitch-2.0)
     - 60 s
     - 156 cases, 37 passed, 119 failed, exactly those listed in signoff/pending
   * - ``tb/skew_sweep.sh`` (sweep-2.0)
     - 25 min
     - 896 of 896 runs reported, every run's bench passed, first search aligned up to 428.5 periods,
       after a restart up to 432.5, none from 433.5, no overflow
   * - ``make marker-gaps``, ``make marker-gaps-bad`` (mgaps-2.0)
     - 57 s, 8 s
     - 6 cases, 6 passed, and the bad input failed the check

The one survivor is mutant 21, ``read_clear`` stuck at 0 in the clear of ``round_gray_hold``, which is
mutant 22 of release 1.1. The change left that register alone, and ``tests/mutant_proof/mutate.py``
applies to the new buffer without a change::

  note: survivor 21 (all): rtl/deskew_buffer.sv:287: gen_phy[0].u_deskew_buffer.read_clear stuck at 0 as the condition of 'if (read_clear) begin', in the logic of gen_phy[0].u_deskew_buffer.round_gray_hold

The sign-off command proved one further drawn mutant equivalent by itself (a reset input stuck at 1
in the logic of ``u_gmp_mapper.sum_cnd``) and counts it apart from the 30.

Not checked
-----------

* Layout timing. Only synthesis and static timing with ideal wires were run. ``read_gray`` now carries the reader's ``release_row``
  through the incrementer and the Gray conversion, and ``mark_age`` is as deep as ``skip_far``.
* The sweep's latest PHY never has all 20 slots, so a restarted search with a fully equipped latest
  PHY, whose mark can be found up to 21 cycles late and can raise ``skew_alarm`` below the wait, was
  reached neither before nor after the change. It is written down in the specification.
* Crossings, equivalence and gate-level simulation were not run on the changed RTL, nor on the RTL of
  release 2.0.

Restarted searches
------------------

``+test=restart_skew`` aligns the group from reset at the specified overhead spacing of 20,461
blocks, with the marker gaps of the specification on every PHY, and then restarts the search. The
earliest PHY is fully equipped and the latest is ``+skew_blocks`` behind it. The restart is a receive
reset of a PHY that is neither the earliest nor the latest (``+restart=rx``), or a change of the PHY map
and back, which rebuilds the equipped list (``+restart=map``). A case fails when its outcome differs
from the interface specification (section Skew), or on a deskew overflow or a data error after the
realignment. ``make restart-skew`` runs the cases below and holds the failing ones to the row
``restart_skew`` of signoff/pending.

The marker gaps move the skew by 20 blocks from one overhead frame to the next, and can put any PHY
first or last. From restart-2 on, the test therefore takes the group skew of every frame after the
restart, from the first to the last of its four overheads at the ports, and notes whether the reader's
group was ready at each of them. Each ready frame is a search of its own. A case that aligned is judged
by the skew of the last frame before the alignment, and every earlier ready frame at 428 core periods
or less counts as a missed search. A case that never aligned is judged by its lowest ready frame.
``skew_alarm`` is a fault only when no frame since the restart reached 429. Restart-1 took the skew
between the two named PHYs at the end of the window instead.

.. list-table:: Restart cases
   :header-rows: 1

   * - group
     - latest PHY
     - restart
     - skew (blocks)
   * - ``late20``
     - 20 slots (20/20/20/17), 0 and +/-100 ppm, three clock phases
     - receive reset
     - 400 to 428 in steps of 4
   * - ``late17``
     - 17 slots, 0 and +/-100 ppm
     - receive reset
     - 400 to 428 in steps of 4
   * - ``gap``
     - 17 slots, skew raised from 420 while aligned
     - PHY map, 16 to 40 blocks after the earliest mark, the earliest PHY's 20-block gap between
     - 440 to 455
   * - ``slow1``
     - 20 slots, the earliest PHY at 1 slot, skew raised from 300
     - PHY map, 100 to 300 blocks after the earliest mark
     - 600
   * - ``phase``
     - 17 slots
     - PHY map, 0 to 16 blocks after the earliest mark
     - 426 to 428

``make core-reset-phase`` places a core reset at 16 phases of each receive clock and counts, in the
testbench, the step rule of the read row pointers that the deskew buffer asserts (at most 5 rows a
receive cycle, disabled only by ``write_clear``).

Run restart-1 is ``make restart-skew`` on the RTL of release 2.0, 4 cores.

.. list-table:: Run restart-1 (162 cases, 75 passed, 87 failed)
   :header-rows: 1

   * - group
     - cases
     - passed
     - outcome
   * - ``late20``
     - 72
     - 32
     - Up to 404 blocks every case aligned 6 frames after the receive reset (the relock) without
       ``skew_alarm``. From 408 blocks at some phases and from 416 at all, the group raised
       ``skew_alarm`` 5 to 13 times and aligned 10 to 15 frames after the reset (once 29 and once 35).
       20 cases from 420 blocks never aligned from power-up within the settling window, so their
       restart was no realignment and they report no alignment.
   * - ``late17``
     - 24
     - 12
     - Up to 412 blocks aligned 5 to 7 frames after the reset. 416 and 424 failed only by the band,
       because a marker gap had moved the skew at the ports to 435.5 and 443.5 periods. 420 and 428
       raised ``skew_alarm`` 9 to 11 times and aligned after 14 frames.
   * - ``gap``
     - 18
     - 18
     - The restart came 44 or 56 periods after the earliest mark (the 28 and 40 block settings did
       not separate), the group raised ``skew_alarm`` and never aligned in 20 frames.
   * - ``slow1``
     - 3
     - 3
     - Restarts 104, 204 and 304 periods after the earliest mark, no alignment at 598.75 periods.
   * - ``phase``
     - 45
     - 10
     - Restarts 8 to 24 periods after the earliest mark. Every case raised ``skew_alarm`` once and
       aligned a frame later (twice at 428 blocks), at 421.5 to 427.5 periods as well.

No case overflowed a deskew buffer and no case saw a data error after its realignment. The middle
PHYs are fully equipped and may lie close behind the latest, so in ``late17`` a middle PHY can take the
latest PHY's part. The band of a case was taken from the skew at the ports at the end of its window,
which the marker gaps of the specification move by 20 blocks. ``make restart-skew`` took about 12
minutes, ``make restart-skew-bad`` failed both wrong rows as it must.

Run restart-2 is ``make restart-skew`` with the frame-by-frame judgement above, on the same RTL and
cases, 3 cores (686 s). It replaces restart-1 as the measurement of the tolerated skew.

.. list-table:: Run restart-2 (162 cases, 100 passed, 62 failed)
   :header-rows: 1

   * - group
     - cases
     - passed
     - outcome
   * - ``late20``
     - 72
     - 37
     - Every ready frame up to 409.5 core periods aligned at its own search, 6 frames after the receive
       reset (the relock), or at the first ready frame after a stretch of 429.5 to 433.5. From 411.5
       the search missed 1 to 5 ready frames: 18 cases raised ``skew_alarm`` 3 to 18 times and aligned
       8 to 35 frames after the reset, once a marker gap had lowered the skew, and 20 cases from 416
       blocks never aligned within the window. Three cases at 428 blocks never aligned but had no ready
       frame below 429.5, so they pass.
   * - ``late17``
     - 24
     - 22
     - Every case aligned. Each ready frame up to 423.5 aligned at its own search, and after a stretch
       of 439.5 to 447.5 the group aligned at the first lower frame. At 428 blocks, 0 and -100 ppm, one
       ready frame at 427.5 was missed and the group aligned 14 frames after the reset.
   * - ``gap``
     - 18
     - 18
     - Group skew of 438.75 periods or more in every frame, ``skew_alarm``, no alignment.
   * - ``slow1``
     - 3
     - 3
     - Group skew of 578.75 periods or more, no alignment.
   * - ``phase``
     - 45
     - 20
     - The frame of the restart was missed at 421.5 to 427.5 periods (every case at phase 2, and 426
       and 427 blocks at phase 3), with one ``skew_alarm``, and the group aligned one frame later (two
       at 428 blocks, phase 2). At phase 1 the frame of the restart was at 429.5 and at phase 3, 428
       blocks, at 428.53, above the aligned range, so those cases pass.

Compared with restart-1, 26 cases passed that failed there and one failed that passed. Ten ``late17``
cases and six ``late20`` cases at 408 and 412 blocks had raised ``skew_alarm`` only in frames at 429.5
or more, or had been judged at an end-of-window skew that a marker gap had raised, and the ten
``phase`` cases at 428 blocks and phases 1 and 3 were in the same position. ``late20/up/ph1:412`` passed in
restart-1 only because its end-of-window skew was 433.5, and it missed four ready frames at 413.5.
``make restart-skew-bad`` failed both wrong rows as it must. The judgement was seen to fail on the 62
cases that miss a ready frame, but no case was built to fail each of its rules on purpose.

The misses from reset with a fully equipped latest PHY (23 ``late20`` cases from 416 blocks did not
align from power-up within the settling window) were traced with probes of the reader in three failing
cases, one passing case and two with 17 slots, at 0 ppm. The first search always runs in overhead
frame 71, the first that the receive units write, about 91.7 us after power-up. In every mark's first
entry the mark is taken 9.9 to 10.5 periods after its write, with ``mark_age`` 0, as the specification
says. In the failing cases frame 71 lies where the latest PHY has taken its marker gap and the first
PHY has not, so the group skew is 432.1 to 439.5 and the mark times out at a wait of 428 as it must.
Every later search is a restarted search, in which the latest PHY's mark was found 22.9 to 28.9
periods after its write (about 10 when found at once), so the earliest PHY's wait reached 428 first
even once the skew was back at 417.5 to 428.5. With 17 slots the search catches up with the writer and
found the mark 9.9 to 11.9 periods after its write. Without marker gaps (``+gaps=0``) the same three
cases aligned in frame 71 at waits of 418 to 426. The misses from reset therefore have the cause of
finding 1 of the review and need no change of the reset path. The up and down cases were not probed.

Run corereset-1 is ``make core-reset-phase`` (64 cases, a core reset at 16 phases of each receive
clock): every case passed, the step rule held in every write side and the simulator reported no
assertion failure. It has no row in signoff/pending. No bad input was run for the step counter.

Attempt 1 in the implementation
-------------------------------

Attempt 1 is built again on the RTL of release 2.0 (attempts 2 and 3, with the registered count of
attempt 2), for the implementation from the floorplan. A PHY counts as ready for the walk when its
round is readable, as before, or when its head's macro shows written every entry that the pipeline and
the walk can claim before the walk next uses the readiness. The takes at the entry and rank stages are
counted exactly (``s3_advance`` and the rank stage's ``advance``). The lookup stage is counted as its
whole issue and crossing, and the walk's takes in the cycle of the compare and in the next as five
each (four lanes and the mark), because their PHYs are not known yet. Each row written in the head's
macro stands for four entries, less three for a write batch that may be incomplete in the other
macros. The compare feeds the existing ``all_here`` and ``all_beyond`` registers, so the walk's own
path is unchanged and no flop is added. It takes the row select, the subtract, the four-term sum and
the compare in one core cycle, as in sweep-1.

Sweep
~~~~~

Run sweep-1i is ``+test=skew_point`` on a copy of the RTL with the wait raised to 500 (built by
``tb/skew_sweep.sh`` with the wait as its second argument, the further points run on the same
build). It covers 376 runs: seed 3 over 436 to 458 blocks with and without the gaps, seed 7 over 436
to 458 blocks with the gaps, and seed 3 over 460 to 480 blocks without them, each at the eight phases.
Every run's bench passed and every skew below the overflow aligned at the first search. The only
``skew_alarm`` came in a run that had already overflowed (473.5 periods without the gaps).

.. list-table:: Sweep-1i, first overflow
   :header-rows: 1

   * - marker gaps
     - seeds
     - largest skew without overflow
     - first overflow
     - every run overflowed from
   * - with
     - 3 and 7
     - 450.5
     - 451.5 (4 of 8 runs, and 4 of 8 at 452.5)
     - 453.5
   * - without
     - 3
     - 470.5
     - 471.5 (4 of 4 runs)
     - 471.5

That is 2 periods later than sweep-1 (449.5 and 469.5) and 13 later than sweep-3. At the same skew the
outcome depends on the phase, for example::

  skew point: blocks 446 phase -2.24 gaps 1 skew 451.50 aligned 1 events 00010000 checked 45131
  skew point: blocks 448 phase -2.24 gaps 1 skew 451.50 aligned 1 events 00000100 checked 5701

The wait follows the rule of the built design: 450.5 - 4 - 4.5 = 442 core cycles, so that the largest
skew that can align after a restart (the wait plus the count's shortfall of 4.5) stays four periods
below the largest skew seen without overflow. The testbench's ``SKEW_LIMIT`` is 441 blocks (439.75
core periods with the phases of ``+test=skew``).

Run sweep-1i-built is ``tb/skew_sweep.sh`` on commit 6e18e0e (wait 442) over 432 to 452 blocks, both
seeds, the eight phases, with and without the gaps (352 runs, 30 minutes, most of it the build).
Every run reported and its bench passed, and no buffer overflowed:

.. list-table:: Sweep-1i-built
   :header-rows: 1

   * - marker gaps
     - aligned at the first search, up to
     - aligned after a restart, up to
     - never aligned, from
   * - with
     - 441.5
     - 443.5 (4 of 8 runs at 442.5 and 443.5)
     - 444.5
   * - without
     - 441.5
     - 446.5 (3 of 8 runs)
     - 447.5

Bench
~~~~~

``signoff run signoff/bellis_gmp.toml --only lock,design,bench,coverage`` on commit 6e18e0e passed the
bench with 20 of 20 items and coverage with 3 of 3 (``SIGNOFF PARTIAL``, 4 passed). ``--only mutants``
passed with 29 of 30 mutants caught and 20 of 20 in the control set. The survivor is ``read_clear``
stuck at 0 in the clear of the deskew buffer's ``round_gray_hold``, the mutant of release 1.1 that the
model check of ``make mutant-proof`` covers. That proof was not run again, because the buffer is the
one of release 2.0.

Synthesis and placement
~~~~~~~~~~~~~~~~~~~~~~~

Both designs were synthesized with ``make synth`` and placed with ``make flow-floorplan flow-place
flow-report NUM_CORES=4`` in the same session, release 2.0 from commit 08621a2 in a second checkout.
The slacks into single registers come from static timing of the synthesized netlist (ideal wires) and
of the placed database, with ``constraints/func.sdc`` and, for the placed one, the settings of
``flow-report``. As a control, release 2.0 with only its wait changed to 442 was built the same way
on 3 threads.

.. list-table:: Synthesis
   :header-rows: 1

   * - design
     - cells
     - flops
     - ``all_here``
     - ``all_beyond``
   * - release 2.0
     - 91,394
     - 21,274
     - 304.5 ps
     - 266.9 ps
   * - attempt 1 (6e18e0e)
     - 91,496
     - 21,274
     - 109.1 ps
     - 108.5 ps

A first synthesis of the same compare, in the RTL with the wait at 500, gave 41.3 and 45.8 ps. The
worst slack of the whole netlist is at inputs of the configuration unit in all three netlists (-56.0,
-45.2 and -80.0 ps for the control).

.. list-table:: Placed timing, clk_core at SS in the functional mode
   :header-rows: 1

   * - design
     - worst
     - total
     - failing ends
     - cells
     - utilization
   * - release 2.0
     - +22.9 ps
     - 0.0 ps
     - 0
     - 98,919
     - 66.3%
   * - release 2.0, wait 442 (control)
     - +19.6 ps
     - 0.0 ps
     - 0
     - 98,900
     - 66.4%
   * - attempt 1 (6e18e0e)
     - -72.3 ps
     - -899.4 ps
     - 44
     - 99,405
     - 66.4%

Hold at FF before the clock tree is -13.3 ps in release 2.0 and -13.6 ps with attempt 1, and the
receive clocks keep more than 420 ps in both. The worst path through the new logic runs from
``s2_lane_valid[0]`` through the rank stage's count, the four-term sum and the compare into
``all_here`` (20 cells, -28.8 ps). ``all_beyond`` misses by 4.2 ps on the path from ``head[30]``
through the row select and the subtract. The other 42 failing ends are in logic that the change does
not touch, and every one of them met timing in release 2.0:

.. list-table:: Placed slack by register group
   :header-rows: 1

   * - registers
     - failing ends
     - release 2.0
     - attempt 1
   * - ``u_deskew_reader.peek_header_q``, ``peek_mark_q`` (tag store select from ``probe``)
     - 11
     - 25.2 ps
     - -72.3 ps
   * - ``u_deskew_reader.wait_time`` (from the core reset synchronizer)
     - 15
     - 52.3 ps
     - -30.5 ps
   * - ``u_deskew_reader.head``, ``round_start``, ``probe``, ``round_gap``
     - 11
     - 23.3 ps
     - -28.0 ps
   * - ``u_deskew_reader.gen_list[*].u_list.changed``, ``lane_block``
     - 4
     - 35.3 ps
     - -32.2 ps
   * - ``u_config_unit.spacing_bad``
     - 1
     - 38.6 ps
     - -3.6 ps
   * - ``u_deskew_reader.all_here``, ``all_beyond``
     - 2
     - 103.3 ps
     - -28.8 ps

Placed timing at SS does not close with attempt 1 in this build. The control moved the worst slack
by 3.3 ps, so one build of each design does not show how much of the loss in the unchanged reader
logic comes from the change and how much from synthesis and placement taking other choices.

Not checked
~~~~~~~~~~~

* Timing after the clock tree and routing. Placement was run once for each design.
* Equivalence, crossings, gate-level simulation, ``make mutant-proof``, ``make calendar-switch`` and
  ``make reset-runs`` on attempt 1.
* The first overflow without the gaps rests on seed 3 alone.
* The specification (section Deskew and the tolerated skew) and the interface specification (section
  Skew) give the wait and limits of release 2.0, not those of attempt 1.
* As in every sweep before, the latest PHY never has all 20 slots.

Decision
~~~~~~~~

Attempt 1 is not in release 2.0. Judged at placement with the whole design, placed setup at SS in the
functional mode was -72.3 ps (44 failing ends, -899.4 ps in total) with it, against +22.9 ps without it
and +19.6 ps for the control with the wait alone changed. Its gain would have been 13 core periods at the
first search (441.5 against 428.5 in the sweeps at the short test spacing). Its change of the RTL and
testbench is kept as runs/tolerated_skew_attempt1.patch (``git diff`` of the build's commit 6e18e0e,
which is not on the release branch), and applies to the RTL of release 2.0.
