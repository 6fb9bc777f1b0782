Resets together and the realignment window
==========================================

Three rows of the review of the row search rested on reasoning alone: finding 8, a core reset released
close to a receive reset, which a model showed leaving a read pointer ahead of its writer; finding 3, a
restart close to the latest PHY's mark, estimated to lose a frame from about 418 core periods; and
finding 7, mutant 109, which no bench step caught. These runs test them on release 3.0's RTL. Neither
the reset runs nor the window runs found a fault of the block, so no RTL change and no ECO followed, and
the layout of release 3.0 stands. The testbench gained the runs and the step that kills the mutant, and
the metal-only ECO stage gained the mapping of a register onto a spare flop, tried on a patch of one
register.

Resets released together
------------------------

``make reset-together`` (run reset-together-3.0) asserts ``rst_core_n`` together with one receive reset,
or with all four, for 41 ns, the minimum length, and releases them at every offset from 32 core periods
with the receive side first to 32 with the core side first. Each of the 325 cases starts from random
register and macro contents and draws its ppm end, clock phases, PHY offsets and start (idle or in
traffic) from its seed. The pass rules and the row check of the deskew buffers are described in the
design review (section Resets released together).

.. list-table:: Resets released together, release 3.0 (run reset-together-3.0)
   :header-rows: 1

   * - target
     - cases passed
     - aligned after (overhead frames, limit 10)
   * - PHY 0 to PHY 3, each
     - 65 of 65
     - 5.06 to 9.14
   * - all four
     - 65 of 65
     - 5.13 to 9.13

Every case relocked and aligned, the row check saw about 37,000 reads and 40,000 to 68,000 releases a
case with no row read or released before it was written, data and JC bytes matched the model, the
elastic buffer neither overflowed nor underflowed (the fill peaked at 85 words) and no control output
was unknown. The set takes 3 minutes on four jobs.

The release order is not the hazard that the model showed, because a receive unit writes nothing until
it has locked again, at least three overheads after its release. The write side's second clear, which a
late core reset level brings, therefore never meets a written row, and a read side that leaves reset
first holds write pointers of zero. The specification now states this release rule (section Resets).

``make reset-together-bad`` runs four cases with a copy of the deskew buffer whose write side the core
reset does not clear. All four fail on the row check, for example PHY 1 macro 0 releasing row 0 with its
write side at 113 rows and its read side at 0. Over all 325 cases that copy fails 128, every start in
traffic with a single receive reset. A copy whose read side ignores the receive reset level passes this
set, because the core reset clears the read side whenever both resets are asserted. The reset runs catch
that copy instead: ``+test=rmin`` with seeds 1 and 2 brought no traffic back after the first receive
reset.

Weaknesses: rule 5 (no unknown control output) can hardly fail here, since the block runs in two states
from its random start. The four-state reset check covers it at one release order. The row check leaves
out the search's reads of the mark store and compares no data, and it does not judge accesses within 4
core cycles and 1 receive cycle of a write side's clear, when a receive reset alone has not yet reached
the read side. The set runs at an overhead spacing of 1,001 blocks without marker gaps, one draw per case.

Realignment window
------------------

``make realign-window`` (run window-3.0) changes the PHY map of an aligned group so that the reader's
realign pulse falls at each core cycle from 40 before to 45 after the first core clock rise after the
latest PHY's port samples its overhead, at 408 to 428 blocks in steps of 2, 946 cases. The latest PHY
carries 20 slots, and each case draws its clock phase and ppm from its seed. Every pulse reached its
cycle. The first run placed 19 pulses at cycles 7 to 9 one or two cycles late, because the testbench did
not see the overhead word on the port in the half cycle before it is sampled. After that fix the other
cases' logs were unchanged.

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

731 cases kept the frame. The search took the latest PHY's mark as it reached the reader, 27 or 28
cycles after the reference edge, for restarts up to cycle 11, and later restarts found it up to 13 cycles
after that while the search read that PHY's unread entries. That late find cost no frame. Every frame of
428 core periods or less was kept when the restart came less than 441.0 core periods after the earliest
PHY's overhead at its port, and was lost without ``skew_alarm`` from an edge between 441.0 and 446.2 that
follows the drawn phases. The restart drops the marks that the search holds, and the earliest PHY's mark,
found again after its own PHY's unread entries, is then older than the wait of 429 and is dropped as
stale. That is the known limit of a restart late in the earliest mark's wait, which the specification
had given as 428 cycles after the earliest mark and now gives with the measured edge. Twelve lost cases
at 428 blocks had frame skews of 428.08 to 429.30, above the 428 that must align, and 7 of them raised
``skew_alarm``. The 215 lost cases are listed under ``realign_window`` in signoff/pending, and the set
passes against that row. Finding 3's mechanism exists, but its figures do not: no restart in the ten
cycles before the latest mark, nor up to 40 cycles before it, lost a frame at 428 core periods or less.

A candidate (runs/realign_hold.patch) that holds the timeouts while a PHY without a mark still reads two
or more rows behind its writer, and aligns a mark found meanwhile only if it is no younger than the time that the oldest wait has
run over, was synthesized (91,511 cells against 91,371, 21,445 registers against 21,440, synthesis
estimate of the worst slack -59.3 ps against -34.9 ps) and run through the same 946 cases. It lost
exactly the same frames in all 946 cases, cycles 7 to 9 run again after the testbench fix. A timeout is not
what loses these frames, so the candidate is not carried.

``make realign-window-bad`` fails on a case without a restart, on a map write started a cycle late and on
two wrong rows. Only a change of the PHY map was run as the restart; the specification's other causes of
a realignment were not. The marker gaps were left out so that each case's skew is that of its frame.

Mutant 109
----------

The mutant (the row compare of row 90's tag write stuck at 1 in PHY 3's deskew buffer) overwrites macro
3's tag of row 90 when macro 3 writes row 89 in the same batch as the other macros write row 90, which
matters only when macro 3 holds all 128 rows. A step at the end of the lock run builds that case from the
ports. A core reset timed against port 3's overheads makes its write batches begin with macro 1, ports 0
to 2 and the framer pause in mid-round while port 3 writes on until macro 3 is full, port 3 stops after
the batch that writes rows 89 and 90, in a lap whose two tags differ, and the others resume so that the
reader reads row 90 while every block is checked.

On the RTL the lock run passes in both simulators. With the mutant, rebuilt in a copy of the RTL and taken
from the sign-off mutant's own netlist of the release run, it fails::

    ERROR at 39345.92 ns: corrupted block: expected port 3 frame 296 round 12 slot 2, got 3895b0c04a0060879
    BENCH FAIL lock: 1 errors

The lock run grew from 2.0 s to 2.5 s in the sign-off simulator, and the twelve runs together from 21.1
to 21.9 s to 21.6 to 22.1 s in alternating runs on a shared machine, inside the 40 s bound. The step needs no hierarchical reference, but it rests on the write side
starting at the first mark after a core reset and on one PCS word making one write batch. ``make
full-macro`` therefore runs the lock run with the probes and fails unless the probe saw the write beside
an unread row of another tag::

    full macro: entry 0 at block 70992, lap 12, round start at entry 361, tags 010 and 001
    full macro: ports held 36 receive cycles, overwrite seen by the probe 1, deskew overflow 0000

With the round start moved one round later the probe check failed and the mutant was no longer caught.
The ports hold ``pcs_valid`` low for 36 receive cycles during the step, longer than a marker gap, and one
slot block in two is a control block there.

Registers on spare flops
------------------------

The metal-only ECO stage now maps a register of a gate-level patch onto a spare flop of its own clock
domain (tools/README.rst, section Registers on spare flops). It was tried on a patch kept in
tests/eco_trial that adds a third stage to PHY 0's core reset synchronizer, a register in the ``clk_rx0``
domain with its reset as a gate in front of D. ``make eco-trial``, which CI runs, carries it into release
3.0's routed layout (run eco-trial, 4 min 46 s):

.. code-block:: text

    cells_added 0
    cells_removed 0
    cells_resized 0
    cells_moved 0
    nets_added 2
    nets_rewired 4
    spares_used 1
    flops_used 1
    rx0 DFFHQNx1_ASAP7_75t_L spare_flop_rx0_2 CLK=clknet_leaf_76__029140_ D=eco_core_reset_stage3_01 ...

The spare flop took the register 4.8 um from its farthest bound pin, and a NOR2 of cluster spare69 its
reset gate, 22.8 um away. Six nets were routed again, the flop's clock net not among them, with no router
violation. The flop's clock arrives with the domain's registers:

.. list-table:: Clock arrival of the spare flop, functional mode (run eco-trial)
   :header-rows: 1

   * - corner
     - spare flop
     - register it stands beside
     - 3,366 registers of ``clk_rx0``
   * - SS
     - 214.7 ps
     - 215.9 ps
     - 206.3 to 221.1 ps, mean 215.9
   * - FF
     - 138.8 ps
     - 139.5 ps
     - 133.2 to 143.8 ps, mean 138.8

The new paths had +2,069.2 ps (into D) and +1,693.8 ps (from QN) of setup at SS and +49.1 ps and +36.0 ps
of hold at FF. A sign-off run of the trial with a copy of the ECO's configuration, limited to placement,
frozen, equiv, routing and slack, passed each: frozen found no change in the base layers, clock tree,
ports, pins, pin order or outline, equivalence proved 21,441 of 21,441 registers against the synthesized
trial RTL, and setup at SS and hold at FF read +47.3 ps and +10.7 ps, as in release 3.0. The scan shift
passed all 16 chains on the trial's layout. The same equivalence against release 3.0's unpatched netlist
failed, a binding of a core spare flop to ``clk_rx0`` stopped the router session (FLW-0330), and a clock
bound to a QN pin stopped the mapping. The trial is no release: its third stage delays the core reset
level by a receive cycle, and neither the testbench nor the crossing check ran on it.

.. image:: img/bellis_gmp_eco_trial.png
   :width: 300
   :alt: release 3.0's layout with the spare flop and the spare gate of the trial in red, the cells whose pins moved in green

The picture (``make eco-picture`` on run eco-trial) marks the two spares in use in red, the ten loads
moved to the new register in green, and the other spares in blue.

Other runs on the changed testbench
-----------------------------------

The testbench changes touch every test, so the directed sets ran again on release 3.0's RTL:

=====================================  ===============================================================
run                                    result
=====================================  ===============================================================
``make restart-skew``                  309 of 309
``make realign-window``                731 of 946, the lost cases exactly as listed (run window-3.0)
``make reset-together``                325 of 325
``make reset-runs``                    286 of 286
``make core-reset-phase``              64 of 64
``make marker-gaps``                   6 of 6
``make calendar-switch``               39 of 156, the failing cases exactly as listed
``make full-macro``                    passed
sign-off bench, coverage, mutants      20 of 20; coverage 3 of 3; mutants 29 of 30 and 20 of 20, in CI
                                       at e676c5d: 109 caught by the lock run, 21 survives (proved by
                                       ``make mutant-proof`` in release 3.0's sign-off, RTL unchanged)
=====================================  ===============================================================

Not run: ``make signoff``, since the RTL, the constraints and the layout are release 3.0's and its
sign-off stands; the skew sweep, whose cases the changes do not touch; and the views.
