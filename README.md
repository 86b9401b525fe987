# Romansh-EQ

Romansh-EQ is the receive feed-forward and decision-feedback equalizer of one
106.25 Gb/s PAM4 lane, hardened on ASAP7 at 903.3 ps (1.107 GHz, SS, 0.63 V, 100 C).
Every cycle it takes 48 signed 7-bit ADC samples and returns 48 two-bit decisions.
Twelve identical tiles (`eq_tile`, a hardened partition) each run a 10-tap FFE and the
speculative half of a one-tap DFE on four lanes. The top (`romansh_eq`) resolves the DFE
across the word, adapts the coefficients by sign-sign LMS, keeps four error histograms in
SRAM and steps three tap groups between 8-bit and 4-bit coefficients to save power.

![romansh_eq placed: twelve tiles around the spine with its four SRAMs](doc/pictures/romansh_eq_4_place.png)

The design is **not signed off**. The RTL, reference model, testbench and both levels'
constraints are in place. The tile is routed to GDS and a whole sign-off run of it fails
only on slack (a few picoseconds), one scan netlist fault and the missing record row. The top is placed within 5%
of the period and has not yet been through its clock tree, routing or sign-off.

## Targets and results

Figures from the sign-off run of the routed tile are from run `tile_taps10_route` (commit
44fc64b), the top's from `top_place_fixes` (commit ef0bb70), the bench's from commit
e882c61 and later, rerun unchanged at every commit since.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 48 symbols a cycle | 48 | bench workload, `signoff --only bench` at both levels |
| Latency, sample input to decision register | at most 13 cycles | 11 | bench workload |
| Tile setup, SS, 5% OCV, 27 ps | WNS >= 0 | -3.4 ps (6 endpoints) | tile sign-off, `tile_taps10_route` |
| Tile hold, SS and FF | >= 0 | -7.9 ps SS, -14.9 ps FF (84 port registers) | tile sign-off |
| Top setup at placement | within 5% of the period | -40.2 ps, ideal clocks | `top_place_fixes` |
| Top setup and hold after routing | met | not run | |
| Tile utilization at start | 62% | 62.1% of a 70.3 um square | `tile_taps10_place` |
| Cells | about 26,000 a tile, 14,000 top | 22,455 a tile routed, 15,496 top placed (taps aside) | `tile_taps10_route`, `top_place_fixes` |
| Flops behind clock gates | at least 90% | 94.85% of all 29,574 (28,050), counting the tiles' root gates; 26.4% of the top's own 2,070 | `make gating-share` on the routed tile (`tile_taps10_route`) and the placed top (`top_place_fixes`) |
| SLVT share | at most 25% of cells | 2.87% of 284,956 cells (tile 2.9%, top 1.5%) | `make vt-share`, same databases |
| IR drop | 0.5% tile, 2.5% top | 0.45% tile; top not run | tile sign-off |
| Tile DRC, LVS | clean | 0 markers beyond the stock ones, LVS clean | tile sign-off |
| Idle power | at most 15% of full load | not measured | |
| Partial-load power | at most 80% of full load | not measured | |
| Tile power, workload | | 8.97 mW at TT | tile sign-off |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 96.7% and 80% | tile sign-off |

Every open item is listed with its figure in `signoff/pending`. Figures that pass through the
SRAMs rest on the typical-only `fakeram7_256x32` model and are estimates.

## Known weaknesses

- The tile's reset of its valid bits survives as a mutant. The bench cannot see it, because the
  root clock gate runs the tile for the whole reset and the valid chain empties by itself.
- The mutant that lets the histograms' `pick_lane` register load on every word survives. It
  changes only power, since words without a histogram slot never use the pick.
- With the minimum 8-cycle compute reset, the bench cannot tell from the ports whether an access
  right at the reset edge finished before the reset or was reissued after it. It accepts either
  in 80 of 322 trials. The longer sweep checks the exact rule.
- The tile outline (70.311 um) is not a multiple of the M5 pitch and the row height, so the
  mirrored north row sits 33 nm off the site grid to keep its pins on track.
- The flow's stage stamps do not include the tile views that the top reads.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `eq_pkg` |
| `tb/` | self-checking testbench and the SRAM's behavioural model |
| `model/` | cycle-exact reference model and the vector generator |
| `tests/cases/` | vectors and the bad inputs of the own checks |
| `tests/checks/` | own checks (four-state reset simulation, floorplan and scan targets, gating and Vt shares) |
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
| `bash .ci/run` | the test command: model checks, `signoff lock`, `signoff run --only lock,design,bench,mutants` at both levels, the tile flow through placement, `signoff run --early` at both levels and the floorplan and scan target check |
| `make bench bench-run` | build the bench and run its eleven runs on the RTL |
| `make model-check` | model self-checks and byte-identical regeneration of the vectors |
| `make eq_tile-place` | tile from RTL to the placed database in `build/eq_tile/` |
| `make signoff` | both levels to GDS and the `signoff` command at each level, then the own checks on the final netlists; the top's clock tree, route and GDS stages have not been run yet |
| `make checks` | the own checks; `make checks-bad` shows each failing on its bad input; `CHECK_TILE_NETLIST` picks the tile netlist (default the placed one) |

`build/` is where every stage writes. A stage reruns when the contents of its inputs
change. The thread count is pinned with `THREADS` (default 4).
