View findings
=============

Two results of the release 1.0 hand-off views were open: the top's FF model put the ``clk``
insertion below every register, and the tile's FF view read 12.7 ps more hold than flat timing at
``u_tile_2/smp_data[21]``. Both were run down on the release build (commit a7a832f) in scratch
runs, in openroad 26Q2 and sta (OpenSTA 3.1.0) at 3 threads, one session a corner. Nothing in
``build/`` was changed. The scratch scripts and results are kept outside the repository.

Clock insertion of the top's model
----------------------------------

A session that loads the top as ``flow/scripts/handoff_views.tcl`` does (FF, tile hand-off
views), writes the model and then asks for the clock latency shows where the figures come from::

    report_clock_latency -clock clk -include_internal_latency
      270.9         network latency u_tile_3/clk
              291.3 network latency u_tile_8/clk
      112.6   139.8 internal clock latency
      383.6   431.1 latency

    model:  min_clock_tree_path 270.93744   max_clock_tree_path 291.31747

``write_timing_model`` chooses the earliest and latest register by their latency with the tiles'
own insertion (the tile model's clock tree paths) counted, and then writes only the network delay
of the chosen path. At FF both ends are tile clock pins, so the tile's 112.6 to 139.8 ps are lost.
At SS the latest register is one of the top's (``u_lms.half_sum[0][11]``, 700.6 ps) and only the
earliest is short (427.9 ps network to ``u_tile_3/clk``, 185.9 ps inside). The top's own
registers arrive at 392.2 to 424.5 ps at FF in the same session, and the tiles' clock pins at
273.1 to 289.0 ps.

The hand-off script now rewrites the clock tree paths of each clock port with the whole latency
from ``report_clock_latency -include_internal_latency``, and fails if any value is left.
``cfg_clk`` reaches no tile and keeps its figures.

Hold at the tile inputs
-----------------------

The path of the finding, now through a hold buffer, was timed on the tile views and flat at FF
with the func sign-off constraints. Up to the tile's pins the two agree: the data arrive at
440.6 ps (view) and 440.5 ps (flat), the tile gate's output at 292.1 ps and 291.7 ps, and both
remove 6.4 ps of clock path pessimism. Only the tile's part differs::

    view   u_tile_2/clk 298.3, uncertainty 8.0, CRPR -6.4, library hold time 116.5   slack 24.2
    flat   u_tile_2/link_out[21]/CLK 430.0, uncertainty 8.0, CRPR -6.4, hold 7.2    slack 11.4

The tile alone, timed as the view was written (no clock driver, input delay 0 at the pin, data
pins on ``BUFx4f_ASAP7_75t_R``), gives the view's 116.49 ps exactly. One condition at a time:

==========================================  ===================
Tile alone, FF                              Hold requirement
==========================================  ===================
as written (ideal clock edge, no derate)    116.49 ps
clk transition 14.1 ps                      119.86 ps
clk transition 28.5 ps (``u_tile_2``)       122.39 ps
5% derates                                  123.01 ps
derates and 28.5 ps                         129.21 ps
==========================================  ===================

The 12.7 ps are 5.9 ps of ideal clock edge and 6.5 ps of derate on the tile's clock tree and input
buffer. The data pin's driving cell adds 0.5 ps to the arrival, and both analyses read the same
tile SPEF. The top's tile gates give the tiles' clk pins 12.8 to 28.5 ps at FF and 22.7 to
48.1 ps at SS. At FF ten of the twelve lie within 1 ps of the median.

The hand-off script now gives the tile's clock port the median transition (13.7 ps at FF,
26.1 ps at SS). A first attempt with the slowest edge (28.5 ps and 48.1 ps) was dropped: it made
the other tiles' clock-to-output arcs late, and the worst hold from the tiles to the top on the
views rose from 56.9 to 69.5 ps at SS (flat timing 45.9 ps), from ``u_tile_10``. The derate part
cannot be carried by a check arc and stays a margin.

Before and after
----------------

``make handoff-liberty HANDOFF_BUILD=/var/cache/romansh-eq/scratch/views/handoff THREADS=3`` on the
release build rebuilt both levels' Liberty views with the changed script and passed::

    PASS handoff-liberty: within 5.0 ps at SS
    PASS handoff-liberty: within 5.0 ps at FF

with every port figure equal to release 1.0. The top's models differ only in the clock tree paths
of ``clk`` and in the arcs of ``scan_en`` and ``scan_in[0]`` to ``scan_in[7]``, which end in the
tiles and moved by 3.3 ps (FF) with the tile's later clock. The LEF is unchanged.

======================================================  ===============  ===============
Figure                                                  Release 1.0      Corrected
======================================================  ===============  ===============
``romansh_eq`` ``clk`` insertion, FF                    270.9 to 291.3   386.9 to 434.3
``romansh_eq`` ``clk`` insertion, SS                    427.9 to 700.6   621.6 to 700.6
same, with the release 1.0 tile views, FF and SS        -                383.6 to 431.1,
                                                                         613.8 to 700.6
``eq_tile`` ``clk`` insertion, FF                       112.6 to 139.8   115.9 to 143.0
``eq_tile`` ``clk`` insertion, SS                       185.9 to 230.6   193.7 to 238.5
View less flat hold, tile inputs near a miss, FF        +12.8            +9.5
same, without ``u_tile_2``                              +9.8             +6.5
View less flat hold, tile inputs near a miss, SS        +24.9            +17.0
Worst hold, top into tiles, FF (flat +10.2)             +17.3            +14.0
Worst hold, tiles to top, ``_early`` for min (+9.6)     +7.8             +10.9
Worst hold, between tiles, ``_early`` for min (+33.0)   +36.5            +36.4
======================================================  ===============  ===============

Flat timing puts the top's registers at 394.8 to 427.1 ps (mean 403.5) and the tiles' at 392.7 to
431.6 ps at FF, and 634.9 to 698.7 ps (mean 653.6) and 633.7 to 683.4 ps at SS, with a
``BUFx4f_ASAP7_75t_R`` on the clock pin (2.6 ps at FF). Near a miss is under 30 ps of flat hold at
FF (264 of 2,352 inputs) and under 80 ps at SS (153), where no tile input has less than 49.3 ps.

Not checked
-----------

- The shift mode and TT. All comparisons are func at SS and FF.
- The tile's flow views (``flow/scripts/views.tcl``), which the top's flow and sign-off read, are
  written with the same ideal clock edge and stay as they are for the frozen build. Had the flow
  written views of the top, they would carry the short insertion too. Both belong to the next
  rebuild.
- ``make handoff-liberty`` compares the port groups only, not the clock tree paths or the scan
  ports. The insertion was checked by the session above.
- The chip's own clock transition at the top's ``clk`` pin is not known, so the top's model keeps
  an ideal edge there.
