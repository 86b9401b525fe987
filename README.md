# Romansh-EQ

Romansh-EQ is the receive feed-forward and decision-feedback equalizer of one
106.25 Gb/s PAM4 lane, hardened on ASAP7 at 903.3 ps (1.107 GHz, SS, 0.63 V, 100 C).
Every cycle it takes 48 signed 7-bit ADC samples and returns 48 two-bit decisions.
Twelve identical tiles (`eq_tile`, a hardened partition) each run a 10-tap FFE and the
speculative half of a one-tap DFE on four lanes. The top (`romansh_eq`) resolves the DFE
across the word, adapts the coefficients by sign-sign LMS, keeps four error histograms in
SRAM and steps three tap groups between 8-bit and 4-bit coefficients to save power.

![romansh_eq placed: twelve tiles around the spine with its four SRAMs](doc/pictures/romansh_eq_4_place.png)

The design is **not signed off**. The RTL, model, testbench and both levels' constraints
are in place, and the tile runs through placement. The sections below say what was run,
on which commit, and what is still open.

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Throughput | 48 symbols a cycle | 48 | bench workload (RTL), `signoff --only bench`, e882c61 |
| Latency, sample input to decision register | at most 13 cycles | 11 | bench workload (RTL), e882c61 |
| Tile setup at SS, 5% OCV, 27 ps uncertainty | WNS >= 0 | -1.7 ps at placement, ideal clocks | tile_taps10_place, 4fe4197 |
| Tile utilization at start | 62% | 62.1% (70.3 um square) | tile_taps10_place, 4fe4197 |
| Flops behind clock gates | at least 90% | 95.2% (tile, placed) | tile_taps10_place, 4fe4197 |
| SLVT share | at most 25% of cells | 1.9% (tile, placed) | tile_taps10_place, 4fe4197 |
| Cells | about 26,000 a tile, 14,000 top | 21,072 a tile as placed | tile_taps10_place, 4fe4197 |
| Top setup, hold at SS and FF | met | not yet run | |
| IR drop | 0.5% tile, 2.5% top | not yet run | |
| Idle power, partial-load power | at most 15% and 80% of full load | not yet run | |
| DRC, LVS, sign-off | SIGNOFF PASS at both levels | not yet run | |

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
| `make checks` | the own checks; `make checks-bad` shows each failing on its bad input |

`build/` is where every stage writes. A stage reruns when the contents of its inputs
change. The thread count is pinned with `THREADS` (default 4).
