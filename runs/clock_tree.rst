First clock tree
================

The clock tree stage ran on the placement of 08:38 (the scratch netlist, 101,200 cells, 81% utilization),
with 4 threads, through ``make -f tools/pnr_route.mk flow-cts``. It builds the five register trees from
their clock muxes, hangs the macro clock pins on their branches, re-reads the constraints against the
built tree and repairs setup at SS and hold at FF. The stage took 70 s. The clock figures below were
measured by ``flow-route-report`` with ``ROUTE_STAGE=cts`` (wires estimated from the placement).

Tree cells
----------

The first build used the tree builder's own choice of cells. It took RVT buffers at about 60 ps a
stage, and the receive trees reached 381 ps at the slowest register of ``clk_rx2`` (the CTS-0901 line),
over the 380 ps limit before any macro branch or routing. The tree cells were restricted to SLVT
buffers (``CTS_BUFFERS``), which brought the latest register to 270 ps. The 1,070 tree cells are about
1% of the cells, well inside the SLVT share.

=============  ======================  ======================
clock          latest register, RVT    latest register, SLVT
=============  ======================  ======================
``clk_core``   297 ps                  214 ps
``clk_rx0``    299 ps                  214 ps
``clk_rx1``    326 ps                  224 ps
``clk_rx2``    382 ps                  251 ps
``clk_rx3``    366 ps                  270 ps
=============  ======================  ======================

Macro taps
----------

The first two ways of hanging the macro clock pins failed. Hanging each pin on the register tree net
whose arrival came nearest its target, through a buffer beside the macro, loaded upper tree nets with
long branches: the core register mean moved from 281 to 334 ps, and the offsets scattered from -143 to
+36 ps. Restricting the taps to nets within 30 um of the macro left no net early enough for the far
deskew macros, because the early tree levels lie near the north edge.

The schedule therefore hangs one branch for each memory and clock on the clock mux output, the earliest
tap of each tree, and builds a small balanced tree for each branch. The register means moved by at most
1 ps when the branches were added, and every branch landed between 51 and 74 ps ahead at SS without a
delay cell. The deskew read branches of PHY 1 and PHY 3 and the elastic buffer branch came out 50 to
57 ps ahead, short of the planned 70 ps, because their macros lie furthest from the core mux.

Results
-------

Setup and hold after the stage's repair, with wires estimated from the placement:

=========  ==================  ===========================
clock      setup WNS at SS     hold WNS at FF
=========  ==================  ===========================
clk_core   +17.5 ps            +13.1 ps
clk_rx0    +319.5 ps           +5.6 ps
clk_rx1    +345.7 ps           +8.8 ps
clk_rx2    +370.5 ps           +13.8 ps
clk_rx3    +289.7 ps           +10.0 ps
=========  ==================  ===========================

TNS is 0 at both corners. Hold repair inserted 2,436 buffers (1.35% of cell area). SLVT is 5.9% of cells.

========  ==============  ==============  ===============  ===============
clock     skew SS / FF    mean SS / FF    insertion SS     offsets SS
========  ==============  ==============  ===============  ===============
clk_core  9.8 / 12.2 ps   228.8 / 151.1   234.6 ps         -48.9 to -73.2
clk_rx0   7.8 / 10.4 ps   205.5 / 133.6   209.5 ps         -65.7 to -73.1
clk_rx1   8.8 / 10.5 ps   216.9 / 142.6   221.7 ps         -64.6 to -71.9
clk_rx2   7.5 / 11.6 ps   242.9 / 161.5   246.8 ps         -68.8 to -75.0
clk_rx3   15.5 / 15.4 ps  257.5 / 176.5   266.9 ps         -70.5 to -76.2
========  ==============  ==============  ===============  ===============

At FF the offsets scale with the tree and lie between -26 and -52 ps. The clock check passes. The area
check fails on utilization (81.0% against the floorplan's 66%), which comes from the scratch netlist
being larger than the plan's estimate, not from this stage.

Not checked
-----------

The shift mode was measured once by hand (``ROUTE_SDC=constraints/shift.sdc``). There ``clk_test``
drives all five trees, so its register spread (68.5 ps at SS) is the spread between trees, and its
insertion delay is 340 ps at SS. No scan chain crosses a tree, so the spread between trees reaches no
shift path, but the clock check, which judges one clock as one domain, fails on it. The clock pin slew
at the macro branches is 57 to 62 ps at SS and was not measured at the typical corner.
