#!/usr/bin/env python3
"""Share of the die that the sign-off's DRC draws judged, over several draws.

Each draw's run folder holds the clipped layout of every window it judged
(drc/windowN.gds) and its report.json. A clip holds the whole cells and
wires around its 10 um window, a micron or two beyond it, so the window is
taken as the 10 um square about the middle of the clip's shapes. Prints one
line a draw and the union of all."""

import argparse
import json
import statistics
import sys
from pathlib import Path

import klayout.db as db

SIDE = 10.0
# The die's own boundary spans the whole die in every clip.
BOUNDARY = (235, 0)
NM = 1000


def window_of(gds):
    layout = db.Layout()
    layout.read(str(gds))
    cell = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        box = cell.dbbox_per_layer(index)
        if not box.empty() and box.width() < 2 * SIDE and box.height() < 2 * SIDE:
            boxes.append(box)
    if not boxes:
        sys.exit(f"drc windows: no shape of a single window in {gds}")
    x = (statistics.median(b.left for b in boxes) + statistics.median(b.right for b in boxes)) / 2
    y = (statistics.median(b.bottom for b in boxes) + statistics.median(b.top for b in boxes)) / 2
    half = SIDE / 2
    return db.Box(round((x - half) * NM), round((y - half) * NM), round((x + half) * NM), round((y + half) * NM))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("draws", nargs="+", metavar="NAME=RUN_FOLDER")
    options = parser.parse_args()

    die = db.Region(db.Box(0, 0, round(options.die[0] * NM), round(options.die[1] * NM)))
    die_area = die.area()
    union = db.Region()
    print("draw\twindows\tshare_pct\tadded_pct\tdrc_violations\tstock_markers\tfolder")
    for draw in options.draws:
        name, _, folder = draw.partition("=")
        run = Path(folder)
        report_file = run / "report.json"
        if not report_file.is_file():
            sys.exit(f"drc windows: no report.json in {run}")
        check = json.loads(report_file.read_text())["checks"].get("drc")
        if check is None or check["status"] != "pass":
            sys.exit(f"drc windows: {run} has no passed drc check")
        figures = check["figures"]
        clips = sorted((run / "drc").glob("window*.gds"))
        if not clips:
            sys.exit(f"drc windows: no window clips in {run}/drc")
        windows = db.Region()
        for clip in clips:
            windows.insert(window_of(clip))
        windows = (windows & die).merged()
        before = union.area()
        union = (union + windows).merged()
        print(f"{name}\t{len(clips)}\t{100.0 * windows.area() / die_area:.1f}\t"
              f"{100.0 * (union.area() - before) / die_area:.1f}\t{figures['drc_violations']['value']}\t"
              f"{figures['drc_stock_markers']['value']}\t{run}")
    print(f"all draws: {100.0 * union.area() / die_area:.1f}% of the die")


if __name__ == "__main__":
    main()
