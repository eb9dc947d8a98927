#!/usr/bin/env python3
"""Copies the hand-off views of both levels into one folder with a listing."""

import argparse
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

# level, file in the hand-off, corner, source in the build, what it is
VIEWS = [
    ("mdet_tile", "mdet_tile.odb", "-", "{tile}/eco.odb", "routed database"),
    ("mdet_tile", "mdet_tile.def", "-", "{tile}/eco.def", "routed DEF"),
    ("mdet_tile", "mdet_tile.gds", "-", "{tile}/final/mdet_tile.gds", "layout"),
    ("mdet_tile", "mdet_tile.lef", "-", "{tile}/views/mdet_tile.lef", "abstract"),
    ("mdet_tile", "mdet_tile.v", "-", "{tile}/views/mdet_tile.v", "routed netlist"),
    ("mdet_tile", "mdet_tile_SS.lib", "SS", "{tile}/views/mdet_tile_SS.lib", "timing view"),
    ("mdet_tile", "mdet_tile_TT.lib", "TT", "{tile}/views/mdet_tile_TT.lib", "timing view"),
    ("mdet_tile", "mdet_tile_FF.lib", "FF", "{tile}/views/mdet_tile_FF.lib", "timing view"),
    ("mdet_tile", "mdet_tile_rcmax.spef", "maximum RC, with SS", "{tile}/parasitics/eco.spef", "parasitics"),
    ("mdet_tile", "mdet_tile_rcmin.spef", "minimum RC, with FF", "{tile}/parasitics/eco.spef", "parasitics"),
    ("mdet_tile", "mdet_tile.func.sdc", "SS", "{sdc}/mdet_tile.func.sdc", "functional mode constraints"),
    ("mdet_tile", "mdet_tile.shift.sdc", "SS", "{sdc}/mdet_tile.shift.sdc", "shift mode constraints"),
    ("mdet_tile", "mdet_tile.func.ff.sdc", "FF", "{sdc}/mdet_tile.func.ff.sdc", "functional mode constraints"),
    ("mdet_tile", "mdet_tile.shift.ff.sdc", "FF", "{sdc}/mdet_tile.shift.ff.sdc", "shift mode constraints"),
    ("mdet_tile", "mdet_tile_insertion_ss.txt", "SS", "{tile}/views/mdet_tile_insertion_ss.txt", "clock insertion by flop"),
    ("mdet_tile", "mdet_tile_insertion_ff.txt", "FF", "{tile}/views/mdet_tile_insertion_ff.txt", "clock insertion by flop"),
    ("mdet_tile", "mdet_tile_spares.tsv", "-", "{tile}/spares.tsv", "spare cells: instance, group, cell, place in um"),
    ("mdet", "mdet.odb", "-", "{top}/eco.odb", "routed database"),
    ("mdet", "mdet.def", "-", "{top}/eco.def", "routed DEF"),
    ("mdet", "mdet.gds", "-", "{top}/final/mdet.gds", "layout, tiles included"),
    ("mdet", "mdet.lef", "-", "{top}/handoff/mdet.lef", "abstract"),
    ("mdet", "mdet.v", "-", "{top}/handoff/mdet.v", "routed netlist, tiles as instances"),
    ("mdet", "mdet_SS.lib", "SS", "{top}/handoff/mdet_SS.lib", "timing view"),
    ("mdet", "mdet_TT.lib", "TT", "{top}/handoff/mdet_TT.lib", "timing view"),
    ("mdet", "mdet_FF.lib", "FF", "{top}/handoff/mdet_FF.lib", "timing view"),
    ("mdet", "mdet_rcmax.spef", "maximum RC, with SS", "{top}/parasitics/eco.spef", "parasitics, top nets"),
    ("mdet", "mdet_rcmin.spef", "minimum RC, with FF", "{top}/parasitics/eco.spef", "parasitics, top nets"),
    ("mdet", "mdet.func.sdc", "SS", "{sdc}/mdet.func.sdc", "functional mode constraints, neighbours also at 595 ps"),
    ("mdet", "mdet.shift.sdc", "SS", "{sdc}/mdet.shift.sdc", "shift mode constraints"),
    ("mdet", "mdet.func.ff.sdc", "FF", "{sdc}/mdet.func.ff.sdc", "functional mode constraints, neighbours also, scaled to FF"),
    ("mdet", "mdet.shift.ff.sdc", "FF", "{sdc}/mdet.shift.ff.sdc", "shift mode constraints"),
    ("mdet", "mdet_insertion_ss.tsv", "SS", "{top}/handoff/mdet_insertion_ss.tsv", "clock insertion at every flop of the chip"),
    ("mdet", "mdet_insertion_ff.tsv", "FF", "{flat}/insertion_ff.tsv", "clock insertion at every flop of the chip"),
    ("mdet", "mdet_spares.tsv", "-", "{top}/spares.tsv", "spare cells: instance, group, cell, place in um, use by an ECO"),
]


def commit():
    head = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        sys.exit(f"handoff: no commit: {head.stderr.strip()}")
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    return head.stdout.strip() + ("+changes" if dirty.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser()
    for option in ("--release", "--tile", "--top", "--sdc", "--flat", "--out"):
        parser.add_argument(option, required=True)
    options = parser.parse_args()
    folders = {"tile": options.tile, "top": options.top, "sdc": options.sdc, "flat": options.flat}

    missing = [source.format(**folders) for _, _, _, source, _ in VIEWS if not Path(source.format(**folders)).is_file()]
    if missing:
        sys.exit("handoff: missing " + ", ".join(missing))

    out = Path(options.out)
    if out.exists():
        shutil.rmtree(out)
    source_commit = commit()
    rows = []
    for level, name, corner, source, what in VIEWS:
        target = out / level / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source.format(**folders), target)
        digest = hashlib.sha256(target.read_bytes()).hexdigest()[:16]
        rows.append((f"{level}/{name}", level, corner, what, options.release, source_commit, f"{target.stat().st_size}", digest))

    header = ("file", "level", "corner", "what", "release", "commit", "bytes", "sha256")
    with open(out / "LISTING.tsv", "w") as listing:
        listing.write(f"# Hand-off views of mdet and mdet_tile, release {options.release}, written by scripts/handoff_package.py. The kit's\n")
        listing.write("# extraction rules hold one RC corner, so each level's rcmax and rcmin files are one extraction.\n")
        for row in (header, *rows):
            listing.write("\t".join(row) + "\n")
    print(f"handoff: release {options.release}, {len(rows)} files in {out}, commit {source_commit}")


if __name__ == "__main__":
    main()
