# Romansh-EQ

Romansh-EQ is the receive feed-forward and decision-feedback equalizer of one
106.25 Gb/s PAM4 lane, hardened on ASAP7 at 903.3 ps (1.107 GHz, SS, 0.63 V, 100 C).
Every cycle it takes 48 signed 7-bit ADC samples and returns 48 two-bit decisions.
Twelve identical tiles (`eq_tile`, a hardened partition) each run a 10-tap FFE and the
speculative half of a one-tap DFE on four of the word's 48 samples. The top (`romansh_eq`)
resolves the DFE across the word, adapts the coefficients by sign-sign LMS, keeps four error
histograms in SRAM and steps three tap groups between 8-bit and 4-bit coefficients to save
power.

![romansh_eq routed: twelve tiles around the spine with its four SRAMs](doc/pictures/romansh_eq_6_final.png)

## Releases

| Release | Commit | What it is | Status |
|---|---|---|---|
| 1.0 | a7a832f (build), documents to a937985 | both levels from RTL to GDS | **signed off**: SIGNOFF PASS under the release bars at both levels (record "Release 1.0") |
| 1.1 | 39d9a6d (clean build) | both levels laid out again from RTL with the histogram hold (`CONTROL` bit 3, `ID` version 8'h02), `dec_data` held through a compute reset, the row channel's snap bound and the SRAMs kept on `clk` registers | **not signed off**: `make signoff` on a clean clone gave SIGNOFF PASS at both levels, but the project's flat timing missed setup by 1.7 ps at SS (`signoff/pending`, record "Release 1.1") |

Release 1.0 is rebuilt by `make` at commit a7a832f, where its RTL, bench, model and flow scripts
stand. Release 1.1 was first made as a functional ECO on the routed top of 1.0 (commit b3e8b54,
record "ECO, histogram hold"), which missed setup and the slew limit and was never released. Its
patches, scripts, project checks and sign-off configuration stay in `eco/` and
`flow/scripts/eco_*`, outside the build and CI. They run at commit d214a66, where `make
eco-gds`, `make signoff-eco` and `make checks-eco` build and judge that layout.

### Release 1.0

Its build is commit a7a832f: `make signoff THREADS=12 SIGNOFF_OPTIONS=--release` on a clean
clone of that commit rebuilt both levels from RTL to GDS in 4 h 40 min and gave SIGNOFF PASS
under the release bars for `signoff/eq_tile.toml` and `signoff/romansh_eq.toml`, die-area goals
included, with nothing on the pending list. Every project check and every bad input of those
checks passed in the same run (record "Release 1.0"). The build repeats the earlier build of
record (run `top_fourth_route`, signed off at commit 37d30eb) file for file, so figures from
that run are the release's as well.

### Release 1.1

Release 1.1 is not signed off. Its sources are those of this checkout: the histogram hold in the
RTL, model and bench, and `dec_data` and the tiles' state inputs loading only outside a compute
reset (the bench's `reset_compute` run checks `dec_data` through eight minimum-length resets in
continuous traffic and fails without the fix). Its flow keeps the row channel under 10 um for any
tile height (`row_channel` 7.84 um, still 9.609 um with the 70.311 um tile) and hangs the SRAM
clocks only on registers of `clk`.

The requirements sign a design off on one `make signoff` from a clean checkout. That run, of
commit 39d9a6d with `SIGNOFF_OPTIONS=--record`, rebuilt both levels from RTL to GDS in 2 h 13 min
and gave SIGNOFF PASS for `signoff/eq_tile.toml` (27 passed) and `signoff/romansh_eq.toml` (30
passed). `signoff run --release` on the same build then passed at both levels (28 and 31
passed). The tile is release 1.0's, rebuilt file for file. Every project check passed but flat
timing, which misses setup at SS by 1.7 ps on two paths from the input `adc_valid` to tile gate
enable registers that sign-off reads at +10.9 and +12.3 ps (record "Release 1.1", section "Clean
build"). So release 1.1 is not signed off, and `signoff/pending` lists the miss
(`release-1.1:clean-build`). The skew stage now holds such paths to 20 ps, which a clean run has
not yet tried. Until one passes, release 1.0's hand-off views are the signed-off ones. Release
1.1's views from `make handoff` on the clean build (commit 39d9a6d) serve a chip's floorplan and
first timing: their outline and 538 pin shapes equal release 1.0's, but their timing is not
final.

Six flow changes were made after release 1.0 (record "Release 1.1"), the last of them after the
clean run:

- The top's global route runs at 15% derating, because at 25% the row channel ran out of
  tracks and the router sent the channel's clock trunk round through the south strip.
- The ECO stage drops the clock tree's non-default rule (double spacing) from every net before it
  routes again. With the rule its router stood at 1,050 markers, 630 of them spacing to the rails
  at clock buffer pins, and without it the stage converged to 0.
- The skew stage gives its 20 ps hold margin to the tiles' inputs only, where it had also put a
  buffer on an SRAM input that then missed setup by 12.1 ps, and it repairs slew on its own
  extraction, since the fix stage's sizing had rerouted one net to 351 ps.
- The skew stage holds endpoints of paths launched in a tile to 15 ps of setup on the views,
  since flat timing read those paths about 11 ps worse and failed by 3.8 ps at SS.
- The ECO stage's setup repair removes no buffer, since on the clean build's routed top the first
  removal stopped the stage (GRT-0703).
- The skew stage holds endpoints of paths from the input ports to 20 ps of setup on the views,
  since flat timing read two of them 12.6 ps worse than sign-off. A scratch run of the stage on
  the clean build then passed sign-off and flat timing in the func mode at SS and FF.

## Targets and results

Every figure is from release 1.1, which is not signed off yet: the `make signoff` run on a
clean clone of commit 39d9a6d (record "Release 1.1", section "Clean build", figures also in
`runs/signoff.csv`), its sign-off of both levels and the project's checks on its final netlists,
unless the Run column says otherwise. Figures that
pass through the SRAMs rest on the typical-only `fakeram7_256x32` model and are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 48 symbols a cycle | 48 | sign-off bench, both levels |
| Latency, sample input to decision register | at most 13 cycles | 11 | sign-off bench |
| Tile setup, SS, 5% OCV, 27 ps | WNS >= 0 | +5.0 ps | tile sign-off |
| Tile hold, every corner and mode | >= 0 | +2.5 ps (FF) | tile sign-off |
| Top setup, SS | WNS >= 0 | +7.6 ps (TT +89.6 ps) | top sign-off |
| Top hold, every corner and mode | >= 0 | +4.7 ps (FF, `coef[77]` to `coef_taps[5]`) | top sign-off |
| Flat timing across the hierarchy | met | **missed** at SS in the func mode: setup -1.7 ps on 2 endpoints, `adc_valid` to `g_tile_gate[3].enable_q` and `g_tile_gate[8].enable_q` (sign-off +10.9 and +12.3 ps). Met in the shift mode and at TT and FF: tiles to top +7.0 ps and inside the tiles +9.5 ps at SS, worst hold +2.5 ps at FF (inside the tiles, the same as the tile alone), top to tiles +4.6 ps at FF | `make flat-timing` |
| Tile utilization at start | 62% | 62.1% of a 70.311 um square | `tile_taps10_place` (commit 4fe4197) |
| Outlines | 4,944.0 and 82,290.0 um2 at most | 4,943.6 and 82,287.9 um2 | sign-off goals |
| Cells | about 26,000 a tile and 326,000 in all (estimates of the requirements) | 22,166 a tile, 20,221 at the top, 286,213 in all | sign-off, `make vt-share` |
| Flops behind clock gates | at least 90% | 94.81% of the block's 29,587 flops, counting the tiles' root gates | `make gating-share` |
| SLVT share | at most 25% of cells | 3.13% of the block's 286,213 cells | `make vt-share` |
| IR drop | 0.5% tile, 2.5% top | 0.45% tile, 1.37% top (estimate, 2 mW for each SRAM) | sign-off |
| Top port skew, clock slew | 45.2 ps, 60 ps at TT | 18.0 ps, 43.6 ps (latency 659.3 ps at SS) | top sign-off |
| Slew and capacitance | 320 ps, Liberty | no pin over at either level | sign-off |
| DRC, LVS | clean | 0 markers beyond the stock rules' (drc on 170 of the top's 850 windows and 36 of the tile's 64), LVS clean | sign-off |
| Scan chains | every chain shifts end to end | tile 4 chains of 573, top chain 0 of 3,687 and chains 1 to 7 of 3,688 flops on `clk` (through the tiles' chains) and one of 84 on `cfg_clk`, all passing | `make scan-shift` |
| Idle power | at most 15% of full load | 5.7% of standard-cell power | `make power-states` |
| Partial-load power | at most 80% of full load | 76.5% of standard-cell power, 77.5% with 2 mW for each SRAM (estimate) | `make power-states` |
| Power, workload | | tile 8.93 mW, block 144.3 mW at TT (estimate) | sign-off |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | lines 100% at both levels, branches 100% (tile) and 98.8% (top); mutants 100% (tile) and 96.7% (top), control mutants 80% (tile) and 85% (top) | sign-off |

Power of the three states at TT comes from `make power-results` on the final netlists of the
clean build of release 1.1, with routed parasitics at both levels and activity from gate-level
simulation of the bench runs. Its power-state check passed with 948,197 of 949,689 leaf pins
annotated. Each
SRAM counts 2 mW, so the block totals are estimates. The tile column is the mean of the twelve
tiles.

| State | Bench run | Internal mW | Switching mW | Leakage mW | Cells mW | SRAMs mW | Block mW | Tile mW |
|---|---|---|---|---|---|---|---|---|
| full load | `workload` | 118.56 | 66.13 | 0.466 | 185.16 | 8.0 | 193.16 | 13.735 |
| idle | `idle` | 7.99 | 1.90 | 0.623 | 10.51 | 8.0 | 18.51 | 0.048 |
| partial load | `partial` | 91.19 | 49.91 | 0.517 | 141.62 | 8.0 | 149.62 | 10.120 |

The sign-off command reports 144.3 mW for the block at full load because it counts every tile
at the 8.93 mW of the tile's sign-off workload, as its note says, where the table above
simulates the tiles under the block's workload.

## Known weaknesses

- The tile's reset of its valid bits survives as a mutant (sign-off mutants 92, 95 and 101,
  `rst_n_q` held at 1). The bench cannot see it, because the root clock gate runs the tile for
  the whole reset and the valid chain empties by itself.
- Tile sign-off mutant 108 (`state_valid_q` held at 1) survives. The tile tells it apart only
  when its `state_valid` input is 1 while its registered reset is low, and the top never drives
  that: its stage-11 valid clears at the first edge under reset, one edge before the tile's reset
  register falls. Otherwise the stage-13 registers reload the value they hold, so only the clock
  gate's enable differs. Mutant 0 (`word_context[9].level[7]` held at 0) is now caught, since the
  `gaps` run ends with a `LEVEL` of 160.
- At the top, the mutant that loads `reset_hold` with bit 0 at 0 survives sign-off, so the tile
  gates stay open one cycle after the compute reset instead of two. The second edge loads only
  registers that are already at their reset value or load again before use, so no port shows it
  and the sign-off bench, which stays outside the design, cannot. The project's check
  `make tile-gate-release` counts every tile's clock edges after each release and fails on this
  mutant (`make tile-gate-release-bad`).
- The mutant that lets the histograms' `pick_lane` register load on every word survives. It
  changes only power, since words without a histogram slot never use the pick.
- With the minimum 8-cycle compute reset, the bench cannot tell from the ports whether an access
  right at the reset edge finished before the reset or was reissued after it. The bench's
  `reset_compute` run accepts either outcome in 80 of its 322 trials, all at the minimum length
  (record "Top, fourth route"). The same run repeats the sweep with a 48-cycle reset, where the
  handshake's length tells the two outcomes apart and the bench checks the register against
  the one that happened.
- The tile outline (70.311 um) is not a multiple of the M5 pitch and the row height, so the
  mirrored north row sits 33 nm off the site grid to keep its pins on track.
- Hold margins are thin: +2.5 ps at FF inside the tile and +4.7 ps at the top, `coef[77]` to
  `coef_taps[5]` (clean build of commit 39d9a6d). The tile's flow views, which the top's flow and sign-off read,
  are written with an ideal clock edge and without derates, so they read hold at the tile inputs
  up to 12.8 ps better than flat timing at FF (record "View findings"). The skew stage therefore
  gives every tile input 20 ps of hold on the views (156 hold buffers in the clean build), and flat
  timing then reads +4.6 ps from the top to the tiles at FF, against +10.2 ps in release 1.0. The hand-off views of release 1.0
  are written with the tile gates' clock transition and are at most 9.5 ps optimistic at FF.
  `flow/scripts/views.tcl` keeps the old behaviour, and it would also give a top view too little
  `clk` insertion if one were written there. Release 1.1 was laid out with it unchanged, so the
  tile's flow views and the skew stage's 20 ps margin stand.
- Flat timing and sign-off reference the input ports to different registers. Sign-off's
  reference is the top's port register nearest the mean `clk` arrival (659.3 ps at SS in the
  clean build), while flat timing picks from the tiles' registers as well (668.2 ps), so paths from
  the inputs start about 9 ps later there and read about 13 ps worse. The chip is given the top's
  figure (integration notes, section "Release 1.1"). Which of the two a chip's clock tree will
  meet was not settled; the skew stage holds paths from the inputs to 20 ps so that both pass.
- The top's clock latency is 659.3 ps at SS (clean build of release 1.1), because every register group
  and tile is delayed to the latest of them, and the taps along the row channel, where most of
  the top's wiring runs, come out 40 to 80 ps late on routed parasitics against the tree stage's
  estimate (record "Top, third route").
- The top closes through three stages after detailed routing (ECO, fix and skew), each with a
  detailed route of the whole die. Setup repair on estimated nets lost up to 26 ps against the
  next extraction in both the ECO and the fix stage, so the last registers are closed with useful
  skew (38 clock buffers in the clean build of release 1.1). Endpoints of paths launched in a tile are held to 15 ps
  on the views there, because flat timing reads those paths about 11 ps worse, and the stage adds
  hold buffers at the tile inputs for flat timing. The nets that these stages route again have
  default spacing, since the ECO stage drops the tree's non-default rule (see "Release 1.1").
- The sign-off mutants leave two survivors on the tile gates at the top, the compute reset term
  of every gate and one gate's enable register held at 1. Both keep the tiles clocked and change
  only power. `make tile-gate-release` fails on the first (`gate_open_always.sed` in
  `make tile-gate-release-bad`), and on the second too when every gate's enable register is
  held at 1, which is not one of its bad inputs.
- The func mode's false path to `scan_out` matches no path in the synthesized top, whose scan
  outputs are tied low until scan insertion stitches the chains. CI runs the early check
  without the tile's views and does not judge matching there. With the tile's views built, the
  early check reports that false path unmatched. CI therefore does not catch an unmatched
  constraint at the top before routing. The whole sign-off run, on the stitched layout, passes
  exceptions.
- Placed and clock-tree netlists name some scan enable nets like the buffers that drive them,
  which is not legal Verilog. The final stage renames them, and the scan shift check renames
  them in its own copy.
- Scan shift simulation of the top runs in Verilator, which has two states. Unknowns are looked
  for by running from two random start states and comparing them.
- The power-state check lets through driver pins on no net (the outputs of the clock tree's
  dummy loads) and drivers of nets without loads (the three trunk buffers below). Any other
  driver without parasitics fails it.
- Three trunk buffers of the top's clock tree (`clock_spine_000_1`, `clock_spine_110_1`,
  `clock_spine_111_1`) drive nets with no load, left where the trunk builder found no register
  behind their taps. They draw clock power for nothing.
- The tile outline is derived in every run from `core_utilization 62`, which gives the frozen
  70.311 um square for the frozen netlist. The die-area goal catches a larger outline only, and
  nothing catches a smaller one.
- The top's row channel is full. At the stock 25% global-route derating the router detoured the
  channel's clock trunk through the south strip, and at 15% the channel's busiest cut takes
  about 175 of its 200 M4 tracks (record "Release 1.1"). Even so, one trunk net west of the spine
  still runs down over the south row and back, which the clock picture in the integration notes
  shows between x = 187 and 212 um, down to y = 44 um (clean build of commit 39d9a6d).
- The ECO's procedure file (`flow/scripts/eco_procs.tcl`, run at d214a66) still looks for the
  DRT-1231 pin in the router's error message, which carries only the code, so its retry would
  not work either.
- The flow was frozen for the release build, and these findings of the pre-release read-through
  were left in it. The ECO, fix and skew stages each carry their own copy of the extraction and
  reroute steps. The fix and skew stages keep some settings in their scripts (the slew
  limit, the repeater cell, the 30 um sharing distance, the 20 ps tile-input hold margin and the
  15 ps tile-output setup margin),
  and the stage summary line clips a positive WNS to zero. The tile's hold repair margin of
  6 ps rests on a figure that our flat timing has never shown.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `eq_pkg` |
| `tb/` | self-checking testbench and the SRAM's behavioural model |
| `model/` | cycle-exact reference model and the vector generator |
| `tests/cases/` | vectors, one-line RTL faults that the bench must catch, and the bad inputs of the project's checks |
| `tests/checks/` | project checks: bench faults, four-state reset simulation, tile gate release, floorplan and scan targets, gating and Vt shares, scan shift simulation, flat timing, power states |
| `constraints/` | SDC per level: the flow's, and `func` and `shift` for sign-off |
| `flow/` | Yosys and OpenROAD stage scripts and each level's settings |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `doc/` | specification, interface, integration notes, design review, layout pictures |
| `designs/` | design descriptions that the sign-off command reads |
| `runs/` | table of runs and a record of each run that decided something |
| `eco/` | release 1.1 as an ECO on the routed top of 1.0: patches, make file, checks and sign-off configuration, run at commit d214a66 |

## Tools

The project needs the tools installed on the build machine: Verilator 5, Icarus Verilog
13, Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, Python 3 and the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`. Sign-off is the installed `signoff` command, configured
in `signoff/eq_tile.toml` and `signoff/romansh_eq.toml`. Only its SIGNOFF PASS counts as
signed off.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model checks, `signoff lock`, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile flow through placement and its early check, top synthesis and its early check, the tile's floorplan and scan targets, the scan shift simulation of the placed tile, the bench fault check, the bad inputs of the project's checks that need only the placed tile, the four-state reset simulation and the tile gate release check |
| `make bench bench-run` | build the bench and run its twelve runs on the RTL |
| `make bench-faults` | build the bench from RTL with each one-line fault in `tests/cases/bench_faults/` and pass only when the runs that the fault names fail; `make bench-faults-bad` shows it failing on an edit of one comment |
| `make model-check` | model self-checks and byte-identical regeneration of the vectors |
| `make eq_tile-place` | tile from RTL to the placed database in `build/eq_tile/` |
| `make signoff` | both levels to GDS and the `signoff` command at each level, then the project's checks and their bad inputs on the final netlists |
| `make handoff` | hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty at SS and FF (with `_early` models for min analysis), netlist, SPEF and the SDC of each mode; `HANDOFF_TILE_SOURCE` and `HANDOFF_TOP_SOURCE` pick the finals |
| `make handoff-pins` | pin edges, supply pins and blockages of the top's LEF against the interface document; `make handoff-pins-bad` shows it failing with `dec_valid` moved south |
| `make handoff-liberty` | the top's Liberty against flat timing of the same netlists at SS and FF, port by port |
| `make power-results` | power of full load, idle and partial load on the final netlists, split into internal, switching and leakage |
| `make checks` | the project's checks; `make checks-bad` and `make checks-bad-final` show each failing on its bad input; `CHECK_TILE_NETLIST` picks the tile netlist (default the placed one) |

`build/` is where every stage writes. A stage reruns when the contents of its inputs
change. The flow stages run at the thread counts that each level's `config.mk` pins (tile 8,
top 12, its ECO, fix and skew stages 14), because detailed routing repeats exactly only at a fixed
count. `THREADS` sets the threads of sign-off, the bench, the checks and the hand-off targets
(default 4, 8 in CI). The top runs three
stages after detailed routing, `romansh_eq-eco`, `romansh_eq-fix` and `romansh_eq-skew`, ahead
of `romansh_eq-final`.

CI builds no layout beyond the tile's placement and the top's synthesis. It leaves to
`make signoff` the routing of both levels, every sign-off check that reads a layout
(equivalence, timing, DRC, LVS, power and drop at both levels), gate simulation, the scan shift
simulation of the top, flat timing, the power states and the checks on the final netlists.
`.ci/run` at 8 threads with an empty HOME on a fresh clone of commit 5ebc90e gave 14 passed,
0 failed in 19 minutes. Later commits change only documents.
