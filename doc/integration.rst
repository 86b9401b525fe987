======================
Romansh-EQ integration
======================

Romansh-EQ is delivered as a hard macro, ``romansh_eq``, which the chip places eight times, once
for each lane of the 800G DSP. The macro is a rectangle of 497.178 by 165.51 um. It holds twelve
``eq_tile`` partitions in two rows and the top's spine with four ``fakeram7_256x32`` SRAMs. Samples
come in on the south edge from the deserializer, decisions leave on the north edge for the FEC,
and the register port, both resets and the scan ports are on the west edge. Signals are routed
on M1 to M7 inside the macro, and M8 and M9 carry its power mesh, which the chip feeds from bumps.

The notes below give what the chip needs to place, connect, feed and time the eight copies. The
function, the ports and the registers are in the Romansh-EQ specification and interface
documents. Every figure comes from the final layouts of run ``top_fourth_route``, the top and the
tile of the same build. The tile was built at commit 2b617bb and reproduced the figures of run B
of record "Tile hold budgets".
Figures that we measured for this hand-off were made by the make targets named with them, with
the hand-off scripts of commit 37d30eb.

Both levels are signed off. ``make signoff`` at commit 37d30eb gave SIGNOFF PASS for ``eq_tile``
and for ``romansh_eq`` on these layouts, and the views below were built from the same final
databases. Release 1.0 rebuilt both levels from a clean clone of commit a7a832f and came out
with the same final netlists, DEF and Liberty and LEF views, file for file. It gave SIGNOFF PASS
under the release bars at both levels, and ``make handoff``, ``make handoff-pins``,
``make handoff-liberty`` and ``make power-results`` on that build repeated the figures below
(record "Release 1.0").

.. list-table:: Sign-off of ``top_fourth_route`` at commit 37d30eb
   :header-rows: 1

   * - Figure
     - ``romansh_eq``
     - ``eq_tile``
   * - Setup, worst slack at SS
     - +6.1 ps
     - +5.0 ps
   * - Hold, worst slack at FF
     - +3.6 ps
     - +2.5 ps
   * - Port register skew from the mean at SS
     - 30.6 ps (at most 45.2)
     -
   * - Clock slew at TT
     - 41.0 ps (at most 60)
     -
   * - Clock latency at SS, mean at the top's registers
     - 653.6 ps
     -
   * - Pins over the slew or capacitance limit
     - none
     - none
   * - Static IR drop, worst rail
     - 1.38%, an estimate (at most 2.5%)
     - 0.45% (at most 0.5%)
   * - Power at TT, ``workload`` run
     - 144.7 mW (estimate)
     - 8.93 mW
   * - DRC
     - no marker, deck run on 170 of the 850 windows
     - no marker, deck run on 36 of the 64 windows
   * - LVS
     - clean
     - clean

DRC markers in the rules that the platform's stock cells break as well are not judged. The
top's power counts each tile at its sign-off figure, as explained under "Power results".


Release 1.1
===========

Release 1.1 adds the histogram hold (``CONTROL`` bit 3, ``ID`` version 8'h02; specification,
section "Histogram hold") and keeps ``dec_data`` unchanged through a compute reset until the
next word delivered (interface, section "Top ports"). It is laid out again from RTL (record
"Release 1.1"). The tile's layout is that of release 1.0, and the top keeps its floorplan and
power grid. The routed top of release 1.1 has the same outline and the same 538 pin shapes at
the same places as release 1.0, compared shape by shape. The two new registers are scan flops
on ``clk`` and join the chains that the flow stitches by location, so the chain lengths in the
section "Scan" change by a flop or two.

Release 1.1 is not signed off. ``make signoff`` on a clean clone of commit 39d9a6d gave
SIGNOFF PASS at both levels, with +7.6 ps of setup at SS and +4.7 ps of hold at FF at the top,
but the project's flat timing missed setup at SS by 1.7 ps on two paths from ``adc_valid``
(README, section "Release 1.1"). Until a clean run passes, release 1.0's hand-off views are the
signed-off ones, and the release 1.1 views below serve a chip's floorplan and first timing only.
Its tile is release 1.0's, rebuilt file for file. ``make handoff handoff-pins handoff-liberty``
built the hand-off views of release 1.1 from the final databases of that clean build. The pin
check passed (north 97, south 338, west 101 pins), and the top's Liberty models lie within
1.7 ps of flat timing at SS and 0.9 ps at FF.

For release 1.1 the chip's clock tree must allow for a mean ``clk`` arrival at the top's port
registers of 659.3 ps at SS and 399.6 ps at FF, and a mean ``cfg_clk`` arrival of 197.9 and
113.6 ps (sign-off's port skew check on the clean build). The section "Clocks" explains their
use with release 1.0's figures, and its model insertion ranges are release 1.0's as well.
``make power-results`` on the clean build gave 193.2 mW at full load, 18.5 mW idle and
149.6 mW at partial load at TT, each with 8 mW for the four SRAMs (estimates).

Every figure below is from the release 1.0 layout unless it names release 1.1. The ports, their
budgets and the power grid did not change.


Hand-off files
==============

``make handoff`` builds the views from both levels' final databases into ``build/handoff/``, one
folder a level, with ``SHA256SUMS`` beside them. The source folders are the make variables
``HANDOFF_TILE_SOURCE`` and ``HANDOFF_TOP_SOURCE`` (by default ``build/eq_tile`` and
``build/romansh_eq``). Each file is built again when the contents of its inputs change.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File (``romansh_eq`` and ``eq_tile`` alike)
     - Contents
   * - ``LEVEL.gds``
     - layout as streamed by the flow, with the tile's layout inside the top
   * - ``LEVEL.lef``
     - abstract: signal pins, supply straps above the signal layers as pins, every signal layer
       blocked
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - timing model at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), for max analysis
   * - ``LEVEL_slow_early.lib``, ``LEVEL_fast_early.lib``
     - the same models with the earliest clock-to-output delays, for min analysis
   * - ``LEVEL.v``
     - final netlist (the top instantiates ``eq_tile`` and ``fakeram7_256x32``)
   * - ``LEVEL.spef``
     - parasitics of the level's nets
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the functional and the scan shift mode

Each Liberty model is written in a separate openroad session from the level's flow
constraints, with no driving cell on the clock ports and zero source latency, so the chip's tree
and drivers are not counted twice. The top's model is built on the tile's hand-off models.
The platform has one set of extraction rules, so each level has one SPEF, which is read at both
corners, as the flow and sign-off read it. A flat analysis reads the top's SPEF for the top and the
tile's SPEF once for every instance ``u_tile_0`` to ``u_tile_11`` (``read_spef -path``).

The SDC files are the sign-off constraints of each mode, written back after they have been read
on the routed layout at both corners. Each port delay counts from the register whose clock
arrival is nearest the mean of the top's registers, which the file names as the reference pin,
so the files read without the sign-off command's procedure that computes it.

The top's GDS holds the SRAM as an empty cell named ``fakeram7_256x32``, because the platform's
memory has no layout. The chip must merge the memory's layout into that cell, which the four
instances ``u_histogram.g_ram[0].u_ram.u_macro`` to ``g_ram[3]`` place.


Outline and placement
=====================

.. figure:: pictures/eq_tile_6_final.png
   :width: 320

   The routed ``eq_tile``, 70.311 um square: placed cells in grey (fill, decap and tap cells left
   out), M4 wires in teal, M5 wires and supply straps in orange. Drawn from the tile's final
   database of the release 1.1 build, which is release 1.0's, by ``make pictures``
   (``flow/scripts/picture.py``).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 497.178 by 165.51 um (82,288 um2)
   * - Core, inside the outline
     - 2.16 um margin on every side
   * - Tiles
     - 70.311 um square, south row at y = 6.48 um in R0, north row at y = 86.4 um in MY
   * - SRAMs
     - 8.36 by 42 um, two facing columns at x = 229.554 and 259.254 um, y = 28.08 and 96.12 um
   * - Orientation on the die
     - R0 only
   * - Origin grid
     - 0.048 um in x and y
   * - Placement halo
     - 1.08 um on every side
   * - Routing keep-out
     - none beyond the LEF's blockages

Every copy is placed in R0. Inside the macro the north row of tiles is mirrored about the
vertical axis (MY), so that every ring link leaves from the downstream side of its tile. That
mirror is already in the layout and the views, and the chip needs to do nothing about it. The
tile outline is not a multiple of the M5 pitch and the row height, so the north row sits 33 nm
off the site grid to keep its pins on the tracks.

The whole macro has been checked in R0 only. Its outline is 10,357.875 by 3,448.125 pitches of
the 48 nm M4 and M5 tracks, so a copy mirrored about the vertical axis (MY) lands its edge pins on
the chip's tracks only with its origin at 30 nm modulo 48 nm. Its straps and bump sites would
still form a regular lattice, but the register port would move to the east edge and the lane
order along the south and north edges would reverse. No DRC or LVS run covers a mirrored copy, so
MY is not allowed as delivered. MX and R180 are not allowed either, because they would put the
samples on the north edge, away from the deserializer.

The origin must lie on the 48 nm grid in both axes. The edge pins sit on the block's M4 and M5
tracks, which start 12 nm from its origin, as the platform's tracks start 12 nm from the die's.
Copies that share one bump lattice must also be placed a multiple of 50 um apart. A copy pitch of
600 um along the lane row, for example, meets both.

Keep the chip's rows 1.08 um away from every edge, as the top keeps its rows away from the
tiles and SRAMs, so that the chip's taps and rails do not run up to the macro's boundary. The LEF
blocks M1 to M7 over the whole outline, so the chip's router needs no further keep-out. M8 and
M9 carry only the macro's supply straps, which the LEF gives as pins, and the chip may route
between them.


Pins
====

Signal pins are 24 nm wide and 84 nm deep on the edge, on M5 for the south and north edges and on
M4 for the west edge. ``make handoff-pins`` checks every pin of the LEF against the edge given in
the interface document and fails on any other edge (``make handoff-pins-bad`` shows it failing
on a copy with ``dec_valid`` moved to the south edge).

.. list-table::
   :header-rows: 1
   :widths: 10 22 24 44

   * - Edge
     - Ports
     - Pin centre (um)
     - Note
   * - south
     - ``clk``
     - x = 248.508
     - at the spine, beside ``adc_valid``
   * - south
     - ``adc_valid``
     - x = 248.604
     -
   * - south
     - ``adc_data[335:0]``
     - x = 71.676 to 423.516
     - grouped by tile column, each group holding the lanes of the south tile and of the north
       tile above it (lanes 0 to 3 and 20 to 23 at x = 268.8 to 272.0, lanes 8 to 15 at x = 418.2
       to 423.5, lanes 32 to 39 at x = 71.7 to 74.9)
   * - north
     - ``dec_valid``
     - x = 258.588
     -
   * - north
     - ``dec_data[95:0]``
     - x = 77.532 to 420.156
     - in the same column groups as the samples
   * - west
     - ``rst_n``, ``cfg_clk``, ``cfg_rst_n``
     - y = 78.300, 78.396, 78.492
     -
   * - west
     - ``cfg_req``, ``cfg_we``, ``cfg_ack``, ``scan_en``
     - y = 78.588 to 78.876
     -
   * - west
     - ``cfg_addr``, ``cfg_wdata``, ``cfg_rdata``
     - y = 78.972 to 86.172
     -
   * - west
     - ``scan_in[8:0]``, ``scan_out[8:0]``
     - y = 86.268 to 87.900
     -

The exact position of every bit is in the LEF. The east edge has no pins.


Power
=====

The macro has one supply pair, VDD and VSS at 0.7 V nominal. Its mesh runs over the whole
outline on M8 (horizontal) and M9 (vertical), with straps 1.2 um wide on a 5 um pitch for each
rail. The LEF gives every M8 and M9 strap as a pin of its net.

.. list-table::
   :header-rows: 1

   * - Rail
     - M9 straps, x (um)
     - M8 straps, y (um)
     - Bump sites, centre (um)
   * - VDD
     - 5.06 + 5 k to 6.26 + 5 k, k = 0 to 97
     - 5.06 + 5 k to 6.26 + 5 k, k = 0 to 31
     - (21.91 + 50 i, 16.91 + 50 j), i = 0 to 9, j = 0 to 2
   * - VSS
     - 2.56 + 5 k to 3.76 + 5 k, k = 0 to 98
     - 2.56 + 5 k to 3.76 + 5 k, k = 0 to 32
     - (46.91 + 50 i, 41.91 + 50 j), i = 0 to 8, j = 0 to 2

The bumps of each rail stand on a 50 um square lattice with 16 um pads, and the two rails are
offset by half a pitch in both directions. Each pad feeds the M9 straps of its rail where they
cross the M8 straps of that rail under it (nine points a pad), and the drop analysis takes exactly
these points (``flow/romansh_eq/bumps.toml``). The chip must place its bumps of each copy on these
sites. The chip's M8 and M9 mesh may also join the straps where they meet the outline.

Static IR drop is limited to 3% of the supply on each rail, measured from the bump sites. The
drops of the two levels add, so 2.5% is given to the top and 0.5% to each tile. Drop in the
chip's bumps and package is outside the 3%. In the sign-off of ``top_fourth_route`` at commit
37d30eb the top drops 1.29% on VDD and 1.38% on VSS, estimates with each SRAM counted at 2 mW,
and the tile drops 0.45%.


Clocks
======

``clk`` is the compute clock at 903.3 ps (1.107 GHz) and enters on the south edge at the spine.
``cfg_clk`` is the register port's clock at 8 ns, asynchronous to ``clk``, and enters on the west
edge. In scan shift both ports carry a 10 ns clock. The uncertainty that the block was closed
with is 27 ps for setup and 8 ps for hold.

.. figure:: pictures/romansh_eq_clock.png
   :width: 480

   Clock distribution of ``romansh_eq`` over its floorplan: the trunk from the ``clk`` pin up the
   spine and along the strips and the row channel (blue), its 32 taps (orange) and the twelve
   tile gates with their balance buffers (red). Drawn from the top's final database of the
   release 1.1 build by ``make pictures`` (``flow/scripts/clock_picture.tcl`` and
   ``flow/scripts/picture.py``). The register trees below the taps are left out.

Inside, ``clk`` drives the top's registers through a tree that delays them to meet the tiles'
registers, which sit behind the twelve tile gates and each tile's 208 ps of insertion. The
timing models carry the insertion delay from each clock pin to the registers behind it as
``min_clock_tree_path`` and ``max_clock_tree_path`` (rising edge, no derate). At the top these
count the tiles' registers with their own insertion, so they span every register that ``clk``
reaches.

.. list-table:: Insertion delay of the hand-off models against the registers in flat timing
   :header-rows: 1

   * - Clock pin
     - Model, SS (ps)
     - Model, FF (ps)
     - Registers in flat timing, SS (ps)
     - Registers in flat timing, FF (ps)
   * - ``romansh_eq`` ``clk``
     - 621.6 to 700.6
     - 386.9 to 434.3
     - top 634.9 to 698.7 (mean 653.6), tiles 633.7 to 683.4
     - top 394.8 to 427.1 (mean 403.5), tiles 392.7 to 431.6
   * - ``romansh_eq`` ``cfg_clk``
     - 148.0 to 176.7
     - 92.0 to 114.0
     - 188.2 to 206.3 (mean 195.1)
     - 105.0 to 123.1 (mean 112.0)
   * - ``eq_tile`` ``clk``
     - 193.7 to 238.5
     - 115.9 to 143.0
     -
     -

The models in this table were built from the final databases of the release 1.0 build (commit
a7a832f) with the corrected hand-off script, in a scratch run of ``make handoff-liberty`` on that
build (record "View findings"). The register arrivals are from flat timing of the same layouts
(``make flat-timing``), which drives each clock pin with the same ``BUFx4f_ASAP7_75t_R`` as the
data pins, where the models measure from the pin with no driver. Without that driver the top's
registers arrive 2.6 ps sooner at FF (392.2 to 424.5 ps, mean 400.9 ps).

The models delivered with release 1.0 gave ``clk`` 427.9 to 700.6 ps at SS and 270.9 to
291.3 ps at FF, so at FF even the latest insertion lay below every register. OpenSTA's
``write_timing_model`` picks the earliest and the latest register by their latency with the
tiles' insertion counted, but writes only the delay up to the chosen pin. At FF both ends fell on
tile clock pins (``u_tile_3`` and ``u_tile_8``), so the 112.6 to 139.8 ps inside the tile were
lost. At SS the latest register is one of the top's own and only the earliest was short. The
hand-off script now writes the whole latency that ``report_clock_latency
-include_internal_latency`` gives for the same registers. The ``clk`` insertion of the release
1.0 models must not be given to a chip tree builder.

The tile's models are now written with the transition that the top's tile gates give most tile
clock pins, 26.1 ps at SS and 13.7 ps at FF (the median of the twelve pins, which range from
22.7 to 48.1 ps at SS and 12.8 to 28.5 ps at FF). The release 1.0 models assumed an ideal edge
there and put the tile's registers 7.8 ps (SS) and 3.3 ps (FF) early, at 185.9 to 230.6 ps and
112.6 to 139.8 ps. See "Estimates and known weaknesses" for what this means for hold.

Every port budget of the block counts from the mean clock arrival at its registers, not from the
pin. The chip's tree must therefore reach the ``clk`` pin 653.6 ps (SS) and 403.5 ps (FF) earlier
than it reaches the chip's registers that drive ``adc_data`` and take ``dec_data``, and
``cfg_clk`` 195.1 ps and 112.0 ps earlier than the register port's master. In a chip tree
builder this is the ``clk`` pin as a sink with that insertion. For example, if the deserializer's
output registers are clocked 800 ps after the chip's clock root at SS, the tree should reach each
copy's ``clk`` pin at 146.4 ps. Any difference between the two arrivals comes off the sample and
decision budgets below. The Liberty models include the internal insertion in every arc, so a chip
analysis with the models needs no further latency for the macro.


Resets
======

``rst_n`` (compute) and ``cfg_rst_n`` (configuration) enter on the west edge. Both are asynchronous
and active low. Each goes straight to a two-flop synchronizer in its clock domain, and its path is
bounded to one compute cycle, so the chip's reset nets only need to be free of glitches. The
compute reset reaches the tiles one register later.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n``
     - low for 8 ``clk`` cycles
   * - ``cfg_rst_n``
     - low for 4 ``cfg_clk`` cycles
   * - both together
     - the same, each in cycles of its clock

The resets may be asserted and released in either order. Let e be the first ``clk`` edge that sees
``rst_n`` high. Words with ``adc_valid`` high up to edge e+1 are discarded, and from e+2 on they
are taken. A register access raised while the compute domain is in reset waits until it has left
reset. The port ignores requests while ``cfg_rst_n`` is low, so the master should drop
``cfg_req`` during that reset. Every register returns to its reset value with a compute reset, so
the configuration must be written again after each one. What each reset does to traffic and to
accesses in flight is given in the specification, section "Resets", and the interface document,
section "Resets at the register port".


Port timing
===========

The budgets are those of the Romansh-EQ interface, section "Top ports", and of the SDC files.
Every port is modelled with a ``BUFx4f_ASAP7_75t_R`` driver and a 5 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, max (ps)
     - Outside the block, min (ps)
   * - ``adc_valid``, ``adc_data``
     - ``clk``
     - input delay 400
     - 0
   * - ``dec_valid``, ``dec_data``
     - ``clk``
     - output delay 360
     - 0
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_clk``
     - input delay 4,000
     - 0
   * - ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     - output delay 4,000
     - 0
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - shift clock, 10 ns
     - 5,000
     - 0
   * - ``rst_n``, ``cfg_rst_n``
     - none
     - path to the synchronizer at most 903.3
     - no hold check

In the shift mode the inputs ``adc_valid``, ``adc_data`` and the register port take the shift
budget as well. Relative to the pin and with outputs at 5 fF, the models of ``top_fourth_route``
give the sample inputs a setup time of -481.9 to -277.3 ps and a hold time of 456.7 to 543.5 ps
at SS (-316.4 to -140.5 ps and 307.7 to 341.4 ps at FF). The decisions leave 755.9 to 957.6 ps
after the ``clk`` pin at SS (457.7 to 557.2 ps at FF), and the earliest is 736.8 ps at SS and
448.4 ps at FF.

The models were compared port by port with flat timing of the same netlists and parasitics
(``make handoff-liberty``, which fails on a difference of more than 5 ps). Flat timing here is
OpenSTA with both netlists, the top's SPEF and the tile's SPEF on each of the twelve instances,
under the conditions of the models (clocks propagated from the pins, no derate, no uncertainty,
outputs at 5 fF). The difference is model less flat, so a positive setup or hold figure is
pessimistic and a positive earliest clock-to-output figure is optimistic for hold at the
receiving register.

.. list-table:: Model less flat timing, worst port of each group (range over the group)
   :header-rows: 1

   * - Ports
     - Figure
     - Arcs
     - SS (ps)
     - FF (ps)
   * - ``adc_valid``, ``adc_data``
     - setup
     - 674
     - 0.0
     - 0.0
   * - ``adc_valid``, ``adc_data``
     - hold
     - 674
     - 0.0
     - 0.0
   * - ``dec_valid``, ``dec_data``
     - clock to output, latest
     - 194
     - -2.1 (-2.1 to -0.7)
     - -1.1 (-1.1 to -0.5)
   * - ``dec_valid``, ``dec_data``
     - clock to output, earliest (``_early``)
     - 194
     - -2.1 (-2.1 to +0.7)
     - -1.1 (-1.1 to +0.6)
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - setup
     - 92
     - 0.0
     - 0.0
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - hold
     - 92
     - 0.0
     - 0.0
   * - ``cfg_ack``, ``cfg_rdata``
     - clock to output, latest
     - 66
     - -1.5 (-1.5 to -0.9)
     - -1.0 (-1.0 to -0.6)
   * - ``cfg_ack``, ``cfg_rdata``
     - clock to output, earliest (``_early``)
     - 66
     - -1.5 (-1.5 to -0.9)
     - -1.0 (-1.0 to -0.6)

An arc is one port bit and one edge. Setup and hold agree to the tenth of a picosecond. The
clock-to-output tables are off by up to 2.1 ps, because the model evaluates its driver at the
load alone where the flat analysis adds the wire. At a few decision pins the earliest arrival of
the model is up to 0.7 ps later than flat timing, which is optimistic for hold by that much.

Each model is written twice. The ``_early`` model holds the earliest clock-to-output arrivals,
measured in the same session and taken off the latest model's delay tables, and must be read for
min analysis (``read_liberty -min`` in OpenSTA). A model with the latest arrivals alone would let
hold at the chip's receiving registers pass with margin that it does not have.

The models carry no derate and no uncertainty. Chip timing applies its derates, but a derate on the
model's arcs does not reach the clock tree and logic inside the block behind a setup or hold
arc. The same ``make handoff-liberty`` run times the worst port of each group once more with the
block's 5% derates.

.. list-table:: Change of each group's worst figure under 5% derates in flat timing
   :header-rows: 1

   * - Ports
     - Figure
     - SS (ps)
     - FF (ps)
   * - ``adc_valid``, ``adc_data``
     - setup time, hold time
     - +48.0, +39.2
     - +31.7, +23.5
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - setup time, hold time
     - +14.5, +11.0
     - +9.1, +6.9
   * - ``dec_valid``, ``dec_data``
     - latest, earliest clock to output
     - +48.0, -36.9
     - +27.9, -22.5
   * - ``cfg_ack``, ``cfg_rdata``
     - latest, earliest clock to output
     - +18.4, -15.8
     - +10.3, -9.1

The output figures are what a 5% derate on the model's clock-to-output arcs gives as well
(5% of the latest 957.6 ps at SS is 47.9 ps), so the chip's derates cover them. The setup and
hold times of the inputs are check arcs, which a delay derate does not change.

A chip analysis with the models must therefore keep 48.0 ps of setup and 39.2 ps of hold margin
at the sample inputs at SS (31.7 ps and 23.5 ps at FF), and 14.5 ps and 11.0 ps at the register
port (9.1 ps and 6.9 ps at FF), or time the interfaces with the SDC budgets above, which the
block's sign-off covers with its derates. The sign-off's worst hold path at FF starts at
``adc_valid`` (see "Estimates and known weaknesses").


Scan
====

Scan is full scan with the chains stitched in the layout. Both clock ports carry the 10 ns shift
clock while ``scan_en`` is high, and ``scan_en`` drives the scan enable of every flop and the test
enable of every clock gate, so gated flops shift as well.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length (flops)
     - Path
   * - 0
     - ``clk``
     - 3,687
     - ``scan_in[m]``, tile chains 6m to 6m+5, the top's flops, ``scan_out[m]``
   * - 1 to 7
     - ``clk``
     - 3,688
     - as above
   * - 8
     - ``cfg_clk``
     - 84
     - the register port's flops

Tile chain 4t + j is chain j of tile t. Each tile has four chains of 573 flops. The lengths are
those that ``make check-targets`` counts on the placed layouts of release 1.1, and the scan shift
simulation of its final netlists (``make scan-shift``) found the same lengths and passed on every
chain. Chain 0 inverts an odd number of times from end to end, the others an even number.

``scan_en`` must be stable at every shift clock edge. Raise it at least one shift period (10 ns)
before the first shift edge and lower it at least one shift period before the capture edge,
since the block bounds its paths to 10 ns and times them in the shift mode with 5 ns outside the
block. ``scan_in`` and ``scan_out`` have 5 ns outside the block on the shift clocks. Hold both
resets high while shifting. No chain crosses between ``clk`` and ``cfg_clk``, so the two shift
clocks need not be aligned.


Power results
=============

Power is measured at TT (0.7 V, 25 C) on the final netlists of ``top_fourth_route`` with routed
parasitics at both levels, with activity from gate-level simulation of the testbench runs in each
state (``make power-results``, which also runs the power-state check). Full load is the
``workload`` run (all groups at 8 bits, adaptation on), idle the ``idle`` run (lane up,
``adc_valid`` low), and partial load the ``partial`` run (all three tap groups at 4 bits). The
tile table gives the mean of the twelve tiles. Each SRAM is counted at 2 mW in every state, apart
from the standard cells.

.. list-table:: Block
   :header-rows: 1

   * - State
     - Bench run, window
     - Standard cells (mW)
     - SRAMs (mW)
     - Total (mW)
   * - full load
     - ``workload``, 2,000 cycles
     - 185.76
     - 8.0
     - 193.76
   * - idle
     - ``idle``, 560 cycles
     - 10.39
     - 8.0
     - 18.39
   * - partial load
     - ``partial``, 1,500 cycles
     - 142.22
     - 8.0
     - 150.22

.. list-table:: One tile (mean of the twelve)
   :header-rows: 1

   * - State
     - Total (mW)
     - Range over the tiles (mW)
   * - full load
     - 13.734
     - 13.654 to 13.921
   * - idle
     - 0.048
     - 0.048
   * - partial load
     - 10.119
     - 10.035 to 10.329

The top's cells outside the tiles take 20.96 mW at full load, 9.81 mW idle and 20.80 mW at partial
load. In the idle state the tile gates are closed, so a tile draws only its leakage. Idle is 5.6%
of full load in standard-cell power (at most 15%), and partial load 76.6% (77.5% with the SRAMs, at
most 80%). The totals with the SRAMs are estimates, because the 2 mW a macro is an assumption for a
memory that has a typical view only. The power-state check passed, and its timer sessions annotated
950,614 pins from the simulation in every state. Its two bad inputs did not finish in the 37d30eb
run, so that run does not show that the check still fails on them (record "Top, fourth route").

The sign-off command reports 144.7 mW for the same layout at commit 37d30eb, less than the
full load above. Its power check counts each tile at the 8.93 mW of the tile's sign-off run,
with the tile's workload, where the table above times the tiles under the block's
``workload`` run (13.734 mW a tile).


Estimates and known weaknesses
==============================

The SRAM has a typical view only (``fakeram7_256x32``), which is read at every corner with its
delays derated by 10% each way. Every figure that passes through the SRAM is therefore an
estimate: its 2 mW a macro, the block totals that include it, and the drop analysis of the top,
which counts the same 2 mW. None of the port figures above passes through an SRAM. The halo and
the latency target are derived from the block's rules and have not been checked in a chip
floorplan.

Nothing is open in the sign-off of ``top_fourth_route`` (commit 37d30eb). The known weaknesses
that matter to the chip are the thin hold margins at FF: +3.6 ps in the top, on the path from
``adc_valid`` into ``u_histogram.valid[0]``, and +2.5 ps in the tile. The top's worst hold path
starts at a port, so it is the first to fail if ``adc_valid`` changes sooner after the clock edge
than the budget's minimum of 0 ps outside the block allows.

Flat timing (``make flat-timing``) also times the paths between the top and the tiles, which
the sign-off times on the tiles' Liberty views. On the layouts before the last skew stage it read
12.7 ps less hold at FF than the tile's FF view at the tile input ``u_tile_2/smp_data[21]``, where
hold then failed by 0.8 ps (record "Top, fourth route", section "Project checks"). The skew stage
now places hold buffers ahead of every tile input with less than 20 ps of hold on the views (75
buffers at 74 inputs). On the layouts signed off at commit 37d30eb, flat timing at FF meets hold
in both modes with +10.2 ps from the top into the tiles and +2.5 ps inside the tiles, the same as
the tile alone.

The same path on the release build (``sample[77]`` through ``tile_hold12252`` into
``u_tile_2/link_out[21]``) reads +24.2 ps on the release 1.0 views and +11.4 ps in flat timing at
FF, under the sign-off constraints. Compared point by point (record "View findings"), both
analyses agree up to the tile's pins: the data reach the pin at 440.6 ps against 440.5 ps, and the
clock path pessimism removed is 6.4 ps in both. The difference lies in the tile's hold
requirement, which the view gives as 116.5 ps and flat timing puts at 129.2 ps. Rebuilt in the
tile alone, the view's 116.5 ps became:

.. list-table:: Hold requirement at ``smp_data[21]`` of the tile alone, FF
   :header-rows: 1

   * - Condition
     - Requirement (ps)
   * - as the release 1.0 view was written (ideal clock edge, no derate)
     - 116.5
   * - clock transition of 28.5 ps, as the top gives ``u_tile_2``
     - 122.4
   * - 5% derates
     - 123.0
   * - both
     - 129.2

So 5.9 ps came from the ideal clock edge at the tile's ``clk`` pin, and 6.5 ps from the derates
on the tile's own clock tree and input buffer, which a hold check arc in a Liberty model cannot
carry. The driving cell that the view keeps on the data pins adds 0.5 ps, and both analyses read
the same tile SPEF. The corrected tile views take the median clock transition of the twelve tile
pins (see "Clocks"). ``u_tile_2`` receives the slowest edge of the twelve, so 2.6 ps of the
first part remain there.

How far the views can be trusted for hold was measured at every data input of every tile (2,352
pins), as the view's hold slack at the pin less the worst flat hold slack through it, under the
sign-off constraints. These are scratch runs on the release build, with the tile views of release
1.0 and the corrected ones.

.. list-table:: Hold on the tile views less hold in flat timing
   :header-rows: 1

   * - Figure
     - Release 1.0 views, FF (ps)
     - Corrected views, FF (ps)
     - Release 1.0 views, SS (ps)
     - Corrected views, SS (ps)
   * - Tile inputs near a miss in flat timing, ``u_tile_2``
     - +12.8
     - +9.5
     - +24.9
     - +17.0
   * - Tile inputs near a miss in flat timing, other tiles
     - +9.8
     - +6.5
     - +18.9
     - +11.1
   * - Worst path from the top into the tiles (flat +10.2 at FF, +49.3 at SS)
     - +7.1
     - +3.8
     - +10.6
     - +2.8
   * - Worst path from the tiles to the top, ``_early`` views for min (flat +9.6, +45.9)
     - -1.8
     - +1.3
     - -5.1
     - +2.3
   * - Worst path between tiles, ``_early`` views for min (flat +33.0, +80.2)
     - +3.5
     - +3.4
     - +12.4
     - +12.0

Near a miss means less than 30 ps of hold in flat timing at FF (264 inputs) and less than
80 ps at SS (153 inputs), since no tile input has less than 49.3 ps at SS. The inputs with the
largest excess are ``u_tile_2/smp_data[12]``, ``u_tile_0/link_in[83]`` (FF) and
``u_tile_1/smp_data[12]`` (SS). Larger differences, up to +19.8 ps at FF, occur only at inputs
with at least 32.9 ps of hold in flat timing.

A top timed on the corrected tile views must therefore keep 10 ps of hold margin at the tile
inputs at FF and 17 ps at SS, about 5% of the tile's insertion plus the slower edge at
``u_tile_2``. The skew stage's 20 ps covers FF. With the ``_early`` views for min analysis, hold
at the tile outputs agrees with flat timing within 2.3 ps. Flat timing remains the check of
record for paths between the levels. Note that the top's flow and sign-off read the tile views
that the tile's own flow writes, which share the ideal clock edge of the release 1.0 hand-off
views and have no ``_early`` twin.

The top's ``clk`` insertion in the release 1.0 hand-off models is wrong at both corners and is
corrected as described under "Clocks".
