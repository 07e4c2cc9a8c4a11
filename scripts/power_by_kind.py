"""Power of a sign-off run by kind of cell, from the sign-off command's per-instance table (power/instances.tsv, in
watts), for one run or two runs side by side.

    power_by_kind.py NAME=INSTANCES_TSV [NAME=INSTANCES_TSV]

Kinds, by the names and cells that the flow gives:
  spare      spare cells of the metal-only change plan (spare_*), flip-flops and ties included
  clock      the clock trees' buffers (clkbuf*, clkload*, delaybuf*, clock_balance*, SRAM clock copies) and ICG cells
  register   scan flip-flops (SDFH*)
  buffer     other buffers and delay cells (BUF*, HB*): hold, port, scan enable and repair buffers
  SRAM       fakeram_256x128: its Liberty power only, an estimate; the sign-off total adds the configuration's
             stated power of each SRAM on top, which the table does not hold
  fill       taps, fill and decap cells
  logic      every other cell
Each kind's total is split into internal, switching and leakage power; the last line gives leakage alone.
"""
import csv
import re
import sys

CLOCK_NAME = re.compile(r"(^|[/|])(clkbuf|clkload|delaybuf|clock_balance)|_clock_buffer$")
KINDS = ["spare", "clock", "register", "buffer", "SRAM", "fill", "logic"]


def kind(instance, cell):
    if instance.startswith("spare_"):
        return "spare"
    if cell.startswith("ICG") or CLOCK_NAME.search(instance):
        return "clock"
    if cell.startswith("SDFH"):
        return "register"
    if cell.startswith("fakeram"):
        return "SRAM"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "fill"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    return "logic"


def read(path):
    sums = {name: {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0} for name in KINDS}
    with open(path) as table:
        rows = csv.DictReader(table, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not expected <= set(rows.fieldnames or []):
            sys.exit(f"{path}: columns {rows.fieldnames}, expected {sorted(expected)}")
        count = 0
        for row in rows:
            entry = sums[kind(row["instance"], row["cell"])]
            entry["cells"] += 1
            for part in ("internal", "switching", "leakage", "total"):
                entry[part] += float(row[f"{part}_w"]) * 1e3
            count += 1
    if count == 0:
        sys.exit(f"{path}: no instances")
    return sums


def main():
    runs = []
    for argument in sys.argv[1:]:
        if "=" not in argument:
            sys.exit(__doc__)
        name, path = argument.split("=", 1)
        runs.append((name, read(path)))
    if not runs:
        sys.exit(__doc__)
    width = max(16, max(len(name) for name, _ in runs) + 8)
    header = f"{'kind':10s}" + "".join(f"{name + ' cells':>{width}s}{name + ' mW':>{width}s}" for name, _ in runs)
    if len(runs) == 2:
        header += f"{'change mW':>12s}"
    print(header)
    for name in KINDS + ["total", "leakage"]:
        line = f"{name:10s}"
        values = []
        for _, sums in runs:
            if name == "total":
                cells = sum(entry["cells"] for entry in sums.values())
                power = sum(entry["total"] for entry in sums.values())
            elif name == "leakage":
                cells = sum(entry["cells"] for entry in sums.values())
                power = sum(entry["leakage"] for entry in sums.values())
            else:
                cells, power = sums[name]["cells"], sums[name]["total"]
            values.append(power)
            line += f"{cells:{width}d}{power:{width}.3f}"
        if len(runs) == 2:
            line += f"{values[1] - values[0]:+12.3f}"
        print(line)


if __name__ == "__main__":
    main()
