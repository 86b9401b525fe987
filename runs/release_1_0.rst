Release 1.0
===========

Release 1.0 was built from a clean clone of commit a7a832f into an empty build folder, with
``make signoff THREADS=12 SIGNOFF_OPTIONS=--release``. That one command rebuilt both levels from
RTL to GDS, ran the sign-off command at each level under the release bars and then ran the
project's checks and their bad inputs on the final netlists. Both levels gave SIGNOFF PASS.

Commit a7a832f pins the thread count of every stage to that of the build of record (run
``top_fourth_route``, signed off at commit 37d30eb), because detailed routing repeats exactly only
at a fixed count. It also moves three settings from the scripts into the top's configuration and
deletes three scripts that no target ran. A scratch run of the top's power-grid stage on the old
floorplan wrote a DEF equal to that of the build of record, line for line.

Stages
------

Times are from the time-stamped output of the make run (06:30:22 to the end of the checks).

==========  ================================  =======  ===========
Level       Stage                             Threads  Minutes
==========  ================================  =======  ===========
eq_tile     synthesis to floorplan            8        0.5
eq_tile     power grid                        8        0.3
eq_tile     placement                         8        2.8
eq_tile     clock tree                        8        1.5
eq_tile     routing                           8        17.1
eq_tile     final, GDS and views              8        1.6
eq_tile     sign-off (``--release``)          12       6.5
romansh_eq  synthesis and floorplan           12       0.4
romansh_eq  power grid                        12       1.1
romansh_eq  placement                         12       3.9
romansh_eq  clock tree                        12       1.9
romansh_eq  routing                           12       59.9
romansh_eq  timing ECO                        12       31.6
romansh_eq  fix stage                         7        45.1
romansh_eq  skew stage                        10       34.4
romansh_eq  final, GDS and bumps              12       1.1
romansh_eq  sign-off (``--release``)          12       12.4
both        project checks and bad inputs     12       58.1
==========  ================================  =======  ===========

The layout took 3 h 30 min from RTL to the top's GDS (06:30:22 to 09:59:59), and the whole
command 4 h 40 min (to 11:10:36).

The build repeats the build of record exactly. Every stage summary line equals that of the
37d30eb build, and so do these files: the tile's synthesized netlist, placed and routed
databases, final netlist, DEF, Liberty views and LEF, and the top's synthesized netlist and
databases up to the clock tree, with its final netlist and DEF. The top's routed database differs
in bytes but writes the same DEF. The SPEF files differ only in their date line and the GDS files
in their time stamps. For example, the last stage summary of the top's route::

    6_route: wns_ps -43.5 tns_ps -813.3 hold_ps -15.4 cells 20100 ... overflow 0 antenna_nets 0 drc 0

Sign-off
--------

::

    SIGNOFF PASS eq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS romansh_eq: 31 passed; not applicable: frozen, antenna, faults

The record check compared both levels with ``runs/signoff.csv`` and passed. The main figures:

==============================  ==================  ==================
Figure                          eq_tile             romansh_eq
==============================  ==================  ==================
Setup WNS at SS                 +5.0 ps             +6.1 ps
Hold WNS at FF                  +2.5 ps             +3.6 ps
Die area                        4,943.6 um2         82,287.9 um2
Cell area                       3,064.5 um2         2,947.4 um2
Power at TT                     8.93 mW             144.7 mW (estimate)
Bench throughput, latency       48 a cycle, 11      48 a cycle, 11
==============================  ==================  ==================

The top's power counts each tile at the tile's own workload and the SRAMs at their typical-only
model, so it is an estimate.

Project checks
--------------

The same make ran every project check on the final netlists, and each passed. Every bad input
then made its check fail, as it must, the two power-state bad inputs included.

=====================  ===================================================================
Check                  Result
=====================  ===================================================================
reset-xcheck           pass, no unknown control output in 483 clk and 452 cfg_clk cycles
tile-gate-release      pass, 2 edges from e+2 on all 144 tile releases, 0 of 5,904 gate
                       cycles differ from the planned enable
check-targets          pass, tile at 62.10% at the floorplan, top channels 4.425 um and
                       9.609 um, 9 chains
gating-share           pass, 28,050 of 29,585 flops (94.81%)
vt-share               pass, 9,950 of 286,420 cells SLVT (3.47%)
scan-shift             pass, tile 4 chains of 573, top 8 chains of 3,687 or 3,688 on clk and
                       one of 84 on cfg_clk
flat-timing            pass in func and shift at SS, TT and FF, worst setup +0.2 ps at SS
                       (tiles to top), worst hold +2.5 ps at FF inside the tiles (the same as
                       the tile alone), +10.2 ps at FF from the top to the tiles
power-states           pass, idle 5.6% and partial load 76.6% of full load (77.5% with
                       2 mW for each SRAM, an estimate), 99.8% of pins annotated
checks-bad             pass, each of the 8 bad inputs failed its check
checks-bad-final       pass, flat-timing-bad (2 inputs), power-states-bad-idle (idle read
                       100.0% of full load) and power-states-bad-parasitics (12 gate outputs
                       without parasitics)
=====================  ===================================================================

Flat timing read the top's registers at a mean clock arrival of 653.6 ps at SS (634.9 to
698.7 ps, 2,001 registers) and the tiles' at 659.6 ps (27,504 registers).

Hand-off views and power results
--------------------------------

``make handoff handoff-pins handoff-liberty power-results THREADS=3`` then ran on the same build
folder, beside the project checks. The hand-off LEF and Liberty files equal those that the same
targets wrote from the 37d30eb build, byte for byte. The pin check passed (north 97, south 338,
west 101 pins), and the top's Liberty models lie within 2.1 ps of flat timing at SS and 1.1 ps
at FF::

    decisions          clock to output, latest      194     802.8     804.9      -2.1 ...  dec_data[15] rise
    PASS handoff-liberty: within 5.0 ps at SS
    PASS handoff-liberty: within 5.0 ps at FF

``make power-results`` gave the table of the repository's results exactly as from the 37d30eb
build, at TT with 99.85% of leaf pins annotated::

    state         run        cells mW  internal switching   leakage  SRAMs mW  total mW  tile mW
    full load     workload    185.763   118.840    66.446     0.477     8.000   193.763   13.734
    idle          idle         10.388     7.860     1.887     0.642     8.000    18.388    0.048
    partial load  partial     142.223    91.466    50.229     0.529     8.000   150.223   10.119
    PASS power-results

The totals count 2 mW for each SRAM and are estimates. ``make pictures`` on the same build
wrote the README's layout picture unchanged.

What was not checked
--------------------

DRC ran on the windows that the sign-off command picks (170 of the top's 850 and 36 of the
tile's 64), and LVS traced metal and vias to the cells' pins, since the kit has no LVS deck.
Paths and power through the SRAMs rest on their typical-only model.
