#!/usr/bin/env python3
"""A copy of the top's RTL in which one tile's reset stage is tied high, so that the tile is never reset."""

import argparse
import re
import sys
from pathlib import Path

# the tile's reset stage inside gen_orient[k].gen_part[p]
STAGE = re.compile(r"^(?P<indent>[ \t]*)always_ff @\(posedge core_clk\) begin\s*\n"
                   r"\s*tile_rst_n <= core_reset_n;\s*\n"
                   r"\s*end[ \t]*\n", re.M)


def stuck_copy(text, orient, part):
    matches = list(STAGE.finditer(text))
    if len(matches) != 1:
        raise ValueError(f"{len(matches)} tile reset stages found, 1 expected")
    match = matches[0]
    pad = match.group("indent")
    stage = "".join("  " + line + "\n" for line in match.group(0).splitlines())
    fault = (f"{pad}if (k == {orient} && p == {part}) begin : gen_reset_stuck\n"
             f"{pad}  assign tile_rst_n = 1'b1;\n"
             f"{pad}end else begin : gen_reset_stage\n"
             f"{stage}"
             f"{pad}end\n")
    return text[:match.start()] + fault + text[match.end():], text.count("\n", 0, match.start()) + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", help="the top's RTL")
    parser.add_argument("out", help="the bad copy")
    parser.add_argument("--orient", type=int, default=3)
    parser.add_argument("--part", type=int, default=0)
    args = parser.parse_args()

    try:
        text, line = stuck_copy(Path(args.rtl).read_text(), args.orient, args.part)
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    except (OSError, ValueError) as error:
        print(f"tile_reset_stuck: {args.rtl}: {error}")
        return 1
    print(f"{Path(args.out).name}: gen_orient[{args.orient}].gen_part[{args.part}].tile_rst_n stuck at 1 "
          f"({args.rtl}:{line})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
