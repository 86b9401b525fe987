# Romansh-EQ

Romansh-EQ is the receive feed-forward and decision-feedback equalizer of one
106.25 Gb/s PAM4 lane, hardened on ASAP7 at 903.3 ps (1.107 GHz, SS, 0.63 V, 100 C).
Every cycle it takes 48 signed 7-bit ADC samples and returns 48 two-bit decisions.
Twelve identical tiles (`eq_tile`, a hardened partition) each run a 10-tap FFE and the
speculative half of a one-tap DFE on four lanes. The top (`romansh_eq`) resolves the DFE
across the word, adapts the coefficients by sign-sign LMS, keeps four error histograms in
SRAM and steps three tap groups between 8-bit and 4-bit coefficients to save power.

![romansh_eq routed: twelve tiles around the spine with its four SRAMs](doc/pictures/romansh_eq_6_final.png)

The tile is **signed off**: a whole `signoff run` of `signoff/eq_tile.toml` ends in SIGNOFF
PASS, last run on the tile of run B at commit 5505284 (figures in `runs/signoff.csv`). The block
as a whole is **not signed off**. The top's third layout (`runs/top_third_route.rst`, commit
157e361) has its own clock distribution and registered tile gate enables. On it the sign-off
checks that ran pass port skew (17.8 ps), clock slew (40.8 ps), hold (+2.9 ps), IR drop
(1.37%), routing and the die-area goal. Setup (-781.4 ps at SS) and slew on 244 pins are open,
because the timing ECO repaired slew on wire-load estimates and left weak repeaters on long
tile-port nets (`signoff/pending`). DRC, LVS, the equivalence check and the function checks
were not run on that layout. The RTL was frozen at commit ef0bb70 and changed once after, at
5505284, for the tile gate enables.

## Targets and results

Tile figures are from the whole sign-off run of run B in `runs/tile_hold_budget.rst` (flow at
commit 08b6478, sign-off rerun at 5505284). Top figures marked `third` are from run
`top_third_route` (flow at 157e361, sign-off of the groups named in its record on that
commit's working tree), and those marked `second` from run `top_second_route` (flow at
9a1868e), where the third layout has not been checked yet. The bench's figures are from commit
e882c61 and later, rerun unchanged at every commit since.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 48 symbols a cycle | 48 | bench workload, `signoff --only bench` at both levels |
| Latency, sample input to decision register | at most 13 cycles | 11 | bench workload |
| Tile setup, SS, 5% OCV, 27 ps | WNS >= 0 | +5.0 ps | tile sign-off, run B |
| Tile hold, every corner and mode | >= 0 | +2.5 ps | tile sign-off, run B |
| Top setup and hold after the clock tree | met | -27.1 ps SS, -1.2 ps FF (flow, placement estimate) | third, clock tree stage |
| Top setup and hold after routing | met | -781.4 ps setup at SS (192 endpoints, tile-port nets behind the ECO's repeaters); hold +2.9 ps at FF | top sign-off, third |
| Flat timing across the hierarchy | met | -761.7 ps setup at SS (224 endpoints); inside the tiles +15.8 ps hold at SS flat | `make flat-timing` on third |
| Tile utilization at start | 62% | 62.1% of a 70.311 um square | `tile_taps10_place` |
| Cells | about 26,000 a tile, 14,000 top (plan estimates) | 22,166 a tile; top 19,671 (third) | run B, third |
| Flops behind clock gates | at least 90% | 94.81% of the block's 29,585 (tile 95.16%), counting the tiles' root gates | `make gating-share` on both final netlists, third |
| SLVT share | at most 25% of cells | 3.40% of the block's 285,663 cells (tile 3.02%) | `make vt-share` on both final netlists, third |
| IR drop | 0.5% tile, 2.5% top | 0.45% tile; top 1.37% | sign-off at both levels, third |
| Top port skew, clock slew | 45.2 ps, 60 ps at TT | 17.8 ps, 40.8 ps (latency 642.1 ps at SS) | top sign-off, third |
| Top slew and capacitance | 320 ps, Liberty | 244 pins over at SS (worst 1,271.8 ps), 2 pins over capacitance | top sign-off, third |
| Tile DRC, LVS | clean | 0 markers beyond the stock ones, LVS clean | tile sign-off |
| Top DRC, LVS | clean | 0 router markers (third); DRC clean on 170 of 850 windows and LVS clean (second) | top sign-off |
| Scan chains | every chain shifts end to end | tile: 4 chains of 573, no unknown bit; top: 9 chains of 3,687 or 3,688 (clk) and 84 (cfg_clk), all passing | `make scan-shift` on both final netlists, third |
| Idle power | at most 15% of full load | 3.2% | `make power-states` on `top_second_route` |
| Partial-load power | at most 80% of full load | 76.0% of standard-cell power, 77.1% with 2 mW a SRAM | `make power-states` on `top_second_route` |
| Tile power, workload | | 8.93 mW at TT | tile sign-off |
| Block power, workload | | 140.4 mW at TT, an estimate since the SRAMs have a typical view only | top sign-off on `top_second_route` |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; passing at both levels | sign-off at both levels, CI |

Power of the three states (TT, routed parasitics at both levels, `make power-results` on the
finals of `top_second_route` and run B, hand-off scripts of commit 0dff07a; 99.84% of pins
annotated; each SRAM counted at 2 mW, so the block totals are estimates; the tile column is the
mean of the twelve tiles):

| State | Bench run | Internal mW | Switching mW | Leakage mW | Cells mW | SRAMs mW | Block mW | Tile mW |
|---|---|---|---|---|---|---|---|---|
| full load | `workload` | 114.96 | 66.32 | 0.474 | 181.76 | 8.0 | 189.76 | 13.734 |
| idle | `idle` | 3.68 | 1.44 | 0.635 | 5.75 | 8.0 | 13.75 | 0.048 |
| partial load | `partial` | 87.58 | 50.11 | 0.525 | 138.21 | 8.0 | 146.21 | 10.120 |

These come from the second route's layout and were not rebuilt on the third. They differ from
the sign-off command's own power figures for the same layouts (140.4 mW for the block and
8.93 mW for a tile at full load in the table above), which read the workload's activity in
their own way. The difference has not been explained yet.

Every open item is listed with its figure in `signoff/pending`. Figures that pass through the
SRAMs rest on the typical-only `fakeram7_256x32` model and are estimates.

## Known weaknesses

- The tile's reset of its valid bits survives as a mutant. The bench cannot see it, because the
  root clock gate runs the tile for the whole reset and the valid chain empties by itself.
- At the top, the mutant that loads `reset_hold` with bit 0 at 0 survives sign-off, so the tile
  gates stay open one cycle after the compute reset instead of two. The second edge loads only
  registers that are already at their reset value or load again before use, so no port shows it
  and the sign-off bench, which stays outside the design, cannot. The own check
  `make tile-gate-release` counts every tile's clock edges after each release and fails on this
  mutant (`make tile-gate-release-bad`).
- The mutant that lets the histograms' `pick_lane` register load on every word survives. It
  changes only power, since words without a histogram slot never use the pick.
- With the minimum 8-cycle compute reset, the bench cannot tell from the ports whether an access
  right at the reset edge finished before the reset or was reissued after it. It accepts either
  in 80 of 322 trials. The longer sweep checks the exact rule.
- The tile outline (70.311 um) is not a multiple of the M5 pitch and the row height, so the
  mirrored north row sits 33 nm off the site grid to keep its pins on track.
- Hold inside the tile is +2.5 ps at FF. Flat timing of the first routed top read the same
  +2.5 ps inside every tile, but that top misses elsewhere, and a repaired top may differ.
- The top's clock latency is about 642 ps at SS on routed parasitics (run `top_third_route`),
  because every register group and tile is delayed to the latest of them, and the taps along the
  row channel, where most of the top's wiring runs, come out 40 to 80 ps late on routed
  parasitics against the tree stage's estimate.
- The func mode's false path to `scan_out` matches no path in the synthesized top, whose scan
  outputs are tied low until scan insertion stitches the chains. CI runs the early check
  without the tile's views and does not judge matching there; with the views built, the early
  check reports that false path unmatched. The whole sign-off run, on the stitched layout,
  passes exceptions.
- Placed and clock-tree netlists name some scan enable nets like the buffers that drive them,
  which is not legal Verilog. The final stage renames them, and the scan shift check renames
  them in its own copy.
- Scan shift simulation of the top runs in Verilator, which has two states. Unknowns are looked
  for by running from two random start states and comparing them.
- The power-state check lets through driver pins on no net, which are the outputs of the clock
  tree's dummy loads (2,295 in the block of `top_second_route`). Any other driver without
  parasitics fails it.
- The timing ECO repairs slew and capacitance on wire-load estimates for every net that it
  splits (EST-0027). In run `top_third_route` that left weak repeaters on long tile-port nets,
  -781.4 ps of setup and 244 slew misses, where the routed database had read -53.1 ps. Slew
  repair belongs on global-route parasitics before detailed routing.
- Detailed routing of the top is slow (86 minutes at 10 threads in run `top_third_route`), and
  the ECO's reroute of 976 nets took 77 minutes, since its first passes visit the whole die.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `eq_pkg` |
| `tb/` | self-checking testbench and the SRAM's behavioural model |
| `model/` | cycle-exact reference model and the vector generator |
| `tests/cases/` | vectors and the bad inputs of the own checks |
| `tests/checks/` | own checks: four-state reset simulation, tile gate release, floorplan and scan targets, gating and Vt shares, scan shift simulation, flat timing, power states |
| `constraints/` | SDC per level: the flow's, and `func` and `shift` for sign-off |
| `flow/` | Yosys and OpenROAD stage scripts and each level's settings |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the tools installed on the build machine: Verilator 5, Icarus Verilog
13, Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, Python 3 and the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`. Sign-off is the installed `signoff` command, configured
in `signoff/eq_tile.toml` and `signoff/romansh_eq.toml`. Only its SIGNOFF PASS counts as
signed off.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model checks, `signoff lock`, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile flow through placement, `signoff run --early` at both levels, the floorplan and scan target check, the scan shift simulation of the placed tile and each own check on its bad input |
| `make bench bench-run` | build the bench and run its eleven runs on the RTL |
| `make model-check` | model self-checks and byte-identical regeneration of the vectors |
| `make eq_tile-place` | tile from RTL to the placed database in `build/eq_tile/` |
| `make signoff` | both levels to GDS and the `signoff` command at each level, then the own checks and their bad inputs on the final netlists |
| `make handoff` | hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty at SS and FF (with `_early` models for min analysis), netlist, SPEF and the SDC of each mode; `HANDOFF_TILE_SOURCE` and `HANDOFF_TOP_SOURCE` pick the finals |
| `make handoff-pins` | pin edges, supply pins and blockages of the top's LEF against the interface document; `make handoff-pins-bad` shows it failing with `dec_valid` moved south |
| `make handoff-liberty` | the top's Liberty against flat timing of the same netlists at SS and FF, port by port |
| `make power-results` | power of full load, idle and partial load on the final netlists, split into internal, switching and leakage |
| `make checks` | the own checks; `make checks-bad` and `make checks-bad-final` show each failing on its bad input; `CHECK_TILE_NETLIST` picks the tile netlist (default the placed one) |

`build/` is where every stage writes. A stage reruns when the contents of its inputs
change. The thread count is pinned with `THREADS` (default 4).
