#!/usr/bin/env python3
"""Compare two runs of one flow stage, checkpoint by checkpoint.

Each run folder holds the files that flow/stage_report.tcl's stage_checkpoint writes (NN_step.def, .guide, .timing)
and, where given, a DEF of the stage's output database. For each checkpoint present in either run, the DEF's
components (cell, master, placement), nets (connections and routes), special nets and pins, the guides of each net
and the worst and total slacks are compared. The first checkpoint that differs is named. The exit status is 0 only
when every checkpoint is present in both runs and equal; a checkpoint missing from one run, or a file that can't be
parsed, fails.
"""
import re
import sys
from pathlib import Path


def def_sections(path):
    """{section: {key: statement}} for COMPONENTS, PINS, NETS and SPECIALNETS, and the header lines."""
    sections = {}
    header = []
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if current is None:
                match = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+(\d+)\s*;", text)
                if match:
                    current = match.group(1)
                    sections[current] = {}
                    continue
                if text and not text.startswith("#"):
                    header.append(text)
                continue
            if text == f"END {current}":
                if statement:
                    raise ValueError(f"{path}: unterminated statement in {current}")
                current = None
                continue
            statement.append(text)
            if text.endswith(";"):
                body = " ".join(statement)
                statement = []
                match = re.match(r"^-\s+(\S+)", body)
                if not match:
                    raise ValueError(f"{path}: unparsed statement in {current}: {body[:80]}")
                key = match.group(1)
                if current == "PINS":
                    key = body.split()[1]
                if key in sections[current]:
                    raise ValueError(f"{path}: {key} twice in {current}")
                sections[current][key] = body
    if current is not None:
        raise ValueError(f"{path}: section {current} has no END")
    for name in ("COMPONENTS", "NETS"):
        if name not in sections:
            raise ValueError(f"{path}: no {name} section")
    sections["HEADER"] = {str(i): line for i, line in enumerate(header)}
    return sections


def guide_nets(path):
    nets = {}
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    index = 0
    while index < len(lines):
        name = lines[index]
        if index + 1 >= len(lines) or lines[index + 1] != "(":
            raise ValueError(f"{path}: net {name} has no opening bracket")
        end = lines.index(")", index + 2)
        nets[name] = tuple(lines[index + 2:end])
        index = end + 1
    if not nets:
        raise ValueError(f"{path}: no guides")
    return nets


def compare_maps(label, first, second):
    added = sorted(set(second) - set(first))
    removed = sorted(set(first) - set(second))
    changed = sorted(key for key in set(first) & set(second) if first[key] != second[key])
    if not (added or removed or changed):
        return []
    lines = [f"  {label}: {len(removed)} only in run 1, {len(added)} only in run 2, {len(changed)} differ"]
    for key in changed[:3]:
        lines.append(f"    {key}:\n      run 1: {first[key][:160]}\n      run 2: {second[key][:160]}")
    for key in removed[:2]:
        lines.append(f"    only in run 1: {key}")
    for key in added[:2]:
        lines.append(f"    only in run 2: {key}")
    return lines


def compare(first_path, second_path):
    suffix = first_path.suffix
    if suffix == ".def":
        first, second = def_sections(first_path), def_sections(second_path)
        lines = []
        for section in sorted(set(first) | set(second)):
            lines += compare_maps(section, first.get(section, {}), second.get(section, {}))
        return lines
    if suffix == ".guide":
        return compare_maps("guides", guide_nets(first_path), guide_nets(second_path))
    if suffix == ".timing":
        first, second = first_path.read_text().split("\n"), second_path.read_text().split("\n")
        if len(first) < 4:
            raise ValueError(f"{first_path}: fewer than four slack lines")
        return [] if first == second else ["  slacks:\n    run 1: " + " | ".join(first) + "\n    run 2: " + " | ".join(second)]
    raise ValueError(f"unknown checkpoint file {first_path}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_checkpoints.py RUN1_DIR RUN2_DIR")
    first_dir, second_dir = Path(sys.argv[1]), Path(sys.argv[2])
    names = sorted({p.name for p in first_dir.iterdir()} | {p.name for p in second_dir.iterdir()})
    names = [n for n in names if Path(n).suffix in (".def", ".guide", ".timing")]
    if not names:
        print("FAIL no checkpoints found")
        return 1
    status = 0
    first_difference = None
    for name in names:
        if not (first_dir / name).exists() or not (second_dir / name).exists():
            print(f"FAIL {name}: present in one run only")
            status = 1
            continue
        try:
            lines = compare(first_dir / name, second_dir / name)
        except (ValueError, OSError) as error:
            print(f"FAIL {name}: {error}")
            status = 1
            continue
        if lines:
            print(f"DIFFER {name}")
            print("\n".join(lines))
            status = 1
            first_difference = first_difference or name
        else:
            print(f"EQUAL {name}")
    if first_difference:
        print(f"first difference: {first_difference}")
    print("REPEAT PASS" if status == 0 else "REPEAT FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
