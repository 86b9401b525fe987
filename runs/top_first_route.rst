Top, first route
================

The top was taken from floorplan to routing on the tile views of run B (record "Tile hold
budgets"), with the flow of commit 08b6478 at 8 threads. The clock tree stage is the one of
record "Top clock tree".

Clock tree
----------

The tile gate tree and the register delay came out as in the scratch runs::

    tiles at slow: registers -29.5 to -13.8 ps from the top's mean of 526.8 ps
    tiles at fast: registers -14.2 to 0.5 ps from the top's mean of 316.6 ps
    5_cts: setup_slow_ps 1.4 hold_slow_ps 6.0 setup_fast_ps 133.7 hold_fast_ps -3.7

Placement had left -37.4 ps at SS with ideal clocks. After the tree and repair, setup met at SS
with 1.4 ps, and hold missed by 3.7 ps at FF on scan inputs. The tree and repair took the cells
from 15,466 to 17,981 (taps aside), 4,391 of them buffers.

Global route
------------

Global routing had no overflow, with 26.2% of M2, 28.9% of M4, 17.2% of M6 and 7.1% of M7
used. Read on global-route parasitics, the long broadcast nets from
the coefficient registers to the tiles took setup to -366.0 ps (``u_tile_3/coef_taps[43]``).
Repair brought it to +0.2 ps with 738 resized cells and 38 buffers. Hold repair found 877
endpoints and stopped at -52.5 ps (RSZ-0066). After legalization and the incremental global
route, setup read -111.8 ps and hold -53.1 ps.

Detailed route
--------------

==========  ==========  ==============
Pass        Markers     Time
==========  ==========  ==============
0           10,806      38 min
1           1,902       36 min
2           1,513       8 min
3 to 6      down to 49  about 3 min each
7 to 10     36          about 2 min each
==========  ==========  ==============

The markers left were spacing on M5 (22), M4 (6) and M6 (2), end of line on M5 (3) and
end-of-line keep-out on M5 (3), unchanged for four passes with the router's default limit of 64
passes. The run was stopped there, so no routed database came out of it. Signal wire was
415,852 um with 263,970 vias, 18% of it on M6 and 13% on M7, over the tiles.

Second route
------------

The route stage was run again with the router's passes limited to 12 for the top, at 10
threads (commit 18e5815). Global routing and repair gave the same figures. Detailed routing took
65 minutes (peak 19.5 GB) and left 33 markers::

    markers after each pass: 10806 1902 1513 132 48 46 46 49 36 36 36 33 33
    violation type: Metal Spacing           25
    violation type: Lef58SpacingEndOfLine    4
    violation type: Lef58EolKeepOut          4

All of them lie where sample nets meet the south edge of the north-row tiles (y = 86.4 um),
between the tile's pins and obstruction on M4 and the top's VDD on M5 just below the edge::

    srcs: inst:u_tile_7 net:sample\[206\]
    bbox = (116.0600, 86.3760) - (116.1470, 86.4000) on Layer M4
    srcs: net:sample\[206\] net:VDD
    bbox = (116.1120, 86.2720) - (116.1360, 86.3410) on Layer M5

The north row is mirrored and sits 33 nm off the site grid (integration notes, section "Outline
and placement"), and the top's M5 supply runs close under its pins. Moving that supply off the
row edge, or making the tile outline a multiple of the row and track pitches, is the fix to try.
It was not tried.

Final
-----

The final stage (OpenRCX on the routed database, both corners) read:

=============================  ==============  ==============
Figure                         Tree stage      Final
=============================  ==============  ==============
Setup WNS at SS                +1.4 ps         -76.2 ps
Setup TNS at SS                0.0 ps          -713.2 ps
Hold WNS at SS                 +6.0 ps         -21.0 ps
Hold WNS at FF                 -3.7 ps         -45.4 ps
Cells (taps and fill aside)    17,981          19,924
Cell area                      2,387 um2       2,572 um2
Vt (L / R / SL)                83.8/14.1/2.1%  73.9/21.7/4.4%
=============================  ==============  ==============

The worst setup paths are the coefficient broadcasts to the tiles. ``coef_taps[46]`` reaches
all twelve tiles through one ``INVx11`` on 228 fF of wire, with 1.6 ns of slew at the far
tiles::

    12  228.2  190.2   91.6  798.0 ^ _13838_/Y (INVx11_ASAP7_75t_R)
              1597.3  533.8 1331.9 ^ u_tile_4/coef_taps[46] (eq_tile)
                             -76.2   slack (VIOLATED)

Such a net needs a buffer tree. Why repair at global route left it unbuffered was not traced
(its setup repair also removes buffers), and no stage repairs slew after detailed routing. The
next step is a scripted ECO on the routed database, which repairs slew and setup and then hold
with sign-off's parasitics. It was not run in this pass.

Whole sign-off run
------------------

``signoff run signoff/romansh_eq.toml --record`` on this layout (commit e7d9409, tile views
at all three corners) gave:

======================  ===========================================================
Verdict                 Checks
======================  ===========================================================
passed                  lock, rebuilt, size, design, placement, grid, macros, power,
                        ir (1.27% on VDD, 1.36% on VSS), gatesim (22 gate-level
                        benches), rtl, equiv, structure, corners, parasitics, sdc,
                        constrained, bench, coverage, mutants
failed                  slack, electrical, clocks (port skew and clock slew),
                        routing (34 markers), exceptions (one bound that matched no
                        path), crossings (no entries listed yet), lvs
======================  ===========================================================

Several of the passing checks still had a pending row, which the run asked to remove. The
crossings were then listed and pass in a run of their own (``--only crossings``). lvs failed
because the stream had placed the six mirrored tiles 70.3 um off; with absolute LEF paths in
the stream it passes in a run of its own (``--only lvs``). The run's drc read the misplaced GDS.

The project's checks on the final netlists: the scan shift simulation passes on all nine
chains (3,686 or 3,687 flops on ``clk``, 84 on ``cfg_clk``), gating share 94.85% and SLVT share
3.12% pass, and the power-state check fails, because 2,299 drivers had no parasitics in its
timer, a cause that was not traced. Its figures were idle 3.2% and partial load 76.1% of full
load in standard-cell power (77.1% with 2 mW for each SRAM), not a result while the check fails.
