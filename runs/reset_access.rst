Receive reset access
====================

The reset access cases of ``make reset-runs`` place an overhead block in the word that the PCS port
samples at the fourth receive edge after ``rst_rxN_n`` rises, and expect the PHY to lock two overheads
later. On release 1.0 all 16 receive cases failed. The block was taken, but the receive unit took it as a
candidate at the reset spacing of 20,461 blocks. The settings refresh brought the programmed spacing
about eleven receive edges after the pin rose, and the new value sent the unit back to search, so the
block never counted.

A new spacing now sends a receive unit back to search only when it has judged a spacing, that is with
two or more hits. A unit with a single candidate keeps it, and its count to the next overhead moves by
the new spacing less the old. If the moved overhead would already have passed, the unit searches again.
Keeping the programmed spacing through a receive reset was not taken, because the receive domain cannot
tell its own reset from resets together, and the spacing in use must then take its reset value.

The change is ``eco/1_reset_access.patch`` on ``rtl/rx_unit.sv`` of release 1.0, and release 1.1 carries
it into the routed layout of release 1.0 as a functional ECO (runs/eco.rst). It adds no register, port,
clock, memory or clock gate. The equivalence checker found 72 registers with new next-state logic,
``gen_phy[N].u_rx_unit.blocks_to_oh`` (17 bits) and ``gen_phy[N].u_rx_unit.state[0]`` for N from 0 to 3,
and proved every other register unchanged, ``state[1]`` and the flags that loss of lock clears among
them, since those are still cleared at every change of spacing. Synthesis gives 91,544 cells against
90,970 for release 1.0, with the same 21,494 flops and the same register list. The cell mix moved
across the whole block, so the difference of 574 cells is not the size of the change alone.

===========================================  ==================  ==================
Run                                          release 1.0         after the change
===========================================  ==================  ==================
``make reset-runs``, cases passed            274 of 290          290 of 290
``reset_access`` receive cases passed        0 of 16             16 of 16
``make calendar-switch``, cases passed       37 of 156           37 of 156, the same
``make reset-runs-bad``                      every input fails   every input fails
Synthesized cells                            90,970              91,544
===========================================  ==================  ==================

With accesses expected at the second edge (``+edge=2``), the receive cases now fail as well, since no
unit locks from an overhead in a word sampled while it is in reset. The release 1.0 column of the reset
runs is the result recorded in the design review (finding 23) and in the runs of release 1.0.1. Its
synthesized count was reproduced from a clean copy of release 1.0. The runs of the patched RTL and the
sign-off of the ECO's layout are in runs/eco.rst.
