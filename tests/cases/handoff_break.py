# deliberate test bug: a copy of the hand-off with a pin turned, a clock lost and a pin renamed
"""Broken hand-off copy

usage: handoff_break.py GOOD_FOLDER BROKEN_FOLDER
"""

import re
import sys
from pathlib import Path

# Make phy_lock an output, drop rx_clk's clock, rename isp_ready
BREAKS = {
    "agg_lane/agg_lane_hs_slow.lib": [
        (r'(pin\("phy_lock"\) \{\s*direction : )input;', r"\1output;"),
        (r'(pin\("rx_clk"\) \{\s*direction : input;\s*)clock : true;\s*', r"\1"),
    ],
    "newmarket_agg/newmarket_agg.lef": [
        (r"PIN isp_ready\n", "PIN isp_ready_n\n"),
        (r"END isp_ready\n", "END isp_ready_n\n"),
    ],
}


def main():
    good, broken = (Path(folder) for folder in sys.argv[1:3])
    if not (good / "manifest.json").is_file():
        print(f"handoff_break: {good} holds no hand-off", file=sys.stderr)
        return 1
    if broken.exists():
        print(f"handoff_break: {broken} is there already", file=sys.stderr)
        return 1

    # Link every file but the broken ones to the good copy
    for path in sorted(good.rglob("*")):
        relative = path.relative_to(good)
        if not path.is_file() or relative.parts[0] in {"logs", "check"}:
            continue
        target = broken / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        if relative.as_posix() not in BREAKS:
            target.symlink_to(path.resolve())
            continue
        text = path.read_text()
        for pattern, replacement in BREAKS[relative.as_posix()]:
            text, count = re.subn(pattern, replacement, text)
            if count != 1:
                print(f"handoff_break: {pattern} matches {count} times in {relative}, not once", file=sys.stderr)
                return 1
        target.write_text(text)
        print(f"handoff_break: broke {relative}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
