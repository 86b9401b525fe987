Release 1.1
===========

Release 1.1 rebuilds both levels from RTL with three changes to release 1.0. The histogram hold
(``CONTROL`` bit 3, ``ID`` version 8'h02) now stands in the sources instead of the ECO patches,
``dec_data`` and the tiles' state inputs no longer load at the first edge under a compute
reset, and two latent faults of the top's flow are mended (the row channel's snap bound and the
clock of the SRAMs). The ECO layout of commit b3e8b54 (record "ECO, histogram hold") is not
used.

The changes
-----------

At the first edge under a compute reset the stage-10 valid still reads 1, because it clears at
that edge, so the stage-11 block of ``eq_map_compose`` loaded ``dec_data`` and the tiles'
``state_in`` from the next word while ``dec_valid`` dropped. The load now also needs the
synchronized reset. The bench's monitor used to skip ``dec_data`` while ``rst_n`` was low, which
is why the bench never saw it. It now checks ``dec_data`` under reset as well, and the
``reset_compute`` run starts with eight minimum-length resets in continuous traffic, ``rst_n``
falling at each odd sixteenth of the cycle. With the old RTL that run stops at 20 mismatches::

    MISMATCH reset_compute cycle 10781: reset in traffic at 1/16: dec_data 33c37031... differs
      from the last word delivered f0fd3300... while dec_valid is 0

With the fix all twelve bench runs pass on the RTL. The histogram hold's ``hold`` run is now one
of the twelve (``make bench-run``, 18 s on this machine).

``row_channel`` went from 8.64 to 7.84 um. The north row snaps to a 2.16 um lattice, so the row
channel comes out less than 2.16 um wider than set, now under 10.0 um for any tile height. With
the 70.311 um tile the north row lands at 86.40 um as before (channel 9.609 um), and the die is
the same 497.18 by 165.51 um.

The clock-tree hook now hangs each SRAM clock pin only on a register whose clock walks up to
the ``clk`` port. The four SRAMs went onto ``clk`` leaf nets beside ``u_lms`` and
``u_histogram`` registers 1.4 to 2.8 um away.

Tile
----

The tile's inputs are those of release 1.0. Rebuilt at 8 threads on a new machine, it gave the
release's stage figures (22,166 cells, final setup +5.4 ps at SS, hold +2.5 ps at FF), and
``signoff run signoff/eq_tile.toml`` gave ``SIGNOFF PASS eq_tile: 28 passed`` with the record
check comparing ``runs/signoff.csv``.

Global route of the top
-----------------------

The first route of the top (commit 55ac0dc) was stopped in its hold repair. On global-route
parasitics the register groups west and east of the spine came out far later than the tree
stage had built them::

    before balance at slow: register groups 366.2 to 831.0 ps, tiles' registers 586.9 to 813.6 ps
    clock balance: 64 groups to 831.0 ps at SS, 498 buffers

Repair then left -140.1 ps of setup and -188.1 ps of hold on 896 endpoints. The worst setup
path showed the cause in its clock path, a 254.5 ps stage behind ``clock_channel_2``, whose net
carried 64.9 fF. Its global-route guides leave the spine centre on M5, run down the spine on
M2 and M3 to the south strip, cross it on M4 and M6 and climb back to the row channel on M7 at
both loads, about 300 um of wire for a net of 62 um each way. Counting the horizontal guides
that cross the row channel showed why. West of the spine the channel's M4 and M6 were full
(154 and 86 guides across x = 200 um), while M6 above the tiles on either side carried under
20. Release 1.0's placement, rebuilt to the tree stage at commit a7a832f and routed globally for
comparison, had 121 and 78 there and its latest group at 683.5 ps, with the same trunk net
partly detoured as well. The channel simply has no more tracks at 25% derating, and the router
gave way on the trunk.

A global route of the same tree database with the layer adjustment at 15% kept the trunk in
the channel (latest group 636.7 ps, worst setup -107.0 ps and hold -31.6 ps before balance,
against -501.1 and -213.9 ps at 25%). The busiest channel cut then takes about 175 of its 200
M4 tracks. Commit d3a6eac sets 15% for the top, and the route stage of that commit read::

    before balance at slow: register groups 363.0 to 677.1 ps, tiles' registers 581.2 to 659.6 ps
    clock balance: 64 groups to 677.1 ps at SS, 271 buffers
    after repair: setup -42.6 ps, hold -10.8 ps (release 1.0: -43.5 and -15.4 ps)

Timing ECO stage
----------------

The first run of the ECO stage read the routed extraction at -54.9 ps setup and -12.2 ps hold
(release 1.0: -106.6 ps), balanced the clock with 113 buffers, added 57 hold buffers and routed
763 nets again. Its detailed route then stopped after 28 minutes::

    [ERROR DRT-1231] Pin u_map_compose.cand_held\[2\]\[22\]$_DFFE_PP_/SI does not have access point
    Error: eco.tcl, 129 DRT-1231

The stage has a retry for this stop, but it looked for the pin in the error's message, and the
router's error now carries only its code. Commit 84475c4 writes the router's output to a file
and takes the pin from there, in the ECO, fix and skew stages, the last of which had no retry.
Its first form passed the router's command to ``tee`` in braces, which ``tee`` runs without
substitution, and the stage stopped at once on ``-droute_end_iter '$route_passes'``
(STA-0574). Commit 2bd1641 passes it as a list. The third run stopped at the same pin again,
because the database keeps the escaped brackets of the synthesized names and the retry looked
the pin up with the backslashes taken out. Commit 157312f looks it up as printed and runs the
ECO, fix and skew stages at 14 threads, and the ECO stage then ran again from the routed
database.

The fourth run went through. The router stopped at the same pin after 34 minutes, the retry
took the wires off its net (``_00584_``) and ran the router again, which then passed the pin.
But the router did not converge. It stood at about 1,050 markers from its second pass to its
last, as it had in the first run of the stage before the stop::

    6_eco: wns_ps -520.3 tns_ps -7097.9 hold_ps 1.1 cells 20202 ... drc 1050

Most markers are M1 and M2 spacing to the supply rails and shorts on M2 and M3 (570 M2
spacing, 241 M1 spacing, 60 M2 and 24 M3 shorts), clustered in the row channel west of the
spine (151 in the 25 by 15 um square at x 200, y 75) and beside the spine, and 44 of them touch
one clock balance buffer's net (``clock_balance11923``). The setup figure is read on those
broken wires and says nothing about the design.

We first took the channel's fullness for the cause, which the section "Clock routing rule"
below shows to be wrong. At 15% derating the route stage packed the row
channel to about 175 of its 200 M4 tracks and still routed clean, but the ECO stage then
placed 170 buffers (113 for clock balance, 57 for hold), many of them in or beside the channel,
and routed 763 nets again there. Its incremental global route runs with no derating at all,
since only the route stage sets one, so it guided those nets into tracks that the detailed
router could not realize. Release 1.0's ECO stage rerouted 513 nets in a channel that had 25%
in hand and converged to 0 markers.

Commit f519414 set the route stage's derating before the incremental global route of the ECO,
fix and skew stages, and the ECO stage was started again from the routed database. Its router
stood at 3,128 markers after the first pass, the same count as in every earlier run of the
stage, so the incremental global route's derating was not what kept the router from
converging, and the run was stopped. Commit 7f8385c takes the change back.

The markers of the unconverged run cluster at a few spots: 45 within 2 um of (214, 82) and 19
of (214, 84) in the row channel at the spine's west edge, and many along x = 248 um, the
spine's centre column, where the clock trunk's buffers stand one above another (at y 38, 52,
74, 94, 96, 114, 116 and 126). The stage inserts its clock balance buffers at the taps of that
trunk and legalizes them among the trunk's buffers, and with the route stage's the row channel
then held 158 clock balance and 221 hold buffers.

The markers near (214, 82) show what happens there. Every one of the 74 markers in the 4 by 4
um square names a net of the ECO stage's balance buffers (``clock_balance11922`` to ``11924``,
53 markers) or of tap 11's register pad chain and its first leaf (``register_pad8569`` to
``8572``, ``register_pad8687``, ``tap_11_regs_regs``, ``clknet_0_tap_11_regs_regs``, 21
markers), 14 of them as spacing to the supply rails. The tap's register pad is a chain of
buffers in series at one spot, and the balance stacks three more on it in the channel, where
every track around is taken, so the router finds no clean way into their pins. A scratch run of the
ECO stage (commit 7f8385c) padded the stage's 113 new clock buffers by two sites on each side
before its last legalization. The router then stood at 3,217 markers after its first pass and
1,133 after its second, against 3,128 and about 1,056 without padding, so spacing the new
buffers apart does not free the spot either, and the run was stopped. A second scratch run
without the stage's clock balance stopped in setup repair with GRT-0703 (no routed segment
reaches a pin) before it reached the router.

Clock routing rule
------------------

Sorting the 1,050 markers by the cell under each one showed that the channel's fullness was not
the cause. 630 of them are M1 and M2 spacing to the supply rails at the ``A`` and ``Y`` pins of
``BUFx12_ASAP7_75t_L`` clock buffers (22 more at clock gates' ``GCLK``), and 922 of the 1,375
net names in the report are nets with the tree's non-default rule, double spacing, which the
tree stage gives 365 nets. The route stage routes such nets from scratch and finds legal ways
into these pins, but among finished routes the ECO stage's router did not.

Two scratch reroutes of the unconverged database tested this, each at 7 threads. Both took the
wires off the 633 nets named in the markers. One also dropped the rule from the 350 of them that
had it and converged in seven passes (3,352, 303, 181, 7, 1, 1 and 0 markers). The other kept
the rule, stood at 3,974 markers after its first pass and was stopped.

Commit c5d5a92 drops the rule from every net at the start of the ECO stage. The wires already
routed stay as they are, and the nets that the stages after routing route again get default
spacing. The ECO stage then converged from the routed database at 14 threads::

    markers after each pass: 2,158, 180, 105, 5, 2, 2, 0
    6_eco: wns_ps -28.2 tns_ps -308.5 hold_ps 2.3 ... drc 0 changed_nets 763

The stage added the same 113 balance and 57 hold buffers as before, so the stacked buffers of
tap 11 route once the rule is gone.

Fix and skew stages
-------------------

The fix stage added 11 slew repeaters and sized for setup, routed 90 nets again and converged
(0 markers, setup +1.1 ps, hold +5.0 ps at FF on its extraction). The skew stage of commit
c5d5a92 ended at -12.1 ps, and the first sign-off of that layout failed on two items::

    fail slew/func/SS: 7 pins over; worst _13649_/A2 0.3513 ns (at most 0.32)
    fail setup/func/SS: -0.012097 ns, u_histogram.g_ram[2].u_ram.u_macro/rd_out[20] to
      u_histogram.g_ram[2].u_ram.u_macro/wd_in[29]

The setup miss came from the skew stage itself. Its hold margin for the tiles' inputs took
every hard macro as a tile, so an SRAM write-data pin got a ``tile_hold`` buffer. The loop then
saw the pin's setup fall below its margin and stopped, but left the buffer in. The stage now
gives the margin to the tiles' inputs only and takes out a buffer that breaks an input's setup.
A scratch run of the stage with that change ended at -1.6 ps before routing and +3.6 ps on the
final extraction.

The slew miss is one net, 70 um from an ``AND3x2`` in the row channel to ten loads west of
it. The fix stage's slew repair had seen it under 288 ps, but its setup sizing then resized and
moved one of the loads, and the net, routed again, came out at 351 ps at its far end. Nothing
after the fix stage looked at slew, so the skew stage now repairs slew and capacitance on its
own extraction of the fixed database before it adds clock buffers. It found the seven pins and
added one buffer.

A run of the skew stage with both changes (commit 51e0b09) gave a final stage of +4.1 ps setup
at SS and +4.4 ps hold at FF, and the top's sign-off passed on it. The project's flat timing
then failed at SS::

    tile_to_top          -3.8       44.8
    RESULT FAIL setup -3.8 ps at 2 endpoints

Both paths run from ``u_tile_2`` into ``u_map_compose.prefix[2]`` (bits 4 and 10). On the
tile's views the two endpoints read +7.9 and +8.3 ps in the final database of the scratch run,
which differs from this layout only by the one slew buffer, and the skew stage had left bit 10 at
+7.4 ps. So flat timing reads these paths about 11 ps worse than the views, which leave out the
derate of the tile's own clock insertion. The
skew stage now holds an endpoint whose worst path starts at a tile output to 15 ps of setup on
the views instead of 5 ps (commit d4ba01c). It added 41 clock buffers in place of 30, and the
endpoints that it worked on ended 15.2 to 35.1 ps positive before routing.

Sign-off
--------

The layout of commit d4ba01c, run stage by stage in one build folder (route at d3a6eac, ECO and
fix at c5d5a92, skew at d4ba01c, each stage rerun by ``make`` when its scripts changed)::

    6_final: setup_slow_ps 4.1 hold_fast_ps 4.4 cells 20496 cell_area_um2 2912.9
    SIGNOFF PASS romansh_eq: 30 passed (with --record)
    SIGNOFF PASS romansh_eq: 31 passed (with --release)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup at SS
     - +6.1 ps
     - +4.1 ps (``pick_tile[13][0]`` to an SRAM address register)
   * - hold at FF
     - +3.6 ps
     - +1.0 ps (``adc_data[307]`` to ``sample[307]``)
   * - port skew, clock slew at TT
     - 30.6 ps, 41.0 ps
     - 27.4 ps, 43.6 ps
   * - clock latency at SS
     - 653.6 ps
     - 673.1 ps
   * - IR drop
     - 1.38%
     - 1.37%
   * - top cells, cell area
     - 20,428, 2,947.4 um2
     - 20,496, 2,912.9 um2
   * - wire length
     - 425,863 um
     - 405,904 um
   * - power at TT (estimate)
     - 144.7 mW
     - 145.1 mW

Flat timing of the final netlists passed in both modes at SS, TT and FF. At SS the worst setup
is +4.0 ps inside the top and +4.9 ps from the tiles to the top, and at FF the worst hold is
+2.5 ps inside the tiles and +2.7 ps from the top to the tiles (release 1.0: +10.2 ps).
``make -k checks checks-bad checks-bad-final`` with both final netlists then ran on the same
build folder, and every check passed. Every bad input made its check fail, as it must.

=====================  ===================================================================
Check                  Result
=====================  ===================================================================
reset-xcheck           pass, no unknown control output in 483 clk and 452 cfg_clk cycles
tile-gate-release      pass, 2 edges from e+2 on all 144 tile releases, 0 of 5,904 gate
                       cycles differ from the planned enable
check-targets          pass, tile at 62.10% at the floorplan, top channels 4.425 um and
                       9.609 um, 9 chains
gating-share           pass, 28,051 of 29,587 flops (94.81%)
vt-share               pass, 9,199 of 286,488 cells SLVT (3.21%)
scan-shift             pass, tile 4 chains of 573, top chain 0 of 3,687 and chains 1 to 7 of
                       3,688 on clk (chain 0 inverts an odd number of times), one of 84 on
                       cfg_clk
flat-timing            pass in func and shift at SS, TT and FF, see above
power-states           pass, idle 6.0% and partial load 76.6% of full load (77.5% with
                       2 mW for each SRAM, an estimate), 99.8% of pins annotated
checks-bad             pass, each of the 8 bad inputs failed its check
checks-bad-final       pass, flat-timing-bad (2 inputs), power-states-bad-idle (idle read
                       100.0% of full load) and power-states-bad-parasitics (12 gate outputs
                       without parasitics)
=====================  ===================================================================

``make handoff handoff-pins handoff-pins-bad handoff-liberty`` built the hand-off views of
this build. The pin check passed (north 97, south 338, west 101 pins) and failed on its bad
input, and the top's Liberty models lie within 1.9 ps of flat timing at SS and 1.1 ps at FF::

    decisions          clock to output, latest      194     820.9     822.7      -1.9 ...  dec_data[39] rise
    PASS handoff-liberty: within 5.0 ps at SS
    PASS handoff-liberty: within 5.0 ps at FF
``make power-results`` on the same build gave, at TT with 948,747 of 950,239 leaf pins
annotated::

    state         run        cells mW  internal switching   leakage  SRAMs mW  total mW  tile mW
    full load     workload    185.927   119.220    66.238     0.469     8.000   193.927   13.736
    idle          idle         11.204     8.598     1.979     0.627     8.000    19.204    0.048
    partial load  partial     142.380    91.842    50.018     0.520     8.000   150.380   10.121

Clean build
-----------

The requirements sign a design off on one ``make signoff`` from a clean checkout.
``make signoff THREADS=12 SIGNOFF_OPTIONS=--release`` on a clean clone of commit 7058d85, with an
empty build folder, rebuilt the tile file for file: its stage summaries, synthesized and final
netlists, DEF, Liberty views and LEF equal those of the stage-by-stage build, and its sign-off
passed again (28 passed). The top's stage summaries equal those of that build up to the clock
tree. Its route stage did not: the global route took one more iteration (extra iteration 10 of
50), and the clock's latest register group came out at 636.7 ps before balance, against
677.1 ps in the stage-by-stage build. The clean run's global route read -107.0 ps of setup,
-31.6 ps of hold and 636.7 ps, the figures of the probe at 15% derating in the section "Global
route of the top", while the stage-by-stage route stage had read -143.4 ps, -67.4 ps and
677.1 ps from a tree database with the same stage summary. What made that stage differ was not
found::

    clean:        6_route: wns_ps -38.5 tns_ps -739.1 hold_ps -15.3 cells 19440 ... drc 0
    stage-built:  6_route: wns_ps -42.6 tns_ps -265.2 hold_ps -10.8 cells 19826 ... drc 0

The ECO stage then balanced the clock with 100 buffers and stopped at the first move of its
setup repair, a buffer removal, which merges two nets' routes::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 79 GRT-0703

Commit 39d9a6d runs that repair with ``-skip_buffer_removal``, and
``make signoff THREADS=12 SIGNOFF_OPTIONS=--record`` ran on a clean clone of that commit with an
empty build folder (``--record``, since the new layout's figures differ from those in
``runs/signoff.csv`` by more than the record check allows). The tile again equals that of the
stage-by-stage build file for file, and the top equals the first clean run up to the route
stage. From the time-stamped output of the run, with scratch runs of the same stages and of the
hand-off sharing the machine (at a lower priority) the whole time:

==========  ================================  =======  =======
Level       Stage                             Threads  Minutes
==========  ================================  =======  =======
eq_tile     synthesis to views                8        16.1
eq_tile     sign-off (``--record``)           12       6.4
romansh_eq  synthesis to clock tree           12       8.4
romansh_eq  routing                           12       55.1
romansh_eq  timing ECO                        14       16.3
romansh_eq  fix stage                         14       15.9
romansh_eq  skew stage                        14       14.0
romansh_eq  final, GDS and bumps              12       0.9
romansh_eq  sign-off (``--record``)           12       12.6
both        project checks until flat timing  12       29.5
==========  ================================  =======  =======

The layout took 2 h 13 min from RTL to the top's GDS (22:54:01 to 01:07:07). The stage
summaries after routing::

    6_eco:   wns_ps -36.9 tns_ps -153.5 hold_ps 4.3 cells 19977 ... drc 0 changed_nets 1174
    6_fix:   wns_ps 0.0 hold_ps 5.1 cells 20004 setup_slow_ps 5.1 ... drc 0 changed_nets 121 repeaters 19
    6_skew:  setup_slow_ps 7.6 hold_fast_ps 5.0 cells 20221 ... drc 0 clock_buffers 38 tile_hold_buffers 156
    6_final: setup_slow_ps 7.6 hold_fast_ps 4.7 cells 20221 cell_area_um2 2880.5

Both levels passed the sign-off command, and ``signoff run --release`` on the same build folder,
with ``runs/signoff.csv`` as the first run had renewed it, passed at both levels as well::

    SIGNOFF PASS eq_tile: 27 passed; not applicable: ... record      (--record)
    SIGNOFF PASS romansh_eq: 30 passed; not applicable: ... record   (--record)
    SIGNOFF PASS eq_tile: 28 passed                                  (--release)
    SIGNOFF PASS romansh_eq: 31 passed                               (--release)

.. list-table::
   :header-rows: 1

   * - Figure
     - Stage-by-stage build (d4ba01c)
     - Clean build (39d9a6d)
   * - setup at SS
     - +4.1 ps
     - +7.6 ps (``step[2]`` to ``integrator[51]``; TT +89.6 ps)
   * - hold at FF
     - +1.0 ps (``adc_data[307]`` to ``sample[307]``)
     - +4.7 ps (``coef[77]`` to ``coef_taps[5]``)
   * - port skew, clock slew at TT
     - 27.4 ps, 43.6 ps
     - 18.0 ps, 43.6 ps
   * - clock latency at SS
     - 673.1 ps
     - 659.3 ps
   * - IR drop
     - 1.37%
     - 1.37%
   * - top cells, cell area
     - 20,496, 2,912.9 um2
     - 20,221, 2,880.5 um2
   * - wire length
     - 405,904 um
     - 406,115 um
   * - power at TT (estimate)
     - 145.1 mW
     - 144.3 mW

The project's checks then ran in the same command. Every check before flat timing passed with
the figures of the stage-by-stage build, apart from the SLVT share (8,959 of 286,213 cells,
3.13%). Flat timing failed at SS in the func mode. It ran its other modes and corners, and the
command then stopped::

    romansh_eq func SS: FAIL ... setup -1.7 ps at 2 endpoints
    FAIL flat-timing: romansh_eq func SS: setup -1.7 ps at 2 endpoints

Both endpoints are the tile gates' enable registers ``g_tile_gate[3].enable_q`` and
``g_tile_gate[8].enable_q``, from the input ``adc_valid``. Sign-off reads them at +10.9 and
+12.3 ps, and flat timing at -1.7 and -0.3 ps. Flat timing takes as the input ports' reference
the register nearest the mean ``clk`` arrival over the tiles' registers as well as the top's
(``u_tile_2/link_out[48]`` at 668.2 ps against a mean of 659.3 ps at the top's port registers),
so every path from an input starts later there. Every other mode and corner passed: at SS the
worst setup from the tiles to the top is +7.0 ps and inside the tiles +9.5 ps; at FF the worst
hold is +2.5 ps inside the tiles, +4.6 ps from the top to the tiles and +4.7 ps inside the top.
``make -k power-states checks-bad checks-bad-final`` on the same build then ran the checks that
the stop had left out. The power states passed (idle 5.7% and partial load 76.5% of full load,
77.5% with 2 mW for each SRAM, an estimate), and every bad input failed its check.
``make handoff handoff-pins handoff-pins-bad handoff-liberty power-results`` on the clean build
passed: pins north 97, south 338 and west 101, the top's Liberty models within 1.7 ps of flat
timing at SS and 0.9 ps at FF, and at TT 193.2 mW at full load, 18.5 mW idle and 149.6 mW at
partial load, each with 8 mW for the SRAMs (estimates), with 948,197 of 949,689 leaf pins
annotated.

The skew stage held endpoints of tile-launched paths to 15 ps of setup for flat timing, and
other endpoints to 5 ps. It read the two enable registers at +14.1 ps before its own changes,
so it left them. Commit d4f67b9 holds endpoints of paths from the input ports to 20 ps. Its first
form looked for the port through ``get_cells -of_objects``, which returns the top instance for a
top-level pin, so a scratch run of it changed nothing; it now asks the pin whether it is a
top-level port. A scratch run of the stage of d4f67b9 on the clean build's fixed database put
one clock buffer each on ``g_tile_gate[3].enable_q`` and ``g_tile_gate[8].enable_q`` (setup
+35.0 and +36.1 ps on its views) and a second on ``g_tile_gate[9].enable_q``, 41 clock buffers
in all::

    6_final: setup_slow_ps 7.6 hold_fast_ps 4.7 cells 20225 cell_area_um2 2881.2

Flat timing of that scratch layout passed in the func mode at SS, with +7.6 ps inside the top and
+7.0 ps from the tiles to the top, and in the func mode at FF, with hold +2.5 ps inside the
tiles, +4.6 ps from the top to the tiles and +4.7 ps inside the top. ``signoff run`` on it gave
SIGNOFF PASS (31 passed, setup +7.6 ps at SS, hold +4.7 ps at FF). Flat timing at TT and in the
shift mode, the other project checks and a clean run were not run on it.

What was not done
-----------------

No ``make signoff`` from a clean checkout has passed for release 1.1: the clean run of commit
39d9a6d failed flat timing by 1.7 ps (section "Clean build"), and the skew stage's mend has not
been through a clean run. The DRC deck ran on 170 of the top's 850 windows, the windows that the sign-off command
draws. The reroute probes of the section "Clock routing rule" ran on a script of their own that
is not kept, and their figures are in ``runs/runs.csv`` as ``ndr_reroute_probe``.
