Top, second route
=================

The top was taken again from the floorplan to GDS on the tile views of run B (record "Tile hold
budgets"), with the flow of commit 9a1868e and the constraints of commit 1aff5fd, at 10 threads.
Three changes were made after record "Top, first route":

- Every pin has the cells' transition limit of 320 ps (``set_max_transition`` on the design),
  since the tiles' views give their inputs none and repair had left the coefficient broadcasts
  unbuffered.
- Under the mirrored north row, the core grid's M5 straps stop 1.08 um short of the tiles'
  south edge, where they had ended right below the tiles' sample pins.
- After the tree, a clock leaf wider than 30 um is cut into groups, each on a copy of the leaf's
  buffer (13 copies).

The flow's ``scan_en`` bound was taken out of the func mode while the run was on its pdn stage.
The flow reads that file without the func mode's flag, so its constraints did not change, and
the floorplan and pdn stamps were refreshed by hand.

Placement and clock tree
------------------------

Placement ended at -30.7 ps at SS with ideal clocks (-37.4 ps in the first run), with 15,929
cells, the broadcasts to the tiles now buffered. The clock tree stage read::

    spread leaves: 13 buffer copies
    tiles at slow: registers -27.2 to -11.4 ps from the top's mean of 524.3 ps
    5_cts: setup_slow_ps 1.9 hold_slow_ps 10.6 setup_fast_ps 234.0 hold_fast_ps -2.7 skew_slow_ps 52.4

Global and detailed route
-------------------------

Global routing had no overflow. On its parasitics setup read -403.2 ps and hold -147.2 ps before
repair, and -197.0 ps and -93.5 ps after it (first run: -111.8 ps and -53.1 ps). The worst setup
endpoint is now the tile gates' enable (``g_tile_gate[8].u_gate.u_icg/ENA``), and the worst hold
endpoints the tiles' sample inputs. Hold repair stopped with RSZ-0066 after 155 buffers.

Detailed routing took 71 minutes (peak 19.9 GB) and ended clean::

    markers after each pass: 10738 1892 1488 38 5 5 0

The 34 markers of the first run at the north tiles' south edge are gone.

The clock tree on global-route parasitics
-----------------------------------------

The misses above come from the clock tree, which the tree stage's estimate does not show. A
scratch session measured the clock arrival at the registers at SS on the tree stage's database,
first on the tree stage's placement estimate and then on global-route parasitics:

=========================  ======================  ======================
Registers                  Placement estimate      Global route
=========================  ======================  ======================
Top, all 1,986             475.5 to 588.7 ps       499.1 to 695.1 ps
Top, mean                  522.6 ps                571.1 ps
Samples (336)              475.5 to 588.7 ps       499.1 to 613.7 ps
Decisions and state (120)  498.7 to 583.9 ps       526.8 to 636.0 ps
Tiles (12)                 496.3 to 511.8 ps       516.9 to 601.4 ps
=========================  ======================  ======================

On global-route parasitics the tree's level nets, which span up to 160 um with one ``BUFx12``,
reach their leaf buffers with slow edges (one leaf buffer took 161 ps), and the router takes
leaf nets on M2 and M3. The register tree then spreads over 196 ps, and the tile gates' enable is
launched up to 150 ps after the top's mean while the gates are clocked a tile's insertion
(208 ps) ahead of it.

Two changes to the tree builder were tried on the same placement and judged at global route,
and neither is kept. Smaller sink clusters (``-sink_clustering_max_diameter 30
-sink_clustering_size 10``) left the gated leaves as they were, made 31 leaves wider than 40 um
instead of 17, and read -339.8 ps of setup at global route. Building the tree with M2's wire
resistance instead of M5's (``set_wire_rc -clock -layer M2``, with or without
``-balance_levels``, which gave the same tree) spread the top's registers over 502.9 to
736.2 ps at global route and read -311.8 ps. A tree for this die needs its level nets
buffered to a length and its gated branches balanced on the routed parasitics. That is the next
step for the top.

Timing ECO
----------

The new ECO stage (``flow/scripts/eco.tcl``) took the routed database, extracted it with
OpenRCX in a session of its own and repaired on those parasitics. It inserted 41 buffers for
slew and capacitance and 1,030 hold buffers, resized 64 cells for setup, and routed 2,092 nets
again. Its detailed route took about an hour at 10 threads, since the router's first pass
visits the whole die, and ended clean::

    markers after each pass: 5621 732 613 24 5 5 0

============================  ==============  ==============
Figure                        Routed          After the ECO
============================  ==============  ==============
Setup WNS at SS               -118.1 ps       -120.9 ps
Setup TNS at SS               -1,683.9 ps     -1,700.8 ps
Hold WNS at SS                -42.9 ps        +18.8 ps
Hold WNS at FF                -77.6 ps        +1.9 ps
Slew and capacitance misses   174             64
Cells (taps and fill aside)   21,216          22,289
============================  ==============  ==============

Setup repair could only resize on the tile gates' enable paths, which stay 117 to 121 ps short.
The slew misses left lie on repeater nets that the ECO added on its own estimate (EST-0027),
so a second round on the patched extraction would be needed for them.

Whole sign-off run
------------------

``signoff run signoff/romansh_eq.toml --record`` on this layout (working tree of commit
9a1868e with the pending list of this record) gave SIGNOFF FAIL: 24 checks passed, among them
design, bench, coverage, mutants, gatesim, equiv, lvs, crossings, exceptions, power
(140.4 mW at TT, an estimate on the SRAM's typical model) and, on 170 of 850 windows, drc
with no marker. Open or failed:

======================  ===========================================================
Check                   Result
======================  ===========================================================
slack                   setup -120.9 ps at SS on 53 endpoints (tile gate enables);
                        hold -0.9 ps at FF on one register-port input
clocks                  port skew 112.1 ps at SS (at most 45.2 ps); clock slew
                        108.7 ps at TT on 11 pins (at most 60 ps)
electrical              slew on 50 pins at SS (worst 400.8 ps), capacitance on 1 pin
ir                      VSS 4.94% (at most 2.5%) at (292.0, 85.3) um; VDD 1.27%
routing, drc            passed; their pending rows were removed
======================  ===========================================================

The VSS drop sits in the top row of the row channel under the north tiles. The rows there stop
1.08 um under the tiles, and so do the M5 straps now, so that row's rails lost their straps and
are fed along M2 from far away. The straps must end above that row's rails, not under them.

Project checks on the final netlists
------------------------------------

Flat timing (``tests/checks/flat_timing.sh``, one sta session a mode and corner at 2 threads):

=========================  ==========  ==========  ==========
Paths                      func SS     func FF     shift FF
=========================  ==========  ==========  ==========
Worst setup                -120.9 ps   +181.5 ps   +487.0 ps
Worst hold                 +11.1 ps    -4.0 ps     -4.0 ps
Inside a tile, setup       +9.5 ps     +379.4 ps
Inside a tile, hold        +16.4 ps    +2.5 ps     +2.5 ps
Top to tile, setup         -35.5 ps    +271.5 ps
Top to tile, hold          +50.3 ps    -1.6 ps
Tile to top, setup         -16.0 ps    +299.2 ps
Tile to top, hold          +11.1 ps    -4.0 ps
=========================  ==========  ==========  ==========

Against the first route (-305.8 ps and -53.5 ps), the top-to-tile setup miss fell from
-305.8 ps to -35.5 ps and flat hold from -53.5 ps to -4.0 ps. The scan shift simulation passes
on all nine chains, 94.85% of the flops are behind clock gates, and 3.34% of the cells are SLVT.
The power-state check passes: idle is 3.2% and partial load 76.0% of full load in standard-cell
power (77.1% with 2 mW for each SRAM), with all drivers annotated but the 2,295 dummy-load
outputs that lie on no net.
