# Which windows of the die the sign-off command's drc group has checked, over several runs of it.
#   $PYTHON_EXE scripts/drc_windows.py [--before MAP_FILE] RUN_DIR...
# RUN_DIR is a folder that the command wrote (build/signoff/NAME), in the order the runs were made. A run's windows
# are read off its window GDS files (drc/window*.gds): the centre of each file's via shapes, on the grid of 16 by 20
# windows of the die. Its verdict and marker counts come from its report.json. Prints a table row for each run (the
# new windows that it adds and the union so far) and a map of the union, row 0 at the south. A run whose report has
# no drc verdict, or a window file without vias, stops the script with an error.
# --before MAP_FILE starts the union from a map that this script printed before (its 20 rows of # and ., row 19
# first, each line the row number and the 16 columns); a file without exactly those 20 rows stops the script.
import glob
import json
import os
import sys

import klayout.db as db

COLS, ROWS = 16, 20
WIDTH, HEIGHT = 150.228, 193.590
VIAS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]


def windows(run):
    cells = set()
    files = sorted(glob.glob(os.path.join(run, 'drc', 'window*.gds')))
    if not files:
        sys.exit(f'{run}: no window files')
    for name in files:
        layout = db.Layout()
        layout.read(name)
        top = layout.top_cell()
        region = db.Region()
        for layer, datatype in VIAS:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            sys.exit(f'{name}: no via shapes, window not placed')
        box = region.bbox().to_dtype(layout.dbu)
        x = (box.left + box.right) / 2
        y = (box.bottom + box.top) / 2
        cells.add((min(COLS - 1, int(x / (WIDTH / COLS))), min(ROWS - 1, int(y / (HEIGHT / ROWS)))))
    return cells


def read_map(name):
    union, rows = set(), set()
    with open(name) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or not fields[0].isdigit() or set(fields[1]) - set('#.'):
                continue
            row, marks = int(fields[0]), fields[1]
            if len(marks) != COLS or row in rows or not 0 <= row < ROWS:
                sys.exit(f'{name}: bad map row: {line.rstrip()}')
            rows.add(row)
            union |= {(col, row) for col in range(COLS) if marks[col] == '#'}
    if len(rows) != ROWS:
        sys.exit(f'{name}: {len(rows)} map rows, expected {ROWS}')
    return union


def main():
    args = sys.argv[1:]
    union = set()
    if args[:1] == ['--before']:
        if len(args) < 2:
            sys.exit('--before needs a file')
        union = read_map(args[1])
        args = args[2:]
        print(f'before: {len(union)} of {COLS * ROWS} windows, from {sys.argv[2]}')
    print(f"{'run':<20} {'verdict':<8} {'judged':>7} {'stock':>7} {'windows':>8} {'new':>4} {'union':>6}")
    for run in args:
        with open(os.path.join(run, 'report.json')) as handle:
            drc = json.load(handle)['checks'].get('drc')
        if drc is None or 'status' not in drc:
            sys.exit(f'{run}: no drc verdict in report.json')
        figures = drc.get('figures', {})
        judged = figures.get('drc_violations', {}).get('value', '?')
        stock = figures.get('drc_stock_markers', {}).get('value', '?')
        cells = windows(run)
        new = cells - union
        union |= cells
        print(f'{os.path.basename(run):<20} {drc["status"]:<8} {judged:>7} {stock:>7} {len(cells):>8} {len(new):>4} '
              f'{len(union):>6}')
    print(f'union {len(union)} of {COLS * ROWS}')
    for row in range(ROWS - 1, -1, -1):
        print(f'{row:4d}  ' + ''.join('#' if (col, row) in union else '.' for col in range(COLS)))
    missing = sorted((col, row) for col in range(COLS) for row in range(ROWS) if (col, row) not in union)
    print('not checked (column, row): ' + ' '.join(f'{col},{row}' for col, row in missing))


if __name__ == '__main__':
    main()
