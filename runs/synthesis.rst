First synthesis
===============

The complete RTL was synthesized flat at the slow corner (SS, 0.63 V, 100 C) against the
functional constraints, once for each accepted value of ``LANES``. Registers keep their RTL names and
polarity, every flop is the LVT ``DFFHQNx1`` that has a scan twin, and the 512 instantiated clock
gates stay. Cells are counted without the 20 register file macros. Slack is the synthesis estimate
with ideal clocks and wire loads by fan-out, before any placement or repair.

========  ======  =========  ===========  =========  ======  ==============  ========  ==========
LANES     Cells   Flops      Clock gates  Area um2   SLVT    Estimated miss  WNS (ps)  TNS (ps)
========  ======  =========  ===========  =========  ======  ==============  ========  ==========
4         88,057  20,855     512          18,693     5.4%    26 ps           -118.9    -4,621
3         85,877  20,654     512          18,435     5.3%    25 ps           -31.3     -439
2         84,093  20,469     512          18,153     5.4%    34 ps           -82.5     -1,689
========  ======  =========  ===========  =========  ======  ==============  ========  ==========

Area includes the macros (5,504 um2). The estimated miss is the synthesis tool's own figure for
``clk_core`` with wires, clock tree and port buffers estimated. WNS and TNS come from its timing
report with ideal clocks.

Size
----

The specification plans about 80,000 cells. The planned ``LANES`` = 4 comes out 10% above that.
The sign-off size check allows 1.5 times the locked ``cells`` setting. That setting is 160,000,
twice the planned size, so the check would pass up to 240,000 cells and does not hold the
design to its plan. Held to 1.5 times 80,000 (120,000), the design still fits.

Two lanes take only 4.5% of the cells away, not the third that the plan expects. The flops do not
follow the lane count: the sync header and mark stores (6,144 flops), the receive units and the
deskew pointers are the same at every ``LANES`` value, and only the crossbar and the gearbox shrink.

Timing
------

For ``LANES`` = 4 the worst paths run from the core reset synchronizer, through the test-mode
reset bypass and a fan-out of about 15,000 registers, into the read tag registers of the deskew
buffers, which also select one of 128 rows of the header and mark store in the same cycle::

  Endpoint gen_phy[1].u_deskew_buffer.read_tag[0]$_SDFFE_PP0P_/D, slack -118.8941
  Startpoint u_reset_sync_core.stage2$_DFF_PN0_/CLK, rising edge of clk_core
   50.5091   164.6061 ^     31    34.7540  _108103_/B -> Y (OR2x6_ASAP7_75t_SL)
   57.4921   222.0982 v     80    66.3733  _108104_/A -> Y (INVx6_ASAP7_75t_SL)

The reset tree is built again by placement, so this path is not final. The store read itself
(about 300 ps of logic after the reset) is the one to watch in placed timing. The estimated miss
of 26 ps is at the ``cfg_out_valid`` output, which has 290 ps inside the block after its 350 ps
budget.

A first trial bounded each asynchronous reset input from the port to every register. The synthesis
timer does not carry case analysis through logic, so it timed the test-mode reset bypass into every
receive register against one core period and reported -220 ps there. The bound now ends at the
reset synchronizer flops, which are the only registers that the reset reaches in functional mode.

Early sign-off
--------------

``signoff run --early`` on the ``LANES`` = 4 netlist passed lock, sdc, constrained and exceptions in
both modes at all three corners (SIGNOFF PARTIAL, 46,592 timed endpoints, 14 exceptions). Taps were
not judged, since a netlist has no placement. The first run failed ``constrained`` on ``clk_test``
in ``func``, and on every functional port in ``shift``. ``clk_test`` is now held at 0 in ``func``,
the functional clocks are held at 0 in ``shift``, and every data port in ``shift`` has the tester's
2.0 ns budget against ``clk_test``.

Once the scan chains were stitched in the placed layout, the same check on its DEF failed
``constrained`` in ``func`` on the 16 scan inputs and 16 scan outputs, which then had paths. The
scan inputs are now held at 0 in ``func``, and the scan outputs are bounded to one core period with
no hold check. The placed and stitched DEF then passed lock, placement (taps), sdc, constrained and
exceptions (88,298 timed endpoints, 17 exceptions).

A run of the crossing check on the placed layout passed 9 of its 10 items and failed the reset
entry. The synthesized test-mode bypass of each reset synchronizer is an OA222 that keeps the
consensus term (``rst_n`` or the second flop) beside the mux, so with ``test_mode`` at 0 the raw
resets still reach every register in a structural search (20,052 paths). The bypass has to be
built from kit cells inside the reset synchronizer wrapper, and the item stands in the pending
list until then.

Equivalence
-----------

The ``LANES`` = 4 netlist, and later the placed netlist with its 16 scan chains stitched, were
proved equal to the RTL with ``scan_en`` and ``test_mode`` held at 0 (exit 0 on both, 17 s and
23 s). The first attempt named no reset and ended without an answer (exit 2, "no relation between
the registers was found"). The check now starts from all five resets. Glitches on clocks and
resets are not looked at with several clocks, and an x of the RTL (an index past the end of a
table in the deskew reader and the receive unit) may take any value in the netlist.

Not checked here
----------------

Slack after placement, hold, and the SLVT share of the placed design are for the layout runs.
