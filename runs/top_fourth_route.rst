Top, fourth route
=================

The whole block was built again from an empty build folder on a new machine. The tile went from
RTL to its views at 8 threads (commit 2b617bb, with the tile's RTL and constraints of run B of
record "Tile hold budgets"), and the top from synthesis to GDS at 12 threads with the flow of
commit 73dd15e. It is the second attempt at the electrical class that the ECO of record "Top,
third route" broke.

Changes
-------

- Route stage (``flow/romansh_eq/route_gr.tcl``): after the clock balance, slew and
  capacitance are repaired on global-route parasitics with a margin of 30%
  (``route_electrical_margin``), and setup with a margin of 15 ps (``route_setup_margin``),
  before the stage's own repair without margins.
- ECO (``flow/scripts/eco.tcl``): every net is first estimated from global routing and the
  routed extraction is read over it, so that a net that repair splits or loads anew is timed on
  its incremental global route instead of on wire-load models (EST-0027). Electrical repair
  runs first, with a margin of 10%, then the clock balance, setup and hold.
- The ECO's margin setting ``eco_electrical_margin`` of 25% on wire-load estimates is gone.

A scratch session on the tile's final database showed how the ECO's parasitics behave. After
``estimate_parasitics -global_routing`` and ``read_spef``, worst setup read the extraction's
+5.4 ps. A buffer then inserted with ``insert_buffer`` gave both nets global-route parasitics
(0.22 fF and 2.73 fF of wire, against 2.25 fF extracted for the old net) and no EST-0027. A
second estimate of every net read +0.2 ps.

Tile
----

The tile came out as in run B, with 22,166 cells and 3,064.5 um2 of cells, routed clean. Its
final stage read setup +5.4 ps at SS and hold +2.5 ps at FF. Sign-off of
``signoff/eq_tile.toml`` on it gave SIGNOFF PASS with setup +5.0 ps at SS, hold +2.5 ps at FF and
8.93 mW (``make signoff`` at 6e03aa4, with the record check comparing ``runs/signoff.csv``, 28
passed).

Placement and clock tree
------------------------

Placement and the tree stage gave the third route's figures to the digit (placement -34.9 ps
at SS with ideal clocks; tree stage -27.1 ps setup, -1.2 ps hold, 18,721 cells), though they
ran at 12 threads instead of 8.

Global route
------------

Global routing had no overflow (16.94% of the resources used, M4 the fullest at 29.40%). The
clock balance on global-route parasitics read::

    before balance at slow: register groups 362.9 to 683.5 ps, tiles' registers 585.2 to 662.3 ps
    before balance at fast: register groups 215.9 to 432.8 ps, tiles' registers 355.3 to 419.0 ps
    clock balance: 63 groups to 683.5 ps at SS, 264 buffers

Repair then ran as follows::

    repair_design, 30% margin:    511 slew and 1 capacitance violations; 701 buffers in 481 nets
    repair_timing, 15 ps margin:  WNS -201.9 ps, 505 endpoints -> -18.8 ps, 12 endpoints
    repair_design, no margin:     13 slew violations repaired
    repair_timing, no margin:     -18.8 ps -> +3.2 ps
    repair_timing -hold:          -36.5 ps on 241 endpoints -> 343 hold buffers
    after legalization and the incremental global route: setup -43.5 ps, hold -15.4 ps

A scratch session that ran the stage up to detailed routing (same figures) read 30 setup
endpoints below zero, the worst the decision registers ``dec_data[88..95]`` (-43.5 ps) and the
tile gate enables of tiles 8 and 9 (-39.9 ps), and 14 pins over the slew limit. The worst of
these is the coefficient net ``coef_taps[75]``: an ``INVx8`` drives three ``BUFx16f`` repeaters
that repair added and tile 0's pin, over about 320 um of wire (54.5 fF), and the repeater
farthest east sees 561.6 ps of slew. The repair had passed that net on its own estimate.

Detailed routing took 42 minutes at 12 threads (peak 21.2 GB) and ended clean after seven
passes (10,933, 2,261, 1,628, 57, 8, 8 and 0 markers). The stage's summary line::

    6_route: wns_ps -43.5 tns_ps -813.3 hold_ps -15.4 cells 20100 ... overflow 0 antenna_nets 0 drc 0

Timing ECO
----------

The first ECO run stopped at its electrical repair. Global-route estimates of the routed
database lack guides to some scan enable pins (EST-0026), and repair could not build a net's
tree from them::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_map_compose.prefix\[0\]\[10\]$_DFFE_PP_/QN' and net '_00434_' at grid (252795, 115995):
    found route to 2 pins, expected 3

A scratch session on the tile's final database showed that a placement estimate serves as well:
every net read the extraction after ``read_spef`` (setup +5.4 ps), and a buffer inserted after
it gave both of its nets Steiner estimates and no EST-0027. The ECO now estimates from
placement before reading the extraction (commit a037d5a) and was run again.

On the routed extraction the top read::

    routed: setup_slow_ps -106.6 tns_slow_ps -635.3 hold_slow_ps -9.0 ... hold_fast_ps -6.1

and 8 pins over the slew limit (worst 454.0 ps at ``wire8058/A`` on ``coef_taps[75]``),
against 129 pins and 666.1 ps after the third route's detailed routing. The ECO then did::

    repair_design, 10% margin:   22 slew violations, 6 buffers
    clock balance:               register groups 604.6 to 654.1 ps, tiles 600.4 to 651.7 ps at SS; 62 buffers
    repair_timing -setup:        -88.1 ps on 16 endpoints -> +5.1 ps (20 resized, 2 buffers)
    repair_timing -hold:         -17.4 ps on 157 endpoints -> +5.0 ps, 155 hold buffers

The ECO rerouted 513 nets and ended clean (0 markers). Its second run took 32 minutes at 12
threads, extraction included, against about two hours in the third route. On the patched extraction::

    6_eco: wns_ps -39.8 tns_ps -96.3 hold_ps 1.3 ... drc 0 changed_nets 513

Setup now misses on 5 endpoints by up to 39.8 ps, and the same 8 pins stay over the slew
limit. The setup repair had passed its changes on their Steiner estimate (+5.1 ps), which the
routes did not keep. The electrical repair buffered at the drivers of the long coefficient nets,
where the wire itself makes the slew (``coef_taps[75]``: 454.0 ps before, 454.2 ps after).

Sign-off of the ECO's layout
----------------------------

A whole ``signoff run`` on this layout (commit 0f97939, folder ``romansh_eq_r1``, not
recorded) read exactly the flow's figures: setup -39.677 ps at SS on 5 of 6,776 endpoints,
``u_map_compose.block_state[0]`` to ``dec_data[95]``, and the same 8 slew pins (worst
``wire8058/A`` at 454.2 ps). Every other check that had finished passed, hold and clocks among
them.

Fix stage
---------

Both remaining classes had one cause each, so a stage of its own (``flow/scripts/fix.tcl``,
commit 81db8b1) mends them on the ECO's database and extraction:

- A load over 90% of the slew limit gets a ``BUFx12f`` halfway from its driver, moved out of
  any macro toward the driver, shared by loads within 30 um of each other. Repair at the driver
  leaves the wire's own delay in place, which is what made these slews.
- Setup is repaired by sizing, Vt swaps and pin swaps only, which keep every net's extracted
  parasitics, and hold by buffers.

A scratch session on the ECO's database showed sizing alone taking setup from -39.8 ps to
+6.4 ps on the extraction. The stage ran for 46 minutes at 7 threads (a sign-off run shared the
machine)::

    fix: 18 slew repeaters
    repair_timing -setup:  7 endpoints, 7 cells resized (5 Vt swaps), 4 pin swaps
    repair_timing -hold:   3 hold buffers
    6_fix: ... drc 0 changed_nets 58 repeaters 18

On the final extraction no pin was over the slew or capacitance limit, hold read +5.0 ps at
FF, and setup -19.9 ps at SS on 3 endpoints (``u_tile_2`` to ``u_lms.half_sum[0][11]``, -13.6 ps
into ``dec_data[95]``, -10.8 ps into ``u_lms.half_sum[0][17]``). The sizing had read +6.4 ps on
the fix stage's timing, so about 26 ps of it did not survive legalization and the reroute of 58
nets. What is left is wire delay on the routed paths into these three registers.

Skew stage
----------

The three registers launch paths with 655.8, 663.2 and 365.3 ps of setup slack at SS, and their
inputs have 41.7, 41.4 and 33.3 ps of hold slack at FF (scratch session on the final database).
The skew stage (``flow/scripts/skew.tcl``, commit daa2dab) extracts the fixed database and puts
``BUFx12`` clock buffers, one at a time, ahead of each register whose input misses setup by the
margin, while its launched paths keep the setup margin and its input the hold margin. On the
same database in a scratch session it placed 2, 1 and 1 buffers (+21.9, +6.0 and +10.2 ps at the
three inputs), and hold repair added one buffer. Setup then read +5.8 ps and hold +5.0 ps.

The stage ran at 12 threads in 18 minutes (02:26 to 02:44, extraction and a detailed route of
the whole die for 9 changed nets included). On its own extraction it read::

    fixed:   setup_slow_ps -19.5 ... hold_fast_ps 5.3
    skew: u_lms.half_sum[0][11]$_DFFE_PP_, 2 clock buffers, setup slack 22.2 ps
    skew: dec_data[95]$_DFF_P_, 1 clock buffers, setup slack 5.9 ps
    skew: u_lms.half_sum[0][17]$_DFFE_PP_, 1 clock buffers, setup slack 10.2 ps
    skewed:  setup_slow_ps 5.8 ... hold_fast_ps 5.3
    6_skew: ... drc 0 changed_nets 9 clock_buffers 4

and the final stage's extraction read setup +6.1 ps at SS and hold +5.1 ps at FF.

Sign-off
--------

``make signoff THREADS=10 SIGNOFF_OPTIONS=--record`` at commit e9cbab0 (pending list empty)
found every stage current. Both sign-off runs and the first project checks took 21 minutes::

    SIGNOFF PASS eq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS romansh_eq: 30 passed; not applicable: frozen, antenna, faults, record

The project's checks then stopped at ``check-targets``, whose top part read two settings that the
top's configuration had since renamed (``build`` and ``sram_halo``). The check was mended
(commit 6e03aa4, which also holds the recorded figures) and ``make signoff THREADS=10`` was
run again at that commit, this time comparing ``runs/signoff.csv``.

==============================  ============  ============  ==============  ==============
Figure (sign-off)               Second route  Third route   Fourth route,   Fourth route,
                                                            e9cbab0         37d30eb
==============================  ============  ============  ==============  ==============
Setup WNS at SS                 -120.9 ps     -781.4 ps     +6.1 ps         +6.1 ps
                                                                            (TT +108.1 ps)
Hold WNS at FF                  -0.9 ps       +2.9 ps       +3.5 ps         +3.6 ps
Slew misses at SS               50 pins       244 pins      0               0
Port skew at SS                 112.1 ps      17.8 ps       30.7 ps         30.6 ps
Clock slew at TT                108.7 ps      40.8 ps       41.0 ps         41.0 ps
Clock latency at SS             534.7 ps      642.1 ps      653.5 ps        653.6 ps
IR drop, worst rail (estimate)  4.94%         1.37%         1.38%           1.38% (VSS),
                                                                            1.29% (VDD)
Power at TT (estimate)          140.4 mW      not run       144.7 mW        144.7 mW
Top cells                       22,289        19,671        20,353          20,428
==============================  ============  ============  ==============  ==============

The 37d30eb column is the build of record, from its sign-off report of the top
(``build/signoff/romansh_eq/report.json``). The repository's results table and the integration
notes quote it. Figures that pass through the SRAMs rest on their typical-only model and are
estimates. The IR drop is one of them, because it counts 2 mW for each SRAM.

The second ``make signoff THREADS=10`` (commit 6e03aa4) gave SIGNOFF PASS at both levels again,
now with the record check comparing ``runs/signoff.csv`` (tile 28 passed, top 31 passed), and took
51 minutes with the project's checks up to flat timing, where it stopped.

Project checks
--------------

==========================  ==========================================================
Check (commit 6e03aa4)      Result
==========================  ==========================================================
reset-xcheck                pass
tile-gate-release           pass, 0 of 5,904 gate cycles differ from the planned enable
check-targets               pass (top channels 4.425 um and 9.609 um, 9 chains)
gating-share                pass, 28,050 of 29,585 flops (94.81%)
vt-share                    pass, 9,950 of 286,345 cells SLVT (3.47%)
scan-shift                  pass, tile 4 chains of 573, top 8 of 3,687 or 3,688 and 1 of 84
flat-timing                 fail, hold -0.8 ps (func FF) and -0.7 ps (shift FF)
power-states                not run by this make (it stops at the first failing check)
==========================  ==========================================================

Flat timing met setup in every mode and corner (worst +0.2 ps at SS, from the tiles to the top)
and hold everywhere but at FF, where one path misses::

    sample[77]$_DFF_P_/QN -> hold12104 -> _14942_ -> u_tile_2/input4874 -> u_tile_2/link_out[21]/D
    -0.8 ps (func FF), -0.7 ps (shift FF)

Inside the tiles flat timing reads +2.5 ps of hold at FF, the same as the tile alone. On the
views the same tile input (``u_tile_2/smp_data[21]``) has +11.9 ps, so flat timing reads 12.7 ps
less there. We have not found why the tile's FF view is so optimistic at its sample inputs. In
this flat timing run, 67 of the top's tile inputs have less than 20 ps of hold on the views.

``make power-results`` (hand-off scripts, same netlists) stopped in its power-state check on
three trunk buffers whose nets have no load and no wire (``clock_spine_000_1``,
``clock_spine_110_1``, ``clock_spine_111_1``), which the check let through only for pins on no
net. The check now lets both through. Its timer runs on these netlists had finished before it
stopped.

Skew stage again, with hold at the tiles' inputs
------------------------------------------------

Every tile input with less than 20 ps of hold on the views now gets hold buffers ahead of its
pin in the skew stage, as long as its setup keeps the margin (commit d09a8bd). The margin covers
the 12.7 ps that flat timing read below the views at ``u_tile_2/smp_data[21]`` with some room.
A scratch session on the final database of the same layout found 78 such inputs and needed one
buffer each. The stage was run again from the fix stage's database at 10 threads in 35 minutes::

    skew: 74 tile inputs under 20.0 ps of hold, 75 hold buffers
    6_skew: ... drc 0 changed_nets 154 clock_buffers 4 tile_hold_buffers 75

The three counts come from three databases. Flat timing at 6e03aa4 found 67, the scratch session
on the final database 78, and the stage itself 74, since it starts from the fix stage's database.
The layout of record was built with the stage's 74.

``make signoff THREADS=12 SIGNOFF_OPTIONS=--record`` at commit 37d30eb then built the final
stage and the GDS, and gave::

    SIGNOFF PASS eq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS romansh_eq: 30 passed; not applicable: frozen, antenna, faults, record

with setup +6.1 ps at SS and hold +3.6 ps at FF at the top (20,428 cells). Flat timing now
passes at FF, with +10.2 ps from the top to the tiles and +2.5 ps inside the tiles.

The bench's ``reset_compute`` run in this sign-off sweeps a compute reset across a register
access, one offset at a time, at the minimum length of 8 cycles and again at 48 cycles::

    rst_n sweep over offsets 0 to 106: 232 accesses done before the reset, 10 after it, 80 either

At 48 cycles the length of the handshake tells the two outcomes apart, and the bench checks the
register against that one outcome. All 80 trials that accept either outcome are therefore at the
minimum length.

Project checks of the 37d30eb build
-----------------------------------

The same ``make signoff`` then ran the project's checks on the final netlists, all passing:
reset-xcheck, tile-gate-release, check-targets, gating-share (28,050 of 29,585 flops, 94.81%),
vt-share (9,950 of 286,420 cells SLVT, 3.47%), scan-shift at both levels, flat-timing in both
modes at SS, TT and FF (worst setup +0.2 ps at SS from the tiles to the top, worst hold +2.5 ps
at FF inside the tiles, +10.2 ps from the top to the tiles) and power-states (idle 5.6% and
partial load 76.6% of full load). Each check's bad input made it fail (checks-bad, and
flat-timing-bad of checks-bad-final). The two power-state bad inputs (``power-states-bad-idle``,
``power-states-bad-parasitics``) did not finish, so this run does not show that the mended check
still fails on them. ``make power-results`` and ``make handoff-liberty`` on the same
finals passed, the Liberty models within 2.1 ps of flat timing at SS and FF.

CI (``.ci/run``, THREADS=6, empty HOME, fresh clone of commit f9ee0b7) passed 13 of 13 steps in
18.8 minutes.
