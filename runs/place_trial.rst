Placement trial on the planned outline
======================================

The synthesized netlist (88,057 cells, 20,855 registers, 512 clock gates, 20 macros,
18,693 um2 with the macros) was taken through the floorplan and detailed placement on the
planned outline of 143.316 x 186.300 um. Scan flops were swapped in after the floorplan, the
pair channels held the write and read registers of their banks, and timing was read at SS
(setup) and FF (hold) from the functional constraints, with 5% derates and the specification's
uncertainty, ideal clocks and placement parasitics. Commands::

    make -f tools/pnr.mk flow-floorplan flow-place flow-report flow-picture flow-check
    signoff run signoff/bellis_gmp.toml --early build/flow/bellis_gmp_place.def --out build/signoff/early_place

The floorplan stage took 13 s and placement 29 s on 8 threads.

Run 1: flops traded to RVT
--------------------------

Setup on clk_core missed by 14.7 ps at one endpoint. Placement repair had moved 17,027 of the
20,845 scan flops to RVT, which costs about 6 ps of clock to output on every core path::

    clk_core  slow  max  worst    -14.7 ps  total      -14.7 ps  failing      1
    u_deskew_reader.s3_count[0] -> u_deskew_reader.probe[8], 16 cells, a chain of four full adders

The scan flops of the other threshold voltages were barred from placement repair, so that they
stay LVT as the budget assumes.

Run 2: LVT scan flops
---------------------

All 20,845 scan flops stayed LVT and setup met on every clock::

    clk_core  slow  max  worst      6.4 ps  total        0.0 ps  failing      0
    clk_rx3   slow  max  worst    275.5 ps  total        0.0 ps  failing      0
    clk_core  fast  min  worst    -15.1 ps  total    -1538.4 ps  failing    211
    cells 97568, SLVT 3895 (4.0%)
    utilization 79.4%

=================================  ===========  ===========
figure                             run 1        run 2
=================================  ===========  ===========
setup WNS clk_core, SS (ps)        -14.7        +6.4
setup TNS clk_core, SS (ps)        -14.7        0
setup WNS clk_rx0..3, SS (ps)      +296.8       +275.5
hold WNS clk_core, FF (ps)         -12.7        -15.1
hold WNS clk_rx0..3, FF (ps)       -5.4         -10.4
SLVT share of cells                6.0%         4.0%
cell area (um2)                    15,385       15,365
utilization                        79.5%        79.4%
=================================  ===========  ===========

The worst core paths of run 2 lie in the deskew reader
(``probe[20]`` to ``peek_mark_q[2]``, 13 cells), in the GMP mapper (``sample_fill[0]`` to
``fill_error[7]``, 11 cells, +12.1 ps), and in the fan-out of the core reset synchronizer to the
deskew read pointers (``u_reset_sync_core.stage2`` to ``gen_phy[0].u_deskew_buffer.read_rows``,
10 cells, +16.8 ps). None of them needs an RTL change at this stage, but the s3 adder chain of the
deskew reader and the reset fan-out have the least margin for the clock tree.

Early sign-off passed lock, placement (taps), constrained, exceptions and sdc
(SIGNOFF PARTIAL, its best verdict). The 20,845 scan inputs are open until the chains are
stitched, which only an early run allows.

Open points
-----------

- Utilization is 79.4% at the planned outline against 66%. The synthesized cells take
  13,075 um2 before scan (12,000 planned), scan flops add about 1,520 um2 and placement repair and
  port buffers the rest. At RTL freeze the outline is refit with ``flow/floorplan.py --cell-area``
  (15,585 um2 of cells and taps gives 157.194 x 204.390 um). The floorplan check fails on this
  figure until then.
- Hold is read before the clock tree and before any hold repair, with ideal clocks, so the FF
  figures only show how much repair to expect. They are not a result.
- Clock tree, routing, the power grid's IR drop and the scan chains were not run.
