Design review
=============

The plan was reviewed twice by working concrete cases through it, and the design work since has found
more. Each row below gives the failing case, its severity, the fix taken into the design or the reason
for none, and the testbench run (named by its ``+test=`` plusarg) or layout run that covers it. The
second review and the later findings also give a status. The derivations behind the numbers are in the
Bellis-GMP specification.

.. list-table:: First review
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - 
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 1
     - One Gray pointer per PHY steps by up to four a clock. Between 4 and 8 two bits change, a sample in
       mid-change reads 11, and the reader takes three stale entries from the previous lap.
     - high
     - One Gray write and one Gray read row pointer per macro. A macro takes at most one write per
       receive cycle and one read per core cycle, so each pointer steps by at most one.
     - ``+test=workload`` with 77 slots over all PHYs and a random receive phase per seed, checking every
       block
   * - 2
     - A toggle handshake across independent resets keeps a stale setting when the toggle happens to
       equal its reset value, so a PHY keeps the reset ``oh_spacing`` and never relocks. Status stays at
       reset values after a core reset.
     - high
     - Each side sees its peer's reset as a synchronized level. After either side leaves reset the sender
       sends every setting and status again, and the receiver holds its copy invalid until then.
     - ``+test=resets``, each domain alone after an odd and an even number of earlier transfers, with an
       access in the first cycle after the reset ends
   * - 3
     - At start-up nothing is measured, Cm is 0 for two frames, the elastic buffer fills in 134 cycles at
       77 slots, and a full PHY's deskew buffer overflows before the first nonzero Cm.
     - high
     - A start sequence: align, discard whole rounds in step, commit ``Cm_ff`` from ``E`` and the measured
       frame, and release the reader so that the fill reaches its target as the first data frame
       begins.
     - ``+test=start`` at power-up, after a core reset and after a relock, at 77 slots and the largest
       tolerated skew
   * - 4
     - A late PHY with no equipped slot writes only marks. The reader runs ahead on the others and then
       waits at every mark long enough to drain the elastic buffer.
     - high
     - A Gray round counter per receive unit. The reader starts a round only when every PHY has written
       it, so the latest PHY paces the reader with or without data.
     - ``+test=late_phy``, with one unequipped PHY late by the tolerated skew, and a switch that first
       equips it
   * - 5
     - 512 entries cannot hold 512 blocks of skew, since the early PHY also holds the write batch, mark,
       synchronizer and issue latency when the late mark arrives.
     - medium
     - The tolerated skew is derived from the peak occupancy and an overflow is always flagged. The
       figure is now 403 core periods (later finding 8).
     - ``+test=skew`` at the limit and beyond it
   * - 6
     - With three or two lanes the lane count binds. At 40 slots, two lanes and +100 ppm the full PHYs'
       buffers overflow within about 3 ms.
     - medium
     - Marks never take a lane. The cap per ``LANES`` value (77, 60, 40) is derived with the overhead and
       alignment-marker gaps at +100 ppm, and the config unit flags a calendar above it.
     - ``+test=ppm`` at the cap of the built ``LANES`` value at +100 ppm, and above the cap for the flag
   * - 7
     - A switch from 73 to 77 slots raises the fill by 49 words. Fill feedback can drain only about 1.5
       words a frame, holds Cm at 476 for about 32 frames and pushes the excess into the deskew buffers.
     - medium
     - Feed-forward of the new ``E`` at the next commit, and a dead band of +/-40 words wider than the
       switch excursion, with at most one word a frame of correction inside it. The switch sizes that
       the block holds are those of second review case 1.
     - ``+test=switch`` at +3 and -3 slots, at the top and bottom of the range and at both ppm extremes
   * - 8
     - The register-to-register budget assumed 45 ps clock to output. The ASAP7 scan flop at SS gives 77
       ps in LVT, so loops sized for 530 ps miss by 25 to 60 ps.
     - high
     - Budgets restated for LVT flops (about 475 ps of logic at nominal delay) and for the east and north
       outputs. SLVT is kept for logic.
     - routed layout of the frozen RTL and its full sign-off run (runs/route_signoff.rst): setup +17.3 ps
       at SS, SLVT 3.2% of cells
   * - 9
     - Bumps fed at one point each, scaled to the deskew macros' 2.2 W/mm2, give about 3.7% static drop,
       past the 3% limit.
     - medium
     - Each bump is modelled as a 16 um pad with several source points on the M9 straps beneath it. The
       deskew pairs are spread with logic between them, and the M8 and M9 straps are sized from the drop
       map.
     - sign-off IR run with the bump sources of ``scripts/bump_sources.py``: 4.7% with the first chip
       grid, 2.0% after the M8 and M9 straps were sized from the drop, with the drop map in
       runs/route_signoff.rst
   * - 10
     - Pair channels of 10 um were meant to hold the pairs' registers, while a minimum row length and
       soft blockages in channels would keep the registers out.
     - medium
     - No minimum row length for ASAP7, whose rows end in tap cells. Channels are placement regions, and
       soft blockages go only where a channel mouth overflows.
     - floorplan check in CI (channel membership by wiring, seen to fail on
       ``tests/cases/channel_wiring.def``), the early sign-off tap rule, and the routed layout in
       runs/route_signoff.rst (no channel mouth overflows, so no soft blockage)

.. list-table:: Second review
   :header-rows: 1
   :widths: 4 30 8 30 8 20

   * - 
     - failing case
     - severity
     - fix or reason
     - status
     - covered by
   * - 1
     - A 20-slot switch at the highest framer rate moves the fill by 246 words, and at low framer rates a
       single slot is worth 47.6 words a frame.
     - medium
     - After the freeze the block takes CR as notice of a switch, prepares the other calendar's Cm while
       the switch is pending, commits it once the receive units use the new calendar, and aims the fill
       at the far side of its band. A step of Cm of up to 38 words up and 20 words down is held at every
       phase (6 and 3 slots at ``L`` = 478), and the directed sweep passes every change up to 18 slots up
       and 5 down there. Since the far end picks the switching frame, a Cm weighted for that frame cannot
       be committed a frame ahead, so larger switches and the lowest framer rate stay open
       (runs/calendar_switch.rst).
     - open
     - ``+test=switch``, and ``make calendar-switch`` (every change of ``E`` up and down at ``L`` = 478
       and 36,926, listed misses in signoff/pending)
   * - 2
     - The reader pairs marks of different overhead frames when a reset is released between the PHYs'
       marks.
     - high
     - A skew timer per PHY discards a head mark that waits 404 core cycles, the four marks' frame index
       is checked at alignment, only the marks one frame behind are dropped on a mismatch, and any
       overflow forces realignment.
     - fixed
     - ``+test=marks``, with every receive reset released between the PHYs' marks
   * - 3
     - Gaps of 20 blocks left by removed alignment markers were in neither the skew budget nor the fill
       band.
     - medium
     - Both include a 20-block gap on the latest PHY. The fill target of 72 keeps a 3-slot downward
       switch and a gap above empty.
     - fixed
     - ``+test=ppm`` and ``+test=start``, with the testbench driving the gaps
   * - 4
     - A CRC error on one PHY in the overhead frame that switches the calendar leaves the marks
       disagreeing on C.
     - medium
     - The reader flags ``mark_mismatch``, stops delivering and realigns at the first marks that all
       agree.
     - fixed
     - ``+test=lock``
   * - 5
     - At a skew of 496 blocks the deskew buffer overflows once round pacing, a marker gap, the write
       batch and the synchronizer delays in both directions are counted.
     - high
     - The tolerated skew is derived from the peak occupancy, and the reader gives up on a mark after
       404 core cycles (later finding 8). Pacing stays per round, and the 21-cycle late start of a
       restarted search stays, because the calendar-switch change left the search alone. The reader
       therefore aligns 403 core periods (257.9 ns) of the 512 blocks (328 ns) that the buffer holds.
       Three attempts after release 1.0 (runs/tolerated_skew.rst) took the budget from 78 to 69 entries
       and the aligned skew to 428 core periods (273.9 ns), by counting the wait from the marks' write
       positions and shortening the read pointers' return. Release 2.0 builds that change (wait 429).
       As built it aligns 409.5 core periods (262.1 ns) at every search, and 428 when it finds the latest
       PHY's mark at once (finding 1 of the review of the deskew change, run restart-2).
     - open
     - ``+test=skew`` at the limit (aligns) and above it (skew alarm), with the limit of later finding 8;
       the skew sweep of each attempt

.. list-table:: Later findings
   :header-rows: 1
   :widths: 4 30 8 30 8 20

   * - 
     - failing case
     - severity
     - fix or reason
     - status
     - covered by
   * - 1
     - The test-mode bypass of each reset synchronizer was synthesized as an OA222 with the consensus
       term, so with ``test_mode`` at 0 the raw resets still reached the registers (20,052 paths). Found by the
       sign-off crossing check on the placed layout.
     - high
     - The bypass is built from instantiated kit cells (``INVx1_ASAP7_75t_L`` and
       ``AO22x1_ASAP7_75t_L``), which synthesis keeps.
     - fixed
     - sign-off crossing check on the placed layout, reset entry
   * - 2
     - About 11 words are in flight between the reader's issue decision and the fill it sees, so the
       fill reached 127 of 128 words after a core reset. Found by simulation.
     - high
     - The reader counts the words of its own issues in the last 12 cycles against the high mark of 116.
     - fixed
     - ``+test=resets`` and ``+test=start``
   * - 3
     - At short overhead spacings (241 blocks) the search, reading one entry a cycle, never drained a
       backlog of whole frames and paired marks of different frames, so the group never aligned at 77
       slots. Found by simulation.
     - high
     - A fresh search first skips one row of every macro a cycle until the head is within 5 rows of the
       writer.
     - fixed
     - ``+test=workload`` at a spacing of 241 blocks, and ``+test=marks``
   * - 4
     - With the overhead spacing below the 448-cycle skew window, dropping all four heads on a mismatch
       paired the same neighbouring frames again every frame after a receive or core reset. Found by
       simulation.
     - high
     - Only the marks one frame behind another mark are dropped, and the others keep waiting.
     - fixed
     - ``+test=resets`` and ``+test=marks``
   * - 5
     - After a core reset each locked receive unit fell back to the reset spacing of 20,461 blocks, stayed
       ready and wrote nothing for three overhead periods. Found by ``+test=calendars``.
     - high
     - The spacing in use is held while the settings copy is invalid, and a new spacing sends the unit
       back to search at once.
     - fixed
     - ``+test=calendars`` and ``+test=resets``
   * - 6
     - A response word left ``cfg_out_*`` after one cycle whether or not the ring took it. Found by
       ``+test=config``.
     - medium
     - The word stays offered until taken. ``cfg_out_ready`` enables the output registers through one
       gate, as a written exception to the rule that every input drives one register.
     - fixed
     - ``+test=config``
   * - 7
     - The fill at the first data frame was 49 words against the target of 72, because the reader
       delivers its first word 22 cycles after its release. Found by ``+test=start``.
     - medium
     - The mapper releases the reader 22 cycles earlier. The fill is now 69 at the first data frame.
     - fixed
     - ``+test=start``
   * - 8
     - Counted with the hold and conversion registers of the crossings and the reader's own latency, the
       deskew budget is 78 entries, so the overflow-free skew is 434 blocks, below the reader's 448-cycle
       wait. Found in the revision of the specification to the design as built. The skew sweep then saw
       the first overflow at 429.5 core periods, because the count takes every synchronizer at its
       shortest and each macro fills at 128 rows of its own. It also saw skews past the wait align after a
       restart of the search, which finds the earliest PHY's mark up to 21 cycles late, and overflow from
       449.5 without any marker gap.
     - medium
     - The reader's wait is lowered to 404 cycles (429 less the 21 cycles of a restarted search and 4 of
       margin). A skew up to 403 core periods aligns at every search, and the largest skew that aligns at
       all is 424 in the sweep.
     - fixed
     - ``+test=skew`` at 402.75 core periods with the latest PHY's marker gap in the first round after
       each of its marks and a realignment (no overflow), at 462.75 while aligned (overflow flagged,
       realignment), at 406.75 (skew alarm, no overflow) and at 430.75 (skew alarm, never aligns), and
       the skew sweep (``tb/skew_sweep.sh``) with the built wait and with 448
   * - 9
     - The synthesized cells came to 88,057 against the estimated 80,000, and placement on the planned
       outline reached 79.4% utilization against 66%.
     - medium
     - The outline was refit to the measured cell area of 15,585 um2 (die 159.354 x 206.550 um).
     - fixed
     - first synthesis, placement trial on the planned outline and placement on the refit outline
       (66.1% to 66.3%)
   * - 10
     - Placed ``clk_core`` setup missed on the reader's round compare, the config read and the header
       store select (-14.1, -17.3 and -16.5 ps), and placement repair traded the reader's round logic
       to RVT.
     - medium
     - The round difference, the config read value and the store select are registered a cycle
       earlier, and RVT is barred from placement repair. Placed setup on the last RTL is +19.7 ps with no
       failing endpoint.
     - fixed
     - placement on the refit outline with RVT barred, and the placement of the last RTL
   * - 11
     - The receive unit updated five calendar bits per overhead frame by a variable-offset slice, which
       Yosys writes as a window from a negative offset. Simulated as synthesis reads it, frames 1 to 3
       took random bits and the reader built a list of 27 slots instead of 77. Found by the baseline of
       the sign-off mutant check.
     - high
     - Four fixed slices, and every table read in range by construction (lint is clean).
     - fixed
     - sign-off mutant check baseline (``+test=workload`` on the RTL as Yosys reads it)
   * - 12
     - A group that aligned between the mapper's position-384 sample and the frame start committed Cm 0
       and released the reader a frame early, so a deskew buffer overflowed and the first data word
       after a core reset was a zero word. Found by the coverage build of ``+test=resets``.
     - high
     - A start uses only a frame result sampled while aligned.
     - fixed
     - ``+test=resets`` and ``+test=start``
   * - 13
     - At overhead spacings below the 448-cycle wait, one PHY's stale mark timed out while another caught
       up, in rotation, so the group never realigned after a relock. Found by ``+test=lock`` with seed 3.
     - high
     - A timeout drops every waiting mark and sends every PHY back to the backlog skip.
     - fixed
     - ``+test=lock``, seeds 1 to 8
   * - 14
     - The macro script read each channel register's bank from names that the database escapes, so
       every deskew register fell to a split by name order and banks 2 and 3 had write registers in the
       pair 0 channel. Global routing overflowed across the deskew columns (11,853 tracks). Found by
       counting the nets across the column.
     - high
     - Channels hold the registers wired to their own pair's macro pins, found through the nets. M5 to
       M7 are derated less in global routing. Overflow fell to 12 tracks, and detailed routing ends
       clean.
     - fixed
     - floorplan check (fails on ``tests/cases/channel_wiring.def``) and runs/route_signoff.rst
   * - 15
     - 1,185 fixed-spacing markers at the pin edges of the bank 2 and elastic buffer macros, whose pin
       columns lay within 5 nm of an M5 track. Found by the first detailed route.
     - high
     - Each macro takes the nearest site that puts its pin column off the M5 tracks.
     - fixed
     - router and sign-off routing and DRC checks, 0 violations
   * - 16
     - 19 input ports reached logic with no buffer, and the macro clock tap buffers shared their names
       with their nets, which stopped every check that reads the routed netlist. Found by the first full
       sign-off run.
     - medium
     - Port buffers after the scan stitch, kept from repair, and tap buffers named apart from their
       nets.
     - fixed
     - sign-off electrical, parasitics, equivalence and gate-level simulation checks
   * - 17
     - Shift-mode hold failed on 551 endpoints (-68.6 ps at FF), because the five trees were balanced only
       against their own clocks and ``clk_test`` reached the muxes with a 60 ps slew. Found by the first
       full sign-off run.
     - high
     - ``clk_test`` is buffered and delayed into each mux until the trees arrive together in shift mode,
       and hold is repaired in both modes after the tree and after routing.
     - fixed
     - sign-off slack in both modes at SS, TT and FF
   * - 18
     - Static IR drop of 4.7% against 3%, two thirds of it in the M8 and M9 grid. Found by the first full
       sign-off run.
     - high
     - M8 and M9 straps of 2 um every 6 um (1.6 um every 16.2 um before).
     - fixed
     - sign-off IR, 2.0%
   * - 19
     - 13 pins of the scan_en tree at 325.7 ps against the 320 ps slew limit at SS, which the router's
       estimate had met. Found by the sign-off run on the frozen RTL.
     - medium
     - The scan_en tree is built by a script right after stitching (leaves of 24 consecutive flops of a
       chain, one branch per chain region) and kept from repair. Repairing slew and capacitance 10%
       inside the limits had made it worse (run route-slew-margin).
     - fixed
     - sign-off electrical check (runs/closure.rst)
   * - 20
     - The scan_en tree that repair builds has nets of up to 163 pins, above the scan shift script's own
       fan-out rule of 64. Found by that script.
     - low
     - The designed scan_en tree has at most 24 loads a leaf.
     - fixed
     - ``make scan-check`` on the final layout (runs/closure.rst)

   * - 21
     - Hold buffers at 5.54% of cell area against 6%, most of them padding: the router's hold repair
       kept slack in hand at ends that met the margin (2,301 buffers for 17 ends after routing), the
       repair after global routing padded on estimated wires, and the tree stage repaired on placement
       wires that read hold 15 to 24 ps worse than the routed ones. Found by counting the buffers by
       the pin they serve.
     - medium
     - Only ends under the margin get buffers, no repair on global routes, the tree stage mends only
       misses beyond 15 ps and the post-route repair takes every end to 6 ps. 1.80% on the frozen
       RTL's layout.
     - fixed
     - area check of the routed layout (runs/closure.rst)
   * - 22
     - The inverted ``test_mode`` that synthesis shares between the five clock muxes and the reset
       bypasses was driven by one INVx1 over 142 um, 335.8 ps of slew at SS, because case analysis holds
       it constant and repair never sees it. Found by the sign-off electrical check on the first layout
       with the scan_en tree.
     - medium
     - Each test_mode net with more than four loads gets a buffer of its own after global placement.
     - fixed
     - sign-off electrical check
   * - 23
     - An overhead block at the fourth receive edge after a receive reset is taken but never counts
       towards lock, because the settings refresh about eleven edges later restarts the search. Found
       by ``make reset-runs`` (reset_access).
     - low
     - A new spacing no longer restarts the search of a unit that holds a single candidate. The refresh
       moves that candidate's next overhead by the difference of the spacings, so the block at the fourth
       edge is the first of the three hits. Only the lock state and the count to the next overhead of
       each receive unit take new next-state logic.
     - fixed
     - ``make reset-runs`` (reset_access), 290 of 290 cases pass
   * - 24
     - The sign-off mutant check left two survivors: the enable of a receive unit's CR register stuck
       at 1, so that CR is taken from words with ``pcsN_valid`` low, and the deskew buffer's
       ``read_clear`` stuck at 0 in the clear of the round count's hold register.
     - low
     - ``+test=switch`` now offers CR on the fourth PHY only in a word with ``pcsN_valid`` low ahead of an
       overhead, with its next two overheads corrupt, while the other three request. Taken, that CR
       completes the request and moves Cm off the rate. No test can kill the second. Its clear of ``round_gray_hold`` only
       matters at the first core edge after ``read_clear`` falls, and by then the synchronizer that feeds
       it holds 0 after a core reset (both share the core reset) and after a receive reset (the round
       count and ``rx_in_reset`` leave two-flop synchronizers on the same core edges, and a core edge
       falls between any two receive edges). A model check of the deskew buffer and its synchronizers
       beside a mutated copy, every input free, proved ``round_count`` equal in every cycle under that
       clock relation (abc pdr, ``make mutant-proof``, tests/mutant_proof) and finds a difference at
       step 19 without it (``make mutant-proof-bad``).
     - fixed (CR); open (the hold register, proved to change no output)
     - ``+test=switch`` and the sign-off mutant check
   * - 25
     - Release 1.0 signed off hold at +3.8 ps at FF in shift mode, and the chip's flat timing reads a
       block's hold 4 to 6 ps worse than the block alone.
     - medium
     - The ECO of release 1.1 repairs hold with a margin of 15 ps in both modes. Sign-off reads 12 ps
       as 7.5 ps at a synchronizer's first stage in shift mode, so 12 was not enough (runs/eco.rst).
     - fixed
     - signoff-1.1: hold at FF +13.4 ps (func) and +11.8 ps (shift), two goals of 8 ps
   * - 26
     - The hold buffers that release 1.1 adds on the configuration inputs leave them 4.8 ps of setup at
       SS against their 350 ps budget, and 3.2 ps with the budget's port driver in the views.
     - low
     - Release 1.1: none. Release 2.0 fixes the cause. The inputs' capture registers were clocked at the
       mean arrival that the budgets count from, their minimum input delay is 0 ps, the clock paths to
       them share nothing with the reference pin, so OCV was not taken back, and the pin-to-register wire
       is about 11 ps at FF: they needed about 40 ps of hold. The flow now hangs the 35 registers that the
       north inputs reach on an early branch of the clock tree, 70 ps ahead of the mean at SS and listed
       as a timing offset in the skew schedule, and the config unit's output registers load only while
       empty, so that ``cfg_out_ready`` reaches ``cfg_out_valid`` alone instead of 34 registers through a
       wide enable.
     - fixed
     - signoff-2.0 (setup at SS, hold at FF), ``make skew-report`` (the branch's offset and slack) and
       ``make views`` (port margins with the budget's driver)

.. list-table:: Review of the deskew change
   :header-rows: 1
   :widths: 4 30 8 30 8 20

   * - 
     - failing case
     - severity
     - fix or reason
     - status
     - covered by
   * - 1
     - After a restart of the search the backlog skip leaves each head up to 21 entries behind its
       writer. The age makes up for that on the earliest PHY only. A fully equipped latest PHY's mark is
       then found 13 to 23 entries after its write, that lateness adds to the wait, and a skew that the
       specification aligned at every search runs the wait out: ``skew_alarm`` in each overhead frame
       and realignment many frames later. Run restart-2 confirmed it: with a fully equipped latest PHY
       the search missed ready frames from a group skew of 411.5 core periods, and the group raised
       ``skew_alarm`` 3 to 18 times and aligned 8 to 35 overhead frames after the restart, once a marker
       gap had lowered the skew, or not in the window. The same PHYs' misses from reset have this cause
       too: where the marker gaps put the first written frame above 428 its search times out as it
       must, and every later search is a restarted one, which found the latest mark 22.9 to 28.9 core
       periods after its write (about 10 at once).
     - high
     - None in release 2.0. The fixes read (counting the wait as the difference of the two PHYs'
       discovery times, skipping the backlog to within one or two rows, a longer timeout for a lone
       mark) each change what the reader counts and its pacing, and need a new sweep, review and
       implementation. The specification and the interface now give the range as built: 409.5 core
       periods at every search. Release 2.1 lets the skip go on to within two rows of the writer, a
       change in metal, which moved the first miss to 423.5 (review of the restart fix, finding 1).
     - open, reduced in 2.1
     - ``make eco-restart-skew`` (groups ``late20`` and ``late17``, failing cases listed under
       ``restart_skew``)
   * - 2
     - The age counts entries, not time. (a) A restart during the earliest PHY's 20-block marker gap,
       and (b) an earliest PHY with few slots, could make the wait too short and let a skew above 433
       align. (c) The age reads up to three entries high, so a restart just after the earliest mark can
       time a skew of 426 to 428 blocks out once.
     - medium
     - (a) and (b) were not reproduced: the ``gap`` cases (440 to 455 blocks, restart 44 and 56
       periods after the earliest mark) and the ``slow1`` cases (600 blocks, earliest PHY of one slot)
       never aligned. (c) was reproduced: a PHY map restart 0 to 16 blocks after the earliest mark
       missed the frame of the restart at group skews of 421.5 to 427.5 core periods, raised
       ``skew_alarm`` once and aligned one or two frames later (run restart-2). None, as for finding 1;
       the interface gives the outcome. A probe in release 2.1 found another cause for (c): the marks
       already written are never taken, because the restart's backlog skip passes them, and the frame is
       missed at any skew (review of the restart fix, finding 2). A lower age (candidates B and D of
       release 2.1) let a ``gap`` case align at 434.75 and was not built.
     - open (c)
     - ``make eco-restart-skew`` (groups ``gap``, ``slow1`` and ``phase``)
   * - 3
     - The specification's Crossings section still gave the read row pointer a hold and a conversion
       register on the receive side, and its tolerated-skew text put the largest skew that can align
       after a restart at about 434 core periods, where the interface says that 434 never aligns.
     - low
     - The Crossings section names the read row pointers as converted straight from their
       synchronizer, and the text gives about 433, the sweep's 432.5.
     - fixed
     - no run; the corrected text
   * - 4
     - The deskew buffer's assertion of the read row pointers' step (at most five rows a receive cycle)
       might fire after a core reset, when the synchronized pointer jumps to zero.
     - low
     - Not reproduced: a core reset at 16 phases of each receive clock never fired it and the step rule
       held. No bad input was run for the step counter of the test.
     - closed
     - ``make core-reset-phase``, 64 of 64 cases

The review read the read pointer's crossing with one register fewer at the receive clock's +/-100 ppm,
a realignment after an overflow, a mark mismatch and a PHY that is not ready, the age at receive and
core resets with a wrapped row distance and a head distance of 0 and 1, scan shift with ``test_mode``
and ``scan_en``, the receive unit's change of a single candidate under a new spacing, the pairing of
marks of different frames, and the budget and tolerated-skew arithmetic, and found no fault in them. It
did not simulate; the runs of the table were made afterwards.

.. list-table:: Review of the restart fix (release 2.1)
   :header-rows: 1
   :widths: 4 30 8 30 8 20

   * - 
     - failing case
     - severity
     - fix or reason
     - status
     - covered by
   * - 1
     - The skip now stops with the head one or two rows behind the writer as the core sees it, so up to
       about seven written entries stay ahead of the head. A fully equipped PHY writes one entry a cycle
       and the search reads one, so that backlog stays until a marker gap. A fully equipped latest PHY's
       mark is still found later than after a reset, and a frame from about 423.5 core periods can miss
       its search after a restart, raise ``skew_alarm`` and align once a marker gap has lowered the skew.
     - medium
     - None in metal. Run restart-3 measured it: 6 of 72 ``late20`` cases missed one to five ready
       frames at 423.5 to 427.5 core periods, and 2 of 24 ``late17`` cases one at 427.5. The candidates
       that went further (run record "Release 2.1", section Candidates) either align skews that must not
       align or need about 1,000 new cells, and the largest of them still missed at 427.5. Reaching 428
       needs a search that catches up faster than one entry a cycle once the skip ends.
     - closed in release 3.0 (row search)
     - ``make eco-restart-skew`` (groups ``late20`` and ``late17``, failing cases listed under
       ``restart_skew``)
   * - 2
     - A restart of the search after the earliest PHY's mark was written skips that mark with the backlog,
       so the frame of the restart cannot align at any skew: the others time out and raise
       ``skew_alarm``, and the group aligns a frame later. The fix moves the edge by three rows.
     - medium
     - None in metal: a skip that keeps marks would read four mark flags of each PHY a cycle. Run
       phase-probe measured a change of the PHY map 8 to 40 blocks after the earliest mark at skews of
       300 and 400 blocks: the frame of the restart was missed in every case, on release 2.0 and on the
       fix alike. Release 2.0's documents gave the miss only from 421.5 core periods because the
       ``phase`` group ran only 426 to 428 blocks. The group now runs 300 and 400 too, and every such
       case is listed.
     - closed in release 3.0 (row search)
     - ``make eco-restart-skew`` (group ``phase``)
   * - 3
     - The patch edits the reader's RTL, which release 2.0 froze.
     - low
     - The patch stands in eco/ and make applies it to a copy. rtl/ holds release 2.0's RTL, and ``make
       flow`` still builds release 2.0's layout.
     - closed
     - ``make eco`` (run eco-2.1)
   * - 4
     - The specification, the interface specification and the known limits still gave release 2.0's skip
       distance, lateness and ranges. The new comment did not say why the band is read from the age
       register.
     - low
     - Texts restated from runs restart-3 and phase-probe. The comment says that the band is decoded
       from the age register so that the change fits on spare gates.
     - fixed
     - no run; the corrected text

The review worked through the rows that a skip releases (the head in each of the four macros, each
macro's write pointer synchronized on its own, a skip right after ``check_drop`` or ``drop_mark``, the
pointer wrap at 128 rows and the distance one cycle old), the band's decode over all 256 distances
(equal to three to five rows, never together with ``skip_far``, zero in reset), core and receive resets
in mid-round, a marker gap of the earliest PHY, a PHY of one slot, the +/-100 ppm clocks and scan shift,
and found no fault in them. A distance of two rows for a skip would release unwritten rows. It did not
simulate.

.. list-table:: Review of the row search (release 3.0)
   :header-rows: 1
   :widths: 4 30 8 30 8 20

   * - 
     - failing case
     - severity
     - fix or reason
     - status
     - covered by
   * - 1
     - The mark toggle and the mark's row pointer changed at the same write edge and crossed in separate
       synchronizer flops, so the core could see the row a cycle before the toggle. The search then
       read a fresh mark with the previous mark's clock (saturated at 511), dropped it as stale, and the
       frame was lost without ``skew_alarm``; at 0 ppm this could repeat every frame. In the other order
       the timer started a cycle high and a skew of 428 was lost.
     - high
     - The toggle flips a receive cycle before the row pointer steps, so the core sees it three to five
       cycles ahead of the row whichever way each flop resolves, and the reader's clock of the newest
       mark stays at zero for four cycles after the toggle. The figure is then never above the time
       since the row arrived and at most two cycles below it.
     - fixed
     - no run: the simulator's synchronizers resolve at once, so no RTL run can show the race. The
       restart runs pass on the fixed RTL (run restart-3.0)
   * - 2
     - The row figure of the age counted the rows written after the mark's row, which the mark's own
       write batch of four entries can already fill. A mark at macro 3 followed in the same write by
       three entries of the next row started its timer up to four cycles high, so frames at 426 to 428
       could be lost with ``skew_alarm`` and marks from a true age of 424 dropped as stale.
     - medium
     - The row figure leaves out the row after the mark's: four entries for each row of macro 3 from
       the second row after the mark's on. Rows beyond that come from later writes, so the figure stays
       at or below the cycles since the mark arrived.
     - fixed
     - no directed run builds the lane of the first mark; the restart runs pass (run restart-3.0)
   * - 3
     - After a realignment the search must first read the latest PHY's unread last round, 20 to 40
       entries, before it reaches that PHY's mark. A realignment in the last ten or so cycles before the
       latest mark therefore finds it late, and a frame from a skew of about 418 core periods is lost,
       with ``skew_alarm`` when the earliest mark is held first and without it when that mark is found
       stale.
     - medium
     - Measured on the block, the late find exists but loses no frame. A restart up to 11 cycles after
       the latest PHY's overhead at its port takes that mark as it reaches the reader, 27 or 28 cycles
       after the edge, and later restarts take it up to 13 cycles after it arrives. Every frame of 428
       core periods or less was kept when the restart came less than 441.0 core periods after the
       earliest PHY's overhead at its port. Later restarts lost it without ``skew_alarm``, from an edge
       between 441.0 and 446.2 that follows the clock phases, because the earliest mark, dropped by the
       restart and found again after its own PHY's unread entries, was older than the wait. A candidate that holds the timeouts while a PHY without a mark still reads
       two or more rows behind its writer (140 cells and 5 registers more at synthesis) lost exactly the
       same cases, so nothing is fixed. The limit is restated with the measured edge in the
       specification (section Known limits).
     - closed by run
     - ``make realign-window`` (section Realignment window, run window-3.0: 946 cases, the lost ones
       listed under ``realign_window``)
   * - 4
     - The specification still held a placeholder for the run figures, the known limits described the
       restart of release 2.1, and the age's shortfall was given as four cycles in one place and five
       entries in another.
     - low
     - Texts restated for release 3.0 with the bounds of findings 1 and 2, and finding 3 added to the
       known limits.
     - fixed
     - no run; the corrected text
   * - 5
     - A branch of the age could never be taken, and two combinational selects kept register names.
     - low
     - The branch went with the simpler row figure of finding 2, and the selects are named
       ``probe_mark`` and ``probe_header``.
     - fixed
     - lint
   * - 6
     - Found by the new ``lategap`` restart cases, not by the reading: a realignment that the group
       recovers within the same ODU frame, before the mapper's run at position 384, let that run
       prepare ``Cm_ff`` from a fill that the realignment had just emptied. The next commit sent 475
       instead of 0, and the frame after it underflowed the elastic buffer for one cycle. Earlier
       releases never recovered within a frame after a restart, so the mapper's start rule was not
       reached this way.
     - medium
     - The mapper prepares a value only in a frame that began aligned, so the commit after a
       realignment sends 0 as the interface specification states (section Start and realignment).
     - fixed
     - ``make restart-skew`` (group ``lategap``, ph2 and ph3 at 428 blocks failed before the fix)

   * - 7
     - Found by the mutants check of release 3.0: mutant 109 (the row compare of row 90's tag write in
       PHY 3's buffer stuck at 1) survives. When macro 0, 1 or 2 writes row 90 while macro 3 writes row
       89, it copies row 89's macro-3 tag over row 90's. That entry is still unread only when macro 3
       holds all 128 rows, and then the next write of macro 3 overflows and the group realigns, so the
       wrong tag reaches the ports only if the writer pauses long enough for the reader to release the
       entry first.
     - low
     - A step of the lock run builds the case from the ports. After a core reset timed so that port 3's
       write batches begin with macro 1, ports 0 to 2 and the framer pause in mid-round while port 3
       writes on until macro 3 holds all 128 rows, and port 3 stops after the batch that writes macro 3
       at row 89 beside row 90 of the other macros, in a lap whose tags at rows 89 and 90 differ. The
       reader then reads row 90, and every block is checked. The mutant fails the run with a corrupted
       block of port 3, and the RTL passes. The step rests on the write side starting at the first
       mark after a core reset and on one PCS word making one write batch, so ``make full-macro`` runs
       the lock run with the probes and fails unless the probe saw the write beside an unread row of
       another tag. With the round start moved one round later the probe check failed and the mutant
       was no longer caught.
     - fixed in the testbench
     - the lock run of the sign-off bench (mutant 109 fails it, seen with the mutant rebuilt in a copy of
       the RTL and with the sign-off mutant's own netlist) and ``make full-macro``
   * - 8
     - Seen in a bounded run of that model, not on the block: a core reset released within about two
       receive cycles of a receive reset reaches the receive side late, because its synchronizer is held
       in reset by the receive reset, so the write side is cleared after the read side has left reset.
       With the model's looser release rule the read pointer ended a row ahead of the write pointer.
     - low
     - None needed on the block. A receive unit writes no entry until it has locked again, at least three
       overheads after its release, so the write side's second clear never meets a written row, and a
       read side that leaves reset first holds write pointers of zero. The model let the write side write
       at once. The specification states the release rule as built (section Resets).
     - closed by run
     - ``make reset-together`` (run reset-together-3.0: 325 of 325 cases, every offset from 8 receive
       cycles before to 8 after, for each PHY and all four, with the row check of every buffer); its bad
       input, a write side that the core reset does not clear, fails the row check

The review read the requirements, the specification and the change to the three files of the reader, the
buffer and the top, and worked through a restart one row before and one row after the earliest mark, a
restart in a marker gap, two restarts in a frame, a receive reset in mid-round, a core reset, the toggle's
resets on each side, a PHY of one slot and of none, the window at the writer's row, a row whose macros'
pointers cross in different cycles, the 8-bit and 10-bit wraps, the +/-100 ppm clocks, scan shift, the
frame-end mark check from the row read, the stale rule and its suppressed alarm, and whether a written
mark can still be passed. It found no further fault in them. It did not simulate, and it did not examine
the timing and area of the new logic, short test spacings in depth or ``LANES`` below 4.

Findings 3, 7 and 8 were then run on the block with release 3.0's RTL (run record Resets together and the
realignment window): the resets released together at every offset up to 8 receive cycles
(``make reset-together``), restarts at every core cycle from 40 before to 45 after the latest PHY's
overhead at its port (``make realign-window``) and a lock run that fills macro 3 (``make full-macro``).
None of them found a fault of the block, so no RTL change followed and there was no patch to review.

.. list-table:: Faults seen at the ports after release 3.0
   :header-rows: 1
   :widths: 4 30 8 30 8 20

   * - 
     - failing case
     - severity
     - fix or reason
     - status
     - covered by
   * - 1
     - At overhead spacings of 201 blocks and below, marks of different frames paired, or the group never
       aligned again. A mark read from a backlog was timed by a lower bound (the rows written after it,
       or the cycles since the PHY's newest mark) that could fall short by whole frames, and the wait of
       429 cycles held marks four frames apart with the same frame index. Seen: no alignment for 2,000
       framer frames after a 30-frame receive reset of one port at 201 blocks with one slot a port;
       frames four apart paired after three missing overheads at 201 blocks and after one port left
       reset four frames early at 81 and 101 blocks, with interleaved data and no event.
     - high
     - The reader latches the macros' row counts at each mark toggle and takes only each PHY's newest
       mark, releasing older ones, and the wait is 40 cycles a round where that is shorter than 429
       (specification, sections Deskew reader and Deskew and the tolerated skew).
     - fixed
     - ``+test=marks`` (its second part, short_spacing: five steps fail on release 3.0 and pass) and
       ``make short-skew`` (32 runs at 81 to 841 blocks, skews to just under half the spacing)
   * - 2
     - A realignment during the 58-cycle arithmetic from position 384, aligned again before it ended,
       committed the Cm of the run that began before it (62 to 246 in the cases seen), released the
       reader in that frame and underflowed the elastic buffer. The run at position 288 had the same
       cause.
     - high
     - ``sample_known`` is held at 0 while the group is not aligned, so the run's result does not count
       and the commit after the realignment is 0.
     - fixed
     - ``+test=start`` (its second part, realign_commit: eight cases, a change of ``phy_map`` taken 5 to 8
       cycles after the position-384 request; all fail on release 3.0 and pass)
   * - 3
     - The deskew overflow bits of ``phy_status`` read the write side's flag, which clears at the next
       mark, so a poll every 30 cycles saw the bit set for 150 to 900 cycles and then clear without a
       reset.
     - medium
     - A register in the config unit holds each bit until a core reset.
     - fixed
     - ``+test=config`` (its second part, overflow_held: three cases of a 3,000-cycle framer stop; all
       fail on release 3.0 and pass)

The change of these three faults was read against the requirements, the specification and the three RTL
files (review of the release 3.1 change):

.. list-table:: Review of the release 3.1 change
   :header-rows: 1
   :widths: 4 30 8 30 8 20

   * - 
     - failing case
     - severity
     - fix or reason
     - status
     - covered by
   * - 1
     - Below 221 blocks the wait is two spacings less two cycles, so a group skew above two spacings
       can pair marks four frames apart: at 201 blocks with 420 blocks of skew, and at 81 blocks with
       172, the group aligned on frames four apart without ``skew_alarm``.
     - medium
     - None in the RTL. The frame index counts four frames, so a skew near four frames cannot be told
       from a short skew the other way. A check on the spread of the heads' ages would move the edge but
       not remove it below 127 blocks. The block holds a group skew of less than half the spacing at
       these spacings, and the specification states the limit (section Known limits).
     - open (known limit)
     - probe runs of ``+test=short_skew`` at 201/420 and 81/172
   * - 2
     - At 81 blocks, skews from 100 to 156 core periods aligned from power-up but not again within ten
       frames of a 3 to 5 frame receive reset, with sets whose frame indices lay two apart and no
       ``skew_alarm``. Release 3.0 failed the same way at 100 and 172.
     - low
     - None. Such skews are beyond half the spacing. Since release 3.2 a skew of about one spacing or
       more does not align at these spacings at all (specification, section Known limits).
     - open (known limit)
     - probe runs of ``+test=short_skew`` at 81 blocks
   * - 3
     - The documents cited runs on release 3.1 that had not been made, and a statement on which frame a
       restart aligns on had no run behind it.
     - medium
     - The runs were made and recorded (run record Release 3.1). The statement rests on the restart and
       realignment window runs, whose judgement is whether the frame of the restart is kept.
     - fixed
     - restart-3.1, window-3.1, sweep-3.1
   * - 4
     - The specification gave the toggle both as a receive cycle ahead of the mark's row and as arriving
       with it, gave an older mark as older than the wait (false below 429 blocks, where the wait is
       longer than a frame), and kept sentences of the old search.
     - low
     - Restated: the toggle comes three to five cycles ahead of the row, the age counts from four cycles
       after it, and an older mark is released because it is a frame or more older than the newest.
     - fixed
     - no run; the corrected text
   * - 5
     - Each older mark that a search releases sets the stale flag, which mutes ``skew_alarm`` for every
       mark then waiting, also of a newer frame, while the specification limited the muting to the
       stale mark's frame.
     - low
     - None in the RTL. The reader cannot tell which frame a waiting mark belongs to. The specification
       now states the muting as built (section Deskew reader). No missed alarm was shown.
     - open
     - no run
   * - 6
     - A head's wait stands still for the four or five cycles of each failed check of a set, which
       could erode the margin of the rule on marks four frames apart at a skew just under the wait.
     - low
     - None. At 81 blocks, skews of 148 to 156 showed no wrong pairing.
     - open
     - probe runs of ``+test=short_skew``
   * - 7
     - Found by the mutants check on release 3.1's RTL: mutant 106 (``window_stale_q[0]`` stuck at 0
       where a newest mark is judged fresh) survives, so no sign-off run made PHY 0 find its newest mark
       only after it was older than the wait.
     - low
     - The skew run ends with a late restart. PHY 0 is earliest and fully equipped, the others 404 to
       424 blocks behind, and a change of the PHY map 448 core periods after PHY 0's overhead reached
       its port restarts the search. The frame must be lost, the group must align at the next frame
       without ``skew_alarm``, and checked data must follow. The mutant aligned on the lost frame. Only
       writes from 430 to 467 core periods reach the rule in this set-up, and a write outside that
       range would pass on both without a sign at the ports.
     - fixed in the testbench
     - the skew run of the sign-off bench (mutants 29 of 30 and 20 of 20, survivor 21 only)

The review worked through the newest-mark test with the toggle and the row pointers resolving either
way, a PHY of no slot and of 20, the 8-bit row wrap, receive and core resets with and without a toggle
change, overflow and the write side's drop, a toggle between the probe and the result, the wait against
``oh_rounds``, ``sample_known`` at a realignment in the cycle of a run's start, during a run and at the
run at position 288, and the held overflow bits across receive resets. It found no fault in them. It ran
the sign-off tests of the testbench and 56 short-spacing runs at 81 to 841 blocks. It did not simulate
``LANES`` = 2, marker gaps at short spacings, the run at position 288 or a restart sweep with a backlog,
and did not examine scan or the timing of the new compare logic.

.. list-table:: Faults seen at the ports after release 3.1
   :header-rows: 1
   :widths: 4 30 8 30 8 20

   * - 
     - failing case
     - severity
     - fix or reason
     - status
     - covered by
   * - 1
     - At short overhead spacings a PHY that became ready after the other three could leave the group
       unaligned for good. A head that waited was kept when its PHY's next mark arrived, so the others
       held heads two frames behind the returning PHY's first mark, the set was dropped whole, and the
       same set formed at every frame. Seen: no alignment for 200,000 core cycles after a receive reset
       of the earliest PHY at 201 blocks (67 blocks early) and at 101 blocks (28 blocks early). Also
       reported, and not reproduced by the testbench, which saw release 3.1 align at most one frame late
       there: alignment only after about 70 frames with ``skew_alarm`` after a change of ``oh_spacing``
       from 401 to 101 blocks at a skew of 2 blocks.
     - high
     - A waiting head is released as soon as its PHY's mark toggle announces a newer mark, by the row
       test that a search applies to a mark it takes (specification, section Deskew reader). No register
       is added.
     - fixed
     - ``+test=marks`` (its third part, head_release: the eight receive resets at 201 and 101 blocks fail
       on release 3.1's RTL at seeds 1 to 12 and every step passes on the mend; the change of
       ``oh_spacing``, the reset at 81 blocks and the map change pass on both, because release 3.1
       aligned there within the two frames that the test allows)

The change was read against the specification and probed by simulation on both RTLs (review of the
release 3.2 change):

.. list-table:: Review of the release 3.2 change
   :header-rows: 1
   :widths: 4 30 8 30 8 20

   * - 
     - failing case
     - severity
     - fix or reason
     - status
     - covered by
   * - 1
     - ``+test=lock`` hit its watchdog on the new RTL. Its full-macro step aligned the group with port 3
       380 blocks ahead at 261 blocks, 1.46 spacings, which no longer aligns: every set paired
       neighbouring frames and flagged ``mark_mismatch``.
     - high
     - In the testbench: the group aligns with port 3 120 blocks ahead, and the lead is raised to 380
       blocks while aligned. The framer waits 40 cycles after the first port stops, so that the reader
       reaches the round start below the fill's high mark.
     - fixed in the testbench
     - ``+test=lock`` and ``make full-macro`` (overwrite seen by the probe, both RTLs, seeds 1 to 3)
   * - 2
     - ``make short-skew-bad`` passed its bad input, a reader that takes any mark as the head, because the
       head release then gives the older head up at the next mark.
     - medium
     - The bad copy also keeps a waiting head past its PHY's next mark.
     - fixed
     - ``make short-skew-bad`` (data error at 81 blocks, and the missing log)
   * - 3
     - No test of the project failed on release 3.1's RTL: ``make short-skew``, ``+test=marks`` and the
       other sign-off tests passed on it. The review's probe reset the earliest PHY while the others lag
       at 81 to 421 blocks: on release 3.1, 30 of 252 runs never aligned again and 12 aligned only after
       1.3 to 1.65 spacings; on the new RTL all 252 aligned within 0.63 spacings without a timeout.
     - medium
     - The head_release part of ``+test=marks``. ``make short-skew`` still resets only the fully
       equipped PHY, not the earliest.
     - fixed (test), open (short-skew)
     - ``+test=marks``; the review's probe runs
   * - 4
     - At spacings up to 421 blocks a head now always gives way to its PHY's next mark before the wait
       ends, so a skew beyond the range no longer times out and raises no ``skew_alarm``; it shows as
       ``mark_mismatch`` at every frame. At 421 blocks a skew of 440 raised 26 alarms before and none
       now, and at 441 blocks 26 in both.
     - medium
     - None in the RTL. An alarm on a release would also fire while a returning PHY's write side waits
       for its next mark. The interface specification and the specification state it (sections Skew and
       Known limits).
     - open (known limit)
     - the review's probe runs; run limits-3.2
   * - 5
     - The new compare sits on the path from ``head`` through a 4:1 select of ``newest_rows`` and an 8-bit
       subtract into ``drop_mark``, which drives ``release_row``, ``head``, ``probe`` and the wait
       timer. The reader synthesized alone at 640 ps showed a path from ``head`` to ``wait_time`` at 3.3
       ps of slack.
     - medium
     - None. The block's layout meets setup at SS with +32.5 ps (section on release 3.2 in the run
       record). A registered compare passed the same probes in a copy.
     - closed by run
     - run signoff-3.2
   * - 6
     - The commit of the change and the documents of its day described the old wait, and gave 429 blocks
       as the spacing from which nothing changes, where the first spacing above 421 is 441.
     - low
     - The documents were restated.
     - fixed
     - no run; the corrected text

The review worked through a head taken in the toggle's cycle and one or two cycles after it, the 8-bit
row wrap, receive, overflow and core resets with ``newest_rows`` from before, a toggle for a mark that is
not written, a failed check that keeps heads, marker gaps and ``LANES`` = 2. It found no case in which a
head is released wrongly. It ran the restart, realignment window, reset-together and core-reset runs, a
change of ``oh_spacing`` at 81 to 421 blocks (16 cases, the same on both RTLs) and restarts by a change of
the PHY map at 81, 201 and 421 blocks (141 restart points each, the same take cycle and outcome on both).
It did not examine the full layout, scan or equivalence, ``make calendar-switch``, marker gaps at the
specified spacing, or clocks other than 0 ppm in most short-spacing probes.

Directed runs
-------------

Eight sets of runs, one more lock run and a set of measured runs go beyond the twelve sign-off runs of the testbench. They build
the same testbench top with the RTL of the design description and run in four states, or from a random start of every register
and macro word of the block. Each run prints one line per case, ``case NAME: PASS`` or ``case NAME:
FAIL`` with its reason and figures, and a count line. A set passes only when its failing cases are
exactly those that ``signoff/pending`` lists under the set's key. A failing case that is not listed, a
listed case that passed or did not run, a run that exits with an error or prints no ``BENCH PASS`` line,
and a missing or doubled case all fail the set. A row of ``signoff/pending`` is the key, one or more case lists
``GROUP:ITEMS``, where the items are names, integers or integer ranges (an integer may be negative, as in
``-32--20``), and then the reason.

Each target but ``make realign-window``, ``make full-macro`` and ``make short-skew`` has an ``eco-`` twin (``make
eco-restart-skew`` and so on) that runs the same cases on the patched copy of the sources that the
metal-only ECO stage builds. Release 2.1 signed off through them. Releases 3.0 to 3.2 carry no patch, so
``make signoff`` runs the targets themselves.

.. list-table:: Directed run targets
   :header-rows: 1

   * - target
     - runs
     - time on 4 cores
   * - ``make calendar-switch``
     - five runs of ``+test=cswitch``, 156 cases
     - 45 s
   * - ``make reset-runs``
     - ``+test=rmin`` and ``+test=racc`` with seeds 1 to 4, ``+test=rcross`` for each transfer kind with
       seeds 1 to 3, 290 cases
     - 12 s
   * - ``make marker-gaps``
     - ``+test=mgaps`` with seeds 1 to 4 at the specified overhead spacing and seeds 1 and 2 at 1,001
       blocks, 6 cases
     - 57 s
   * - ``make restart-skew``
     - ``+test=restart_skew`` at the specified overhead spacing, groups ``late20``, ``late17``, ``gap``,
       ``slow1``, ``phase`` (0 to 40 core periods after the earliest mark, 300, 400 and 426 to 428
       blocks), ``ahead``, ``lategap`` and ``twice``, 309 cases
     - 10 to 13 min
   * - ``make core-reset-phase``
     - ``+test=core_reset``, a core reset at 16 phases of each receive clock, 64 cases
     - 5 s
   * - ``make reset-together``
     - ``+test=reset_together``, the core reset with each receive reset and with all four, released at 65
       offsets, one run per case, 325 cases
     - 2 to 4 min
   * - ``make realign-window``
     - ``+test=restart_skew`` with ``+restart_cycle``, a realignment at every core cycle from 40 before
       to 45 after the latest PHY's overhead, 408 to 428 blocks, 946 cases
     - 25 min
   * - ``make full-macro``
     - ``+test=lock`` with the probes, whose full-macro step must see a write beside an unread row of
       another tag (finding 7 of the review of the row search)
     - 1 min
   * - ``make short-skew``
     - ``+test=short_skew`` at overhead spacings of 81 to 841 blocks, at about a quarter of the spacing
       and just under half of it, two seeds each, from power-up and after a receive reset, 32 runs. It
       passes only when every run aligns and delivers its data in order; there is no pending key
     - 11 s
   * - ``make short-skew-limits``
     - ``+test=short_skew`` at skews from about three quarters of a spacing to four spacings at 81, 101
       and 201 blocks, 12 runs. It measures the known limits and does not judge them; a run without a
       parsed summary line fails it
     - 20 s
   * - ``make calendar-switch-bad``, ``make reset-runs-bad``, ``make marker-gaps-bad``,
       ``make reset-together-bad``, ``make realign-window-bad``, ``make short-skew-bad``
     - the checks fed wrong rows and bad inputs, each of which must fail
     - 0 s, 11 s, 8 s, 3 s, 20 s and a few seconds

The cases watch the block from its ports, except for a probe that is built only for these runs. It
reads the elastic buffer's fill, overflow and underflow and the deskew overflow flags in every core
cycle, and the handshake toggles and write pointers of PHY 1 to time the resets of the crossing runs.

Marker gaps
~~~~~~~~~~~

The skew sweep and ``+test=skew`` put one marker gap into every overhead frame of 1,001 blocks, and
every such run underflows the elastic buffer. ``+test=mgaps`` runs the gaps at the specified spacing,
20 blocks of each PHY in every 16,384 x 20 block times, with 77 slots and the latest PHY at the
testbench's skew limit, over three gap periods. A case fails on any elastic buffer underflow or
overflow, realignment, deskew overflow or data error, and the key is ``elastic_underflow``. The bad
input is the sweep's gap in every frame. The runs and their figures are in the run record Elastic
buffer underflow with marker gaps.

Realignment window
~~~~~~~~~~~~~~~~~~

``make realign-window`` restarts the search of an aligned group by a change of the PHY map and back, as
the ``phase`` group of ``make restart-skew`` does, and places the reader's ``realign`` pulse at a chosen
core cycle against the latest PHY's overhead. Cycle 0 is the first rising edge of the core clock after
the rising edge of the latest PHY's receive clock at which its port samples the word that holds the
overhead. The testbench predicts that edge from the stream's state, counting held words and marker gaps,
and starts the map write 9.5 core periods ahead of the wanted pulse. Each case prints the reference edge,
its prediction and the cycle that the pulse reached, and a case whose pulse misses its cycle fails. The
specification names other causes of a realignment (a PHY that stops being ready, a deskew overflow, a
receive reset, a change of ``oh_rounds``, a mark mismatch and a rebuilt equipped list), and only the map
change is run.

The cases cover cycles -40 to 45 at 408 to 428 blocks in steps of 2, 946 runs. Cycles -40 to 5 span the
last cycles before the latest mark reaches the port and the first after it, and the later cycles reach
past the point at which the mark reaches the reader and the earliest mark's wait runs out. The group
aligns from reset at 400 blocks and is raised to the case's skew while aligned, and the latest PHY
carries 20 slots. Each run draws the receive clocks' phase (-0.96 to 1.60 ns against the latest PHY) and
ppm (-100 to +100) from its seed, skew x 100 + cycle + 50. The periodic marker gaps are left out, because
they move the skew by up to 20 blocks from one frame to the next. A case fails when the group does not
align on the frame of the reference mark, and the reason says whether ``skew_alarm`` was seen. Each case
also prints how long after the earliest PHY's overhead at its port the restart came. The key is
``realign_window``, and ``tb/window_table.py`` prints the lost cycles per skew, the frame's skew at the
ports and the cycle at which the search took the latest PHY's mark.

On the RTL of release 3.0 (run window-3.0) 731 of the 946 cases kept the frame. Every pulse reached its
cycle. The search took the latest PHY's mark 27 or 28 cycles after the reference edge, which is when the
mark reaches the reader, for restarts up to cycle 11. Later restarts took it up to 13 cycles after that,
the most for restarts at cycles 27 to 29, as the search first read that PHY's unread entries. No lost
frame follows from that late find. Every frame of 428 core periods or less was kept when the restart came
less than 441.0 core periods after the earliest PHY's overhead at its port, and frames were lost without
``skew_alarm`` from an edge between 441.0 and 446.2 on, which follows the clock phases. There the
earliest PHY's mark, dropped by the restart and found again after that PHY's own unread entries, is
older than the wait and is discarded as stale. Twelve lost cases at 428 blocks had frame skews of 428.08
to 429.30 at the ports, above the 428 that must align, and 7 of them raised ``skew_alarm``.

.. list-table:: Realignment window, release 3.0 (run window-3.0)
   :header-rows: 1

   * - blocks
     - frame skew at the ports
     - first cycle that lost the frame
   * - 408, 410
     - 405.51 to 409.44
     - 39, 40
   * - 412, 414
     - 409.48 to 413.42
     - 32, 32
   * - 416, 418
     - 413.51 to 417.45
     - 26, 28
   * - 420, 422
     - 417.66 to 421.48
     - 23, 20
   * - 424, 426
     - 421.65 to 425.49
     - 18, 16
   * - 428
     - 425.79 to 429.46
     - -14 (429.30, with ``skew_alarm``), then 13 and from 15

In every row the lost cycles run on to cycle 45, with a few kept cycles just after the first lost one
where the drawn phases put the edge later. A candidate that holds the timeouts while a PHY without a mark
still reads two or more rows behind its writer, and aligns a mark found meanwhile only if it is no
younger than the time that the oldest wait has run over, lost exactly the same cases (140 cells and 5
registers more at synthesis), because the losses come from the stale earliest mark and not from a
timeout.

Calendar switch sweep
~~~~~~~~~~~~~~~~~~~~~

The requirement is that after a hitless calendar switch Cm settles within two frames and the elastic
buffer never overflows or underflows, whatever the size of the switch. The sweep covers every change
of ``E`` that the ODUflex can carry, at the highest framer rate (``L`` = 478 core cycles) and at the
lowest. The documents state no lowest framer rate, so it is taken as an ODUflex of one slot, the
longest frame in which one slot still fills fewer than 476 words:

    L x 33 / 2560 < 476, so L <= 36,926 (475.996 words)

The capacity at a rate is the largest ``E`` of at most 77 with ``L x E x 33 / 2560 < 476``, which is
77 slots at ``L`` = 478 and 1 slot at ``L`` = 36,926. Each step size from 1 to the capacity is run once
upwards and once downwards, 154 and 2 switches, chained in one closed walk over ``E`` = 0 to the
capacity (0, 77, 1, 76, ... 38, 39, then 38, 40, 37, ... 77, 0). A sweep of every pair of ``E`` values
would take 6,006 switches at the highest rate, about two hours of processor time, and is not run. At
the lowest rate the step sweep is the pair sweep.

Every switch is driven as ``+test=switch`` drives it, at an overhead spacing of 1,001 blocks. The new
calendar is loaded into the calendar not in use with CR set, and C flips on all four PHYs in one overhead
frame at least six overhead frames later. That frame is chosen so that the switching overhead reaches the
last port at a set phase of the ODU frame, in turn one eighth into the frame, 12 cycles before and 24
cycles after the request of position 384, and 24 cycles before the frame's end. The latest PHY takes an
alignment-marker gap of 20 blocks in the switching overhead frame, either right after its mark or just
before the next one, and the other PHYs take theirs just before their next mark, so that the skew is
kept. The group runs at +100 or -100 ppm, drawn per case.

The switch is taken to happen when the last of the four switching overhead blocks is sampled at the
ports, and frame ``s`` is the ODU frame in which that falls. A case passes when all of these hold:

* In every core cycle from the loading of the calendar until the case ends, the fill is known and within
  0 to 128 words, and the elastic buffer flags no overflow or underflow and no deskew buffer overflows.
* The events register shows no realignment, mark mismatch or skew alarm at the end, and every delivered
  block is checked in order with no restart of the stream.
* Every frame from ``s+2`` on carries a Cm within ``floor(x) - 1`` to ``ceil(x) + 1``, where
  ``x = L x E x 33 / 2560`` for the new ``E``.

The Cm bound follows from the rules of the interface specification (section Cm). The residual keeps
``Cm_ff`` at ``floor(x)`` or ``ceil(x)``, and inside the dead band the fill part adds at most one word
either way. A Cm outside the bound is either the old ``E`` still in use or a fill part beyond the band,
and in both cases Cm has not settled. The case line also gives the first frame ``s+N`` from which Cm
stayed inside the bound. A reading of the requirement that checks only the commit made in frame ``s+2``
passes the Cm part when ``N`` is 3 or less.

After the checked frames the case waits up to 60 frames (12 at the lowest rate) for the fill to return to
within 6 words of its target. A failed case, or one whose fill does not return, is followed by a core
reset, so that every case starts from a steady state.

The baseline on the frozen RTL (run ``make calendar-switch``) failed 142 of the 156 cases, which
``signoff/pending`` lists under ``calendar_switch``:

.. list-table:: Calendar switch sweep on the frozen RTL
   :header-rows: 1

   * - switches
     - outcome
     - worst fill (words)
     - Cm error (words)
   * - down by 1 to 3 slots
     - fail on Cm alone
     - 24 to 80
     - -5.0 to +11.9
   * - down by 4 slots (41 to 37)
     - pass
     - 33 to 80
     - -1.0
   * - down by 5 to 77 slots
     - elastic buffer underflow of 4 to 923 words
     - 0 to 80
     - up to +475
   * - up by 1 to 36 slots
     - 13 pass at the earlier phases, the rest fail on Cm
     - 58 to 115
     - -210 to +5.4
   * - up by 37 to 77 slots
     - deskew overflow and realignment from 39 slots, otherwise a fail on Cm
     - 0 to 118
     - up to -474
   * - lowest rate, 1 to 0 and 0 to 1
     - underflow of 501 words, and a deskew overflow with realignment
     - 0 to 116
     - 0.0 and -1.0

The old Cm is still carried by frame ``s+2`` whenever the switch reaches the reader too late in frame
``s`` for the restarted arithmetic to finish, which happened in every case whose switching overhead reached
the ports 402 or more cycles into the frame (the two later phases). A marker gap in a downward switch of 3
slots takes the fill to 24 words, outside the band, and the fill part then adds -6. Upward switches do not
overflow the elastic buffer, because the reader stops at its high mark and the deskew buffers hold the
excess. That excess drains at one word a frame, so the fill stays at 104 to 108 words for more than 60
frames after upward switches of 12 to 36 slots. The fill reached 117 and 118 words in the upward
switches that overflowed a deskew buffer, above the high mark of 116 that the specification gives (section
Elastic buffer fill).

Reset runs
~~~~~~~~~~

Every reset run starts from random contents of every register and macro word of the block, drawn from the
seed, and checks at time zero that none of them is unknown. The reset pins then fall together, so that
the synchronizers are asserted as a level would assert them.

.. list-table:: Reset runs
   :header-rows: 1

   * - run
     - cases per seed
     - check
   * - ``reset_min`` (``+test=rmin``)
     - every reset together from the random start, then ``rst_core_n``, each ``rst_rxN_n`` alone and all
       together, each held for 41 ns (specification, section Minimum reset length)
     - traffic resumes with every block checked, no buffer or alignment event, all PHYs locked and ready
   * - ``reset_crossing`` (``+test=rcross``, ``+kind=settings``, ``status`` or ``pointer``)
     - a 41 ns reset of the core or of PHY 1 asserted in each core cycle from the transfer's toggle until
       two cycles after the source sees the acknowledge: an ``oh_spacing`` write into PHY 1 (17 or 18
       cycles), a status transfer of PHY 1 started by a CRC error (10 cycles), and a step of the write row
       pointer of PHY 1's first macro (12 cycles)
     - as ``reset_min``, and ``oh_spacing`` reads the last value written, and PHY 1's CRC count reads the
       errors since its last receive reset
   * - ``reset_access`` (``+test=racc``)
     - a configuration read of ``id`` offered from the core reset pin's rise and a position-0 request at
       the fourth edge, after a core reset and after all resets, and for each receive reset an overhead
       block in the word sampled at the fourth edge after the pin rises
     - the word is taken at the fourth or fifth edge and answered correctly, the request is answered six
       cycles later, and the PHY locks two overhead frames after that block

On the frozen RTL and on release 1.0 the 21 runs gave 290 cases, of which 16 failed, all of them
``reset_access`` receive cases. An overhead block at the fourth edge after a receive reset was taken but
never counted towards lock. The reset returned the unit's spacing in use to its reset value of 20,461
blocks, and the settings refresh that restored the programmed spacing arrived about eleven receive edges
after the pin rose and sent the unit back to search. With seed 3 an overhead block at edge 11 or later
locked the unit two overheads later, and one at edge 10 or earlier did not. Since the refresh moves a
single candidate instead (specification, section Resets), all 290 cases pass (run ``make reset-runs``
after that change, runs/reset_access.rst), and ``signoff/pending`` holds no ``reset_runs`` row. Every
other access was taken as the interface specification gives it (section Resets at the ports), the
configuration word at the fourth edge.

Each check was seen to fail on a bad input (``make reset-runs-bad``). Resets of 1 ns (``+rst_ns=1``) left
no traffic after the core reset and the first receive resets, with a deskew overflow flagged. Resets of 2
and 5 ns let traffic resume, but the deskew buffer's own pointer assertions failed and the runs exited with
an error. A core reset that was not followed by a rewrite of ``oh_spacing`` (``+bad=stale``) never brought
traffic back, and an expected CRC count that ignored the receive reset failed on the register. Accesses
expected at the second edge (``+edge=2``) failed, since the configuration word was taken at the fourth, the
request was not answered and no receive unit locked from the overhead at the second edge. The calendar switch check failed on a copy of its row with one listed case
taken out and on one with a passing case put in.

The runs leave some things unchecked. The resets are asserted on core clock edges and released at one
phase, so the release is not swept against the receive clocks. The crossing runs sweep the settings and
status handshakes and the write pointer of PHY 1 only, and the read row pointer and round counter crossings
are not swept. The calendar sweep runs each step size at one of four switch phases and one seed, and the
stale calendar frames that the deskew buffers absorb are seen only through the fill and the overflow flags.

Resets released together
~~~~~~~~~~~~~~~~~~~~~~~~

``+test=reset_together`` asserts ``rst_core_n`` together with one receive reset (``+target=phy0`` to
``phy3``) or with all four (``+target=all``) for 41 ns, the minimum length (specification, section
Minimum reset length), and releases them ``+offset`` core periods apart. The offsets run from -32, with
the receive reset released 8 receive cycles before the core reset, to +32, with the core reset released
first, in steps of one core period. Each of the 325 cases is a run of its own from random register and
macro contents. Its seed is 100 times the target's number (``phy0`` is 1 and ``all`` is 5) plus the
offset plus 33, and draws the group's end of the ppm range (+100 or -100), the phase of each receive
clock, each PHY's offset of 0 to 199 blocks and the start, all of which the log prints. An idle start
holds every reset pin low from the random start, and the receive resets outside the target rise with
the core reset. A start in traffic brings the group up first and asserts the pair at a random point of
an overhead frame while data is checked.

.. list-table:: Pass rules of a reset_together case
   :header-rows: 1

   * - rule
     - check
   * - 1, relock and alignment
     - the reader aligns within 10 overhead frames of the later release
   * - 2, no row read before it is written
     - the row check below finds no read or release of a row that was not written since both sides of
       its buffer were last cleared
   * - 3, data against the model
     - the first data word lies in the third ODU frame that starts after the alignment (the second or the
       fourth when the alignment falls within 8 cycles of a frame start), and from it on every block is
       checked in order for 20 frames, every stuff word is zero, the JC bytes encode the Cm, the previous
       Cm and the sum of Cn, and Cm lies within one word of ``L x E x 33 / 2560`` rounded either way
   * - 4, elastic buffer
     - no overflow or underflow in any core cycle from the core reset's release on, and neither event bit
       at the end
   * - 5, no unknown control output
     - ``odu_valid``, ``odu_jc``, ``cfg_in_ready``, ``cfg_out_valid`` and ``cfg_out_last`` are known in every
       core cycle while ``rst_core_n`` is high

The specification gives no single relock time, so rule 1 takes it from the lock rules (interface
specification, section Frame and multiframe). A PHY locks at the third overhead that it counts and is
ready at the fourth good overhead with the frame index known. The multiframe starts within three
overheads of the lock, so the PHY is ready by the ninth overhead at the latest. The first overhead that
counts comes within one overhead frame of the release, because the settings refresh either moves a
single candidate or restarts the search (specification, section Resets). The receive unit writes its
first mark at the overhead that makes it ready, and the group aligns on the marks of that frame
(interface specification, section Skew), which gives 9 overhead frames plus the refresh, the skew and the
status crossing, under 10.

The row check is built with the probes. For each macro of each deskew buffer it keeps the set of rows
written (``bank_write`` and ``bank_row``) since both sides were last cleared (``write_clear`` and
``read_clear``), and the read side takes a row out of the set when it releases it. In every core cycle a
``read_enable`` of ``read_row``, or a ``release_row`` of the row that ``read_rows`` points at, must find its
row in the set. A receive reset clears the write side first, and the read side goes on with rows that it
already holds until the reset level reaches it, so accesses within 4 core cycles and 1 receive cycle of
the start of a write side's clear, before the read side is cleared, are not judged. The search's reads of
the header and mark store (``peek_row``) are not tracked, and the check compares no data.

Rule 5 is weak in these runs. The block is simulated in two states from its random start, and the
simulator then gives a known value even where the RTL assigns an unknown one, so an unknown output cannot
arise inside the block. The four-state reset check (``make reset-check``) covers unknown outputs after a
reset, at one order of release.

The runs use an overhead spacing of 1,001 blocks and 77 slots, as ``+test=start`` and the core reset runs
do. Lock and readiness count overheads, so the bound of rule 1 is the same in overhead frames at any
spacing. The spacing stays above the reader's wait of 429 cycles, so marks of neighbouring frames never
pair, and the offsets of the PHYs stay far inside the tolerated skew. One overhead in 1,001 blocks makes
``Cm_ff`` run about 0.47 words a frame above the rate at 77 slots, which the fill part holds within its
dead band. The marker gaps are not applied.

On the RTL of release 3.0 (run reset-together-3.0, ``make reset-together``) all 325 cases pass, and
``signoff/pending`` holds no ``reset_together`` row. The runs took 129 to 234 s on 4 cores, with the
machine shared.

.. list-table:: Run reset-together-3.0
   :header-rows: 1

   * - target
     - cases passed
     - aligned after (overhead frames)
     - first data frame after the alignment
     - row reads and releases checked per case
   * - ``phy0``
     - 65 of 65
     - 5.07 to 9.10
     - 2 or 3
     - 37,118 to 37,207 and 40,533 to 66,628
   * - ``phy1``
     - 65 of 65
     - 5.06 to 9.04
     - 2 or 3
     - 37,118 to 37,215 and 40,525 to 65,233
   * - ``phy2``
     - 65 of 65
     - 5.08 to 9.14
     - 2 or 3
     - 37,118 to 37,215 and 40,544 to 67,266
   * - ``phy3``
     - 65 of 65
     - 5.07 to 9.14
     - 3
     - 37,126 to 37,207 and 40,537 to 68,184
   * - ``all``
     - 65 of 65
     - 5.13 to 9.13
     - 3
     - 37,122 to 37,215 and 40,544 to 53,720

The idle starts aligned after 7.00 to 7.18 overhead frames and the starts in traffic after 5.06 to 9.14,
and the fill stayed at or below 85 words. ``make reset-together-bad`` runs four cases, each drawn with a
start in traffic, on a copy of the deskew buffer whose ``write_clear`` leaves out ``core_in_reset``, so
that a read side leaves the core reset while the write side of a PHY whose own receive reset was not
asserted still holds its pointers. Each fails on rule 2 (for ``phy0`` at offset -1, PHY 1 macro 0 released
row 0 with the write side at 113 rows and the read side at 0), and the deskew buffer's own assertions
fail too. On all 325 cases that copy failed 128, every case with a start in traffic and a single receive
reset, 80 of them on rule 2 and the other 48 on rule 1 alone. A copy whose ``read_clear`` leaves out
``rx_in_reset`` passed all 325 cases, because in this set the core reset clears every read side and the
receive reset holds its write side at zero until both are released. That copy is caught by a receive
reset alone: ``+test=rmin`` with seeds 1 and 2 on it brought no traffic back after the first receive
reset, and the buffer's own assertions failed.
