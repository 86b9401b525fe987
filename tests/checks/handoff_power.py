#!/usr/bin/env python3
"""Tables of the three power states, split into internal, switching and leakage power."""

import argparse
import os
import sys

NAME = "power-results"
STATES = (("full", "full load"), ("idle", "idle"), ("partial", "partial load"))
SRAM_MW = 2.0
KINDS = ("internal", "switching", "leakage", "total")


class CheckError(Exception):
    pass


def milliwatts(values):
    return [float(value) * 1e3 for value in values]


def read_split(path):
    split = {"tiles": {}}
    with open(path) as results:
        for line in results:
            words = line.split()
            if words[:1] == ["design"] and len(words) == 5:
                split["design"] = milliwatts(words[1:])
            elif words[:1] == ["macros"] and len(words) == 6:
                split["macro_count"] = int(words[1])
                split["macros"] = milliwatts(words[2:])
            elif words[:1] == ["tile"] and len(words) == 6:
                split["tiles"][words[1]] = milliwatts(words[2:])
    for key in ("design", "macros"):
        if key not in split:
            raise CheckError(f"{path} has no '{key}' figures")
    if len(split["tiles"]) != 12:
        raise CheckError(f"{path}: {len(split['tiles'])} tiles, expected 12")
    return split


def read_annotation(path):
    with open(path) as results:
        for line in results:
            words = line.split()
            if words[:2] == ["annotation", "pins"] and len(words) == 4:
                return int(words[2]), int(words[3])
    raise CheckError(f"{path} has no pin annotation figure")


def read_windows(path):
    windows = {}
    with open(path) as table:
        for line in table:
            words = line.split()
            if len(words) == 6:
                windows[words[0]] = {"run": words[1], "line": int(words[3]), "cycles": int(words[4])}
    return windows


def subtract(first, second):
    return [a - b for a, b in zip(first, second)]


def summarize(arguments):
    windows = read_windows(os.path.join(arguments.build, "states", "windows.txt"))
    rows = {}
    for state, label in STATES:
        split = read_split(os.path.join(arguments.build, f"{state}.split"))
        done, total = read_annotation(os.path.join(arguments.build, "states", f"{state}.results"))
        cells = subtract(split["design"], split["macros"])
        tiles = list(split["tiles"].values())
        tile_sum = [sum(values) for values in zip(*tiles)]
        tile_mean = [value / len(tiles) for value in tile_sum]
        top = subtract(cells, tile_sum)
        srams = split["macro_count"] * SRAM_MW
        rows[state] = {
            "label": label, "run": windows[state]["run"], "cycles": windows[state]["cycles"],
            "cells": cells, "top": top, "tile": tile_mean,
            "tile_range": (min(t[3] for t in tiles), max(t[3] for t in tiles)),
            "srams": srams, "total": cells[3] + srams, "pins": 100.0 * done / total, "pin_counts": (done, total),
        }

    full = rows["full"]
    print(f"Power at TT (0.7 V, 25 C), netlists: {arguments.netlists}")
    print(f"Each SRAM counts {SRAM_MW:.1f} mW in every state, apart from the standard cells.")
    header = (f"{'state':<13} {'run':<9} {'cells mW':>9} {'internal':>9} {'switching':>9} {'leakage':>9} "
              f"{'SRAMs mW':>9} {'total mW':>9} {'tile mW':>8} {'tile int':>8} {'tile sw':>8} {'tile leak':>9} "
              f"{'top mW':>8} {'pins':>7}")
    print(header)
    print("-" * len(header))
    for state, _ in STATES:
        row = rows[state]
        print(f"{row['label']:<13} {row['run']:<9} {row['cells'][3]:9.3f} {row['cells'][0]:9.3f} {row['cells'][1]:9.3f} "
              f"{row['cells'][2]:9.3f} {row['srams']:9.3f} {row['total']:9.3f} {row['tile'][3]:8.3f} "
              f"{row['tile'][0]:8.3f} {row['tile'][1]:8.3f} {row['tile'][2]:9.4f} {row['top'][3]:8.3f} {row['pins']:6.2f}%")
    for state, _ in STATES:
        low, high = rows[state]["tile_range"]
        done, total = rows[state]["pin_counts"]
        print(f"{state}: tiles {low:.3f} to {high:.3f} mW, activity on {done} of {total} leaf pins")
    print(f"idle / full load     {100 * rows['idle']['cells'][3] / full['cells'][3]:5.1f}% of standard-cell power")
    print(f"partial / full load  {100 * rows['partial']['cells'][3] / full['cells'][3]:5.1f}% of standard-cell power, "
          f"{100 * rows['partial']['total'] / full['total']:5.1f}% with the SRAMs")

    # tables for the documents
    with open(os.path.join(arguments.build, "power.rst"), "w") as out:
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        columns = ("State", "Bench run", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Cells (mW)",
                   "SRAMs (mW)", "Block (mW)", "Tile (mW)", "Tile internal, switching, leakage (mW)")
        out.write("   * - " + "\n     - ".join(columns) + "\n")
        for state, _ in STATES:
            row = rows[state]
            cells = [row["label"], f"``{row['run']}``", f"{row['cells'][0]:.2f}", f"{row['cells'][1]:.2f}",
                     f"{row['cells'][2]:.3f}", f"{row['cells'][3]:.2f}", f"{row['srams']:.1f}", f"{row['total']:.2f}",
                     f"{row['tile'][3]:.3f}", f"{row['tile'][0]:.3f}, {row['tile'][1]:.3f}, {row['tile'][2]:.4f}"]
            out.write("   * - " + "\n     - ".join(cells) + "\n")
    with open(os.path.join(arguments.build, "power.md"), "w") as out:
        out.write("| State | Bench run | Internal mW | Switching mW | Leakage mW | Cells mW | SRAMs mW | Block mW | Tile mW |\n")
        out.write("|---|---|---|---|---|---|---|---|---|\n")
        for state, _ in STATES:
            row = rows[state]
            out.write(f"| {row['label']} | `{row['run']}` | {row['cells'][0]:.2f} | {row['cells'][1]:.2f} | "
                      f"{row['cells'][2]:.3f} | {row['cells'][3]:.2f} | {row['srams']:.1f} | {row['total']:.2f} | "
                      f"{row['tile'][3]:.3f} |\n")
    print(f"tables: {arguments.build}/power.rst, {arguments.build}/power.md")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--netlists", required=True)
    arguments = parser.parse_args()
    try:
        return summarize(arguments)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {NAME}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
