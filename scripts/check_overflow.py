#!/usr/bin/env python3
"""Global routing overflow, read from the router's final congestion report in a stage log."""

import argparse
import pathlib
import re
import sys

TOTAL = re.compile(r"^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


def reports(text):
    """One (resource, demand, usage, max_h, max_v, overflow) tuple for each final congestion report."""
    found = []
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if "Final congestion report" not in line:
            continue
        total = None
        for following in lines[index + 1:index + 40]:
            if following.startswith("Total"):
                match = TOTAL.match(following.strip())
                if not match:
                    raise SystemExit(f"overflow: FAIL, unparsed total line: {following.strip()}")
                total = tuple(float(value) if "." in value else int(value) for value in match.groups())
                break
        if total is None:
            raise SystemExit(f"overflow: FAIL, the congestion report at line {index + 1} has no total line")
        found.append(total)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the stage that runs global routing")
    parser.add_argument("--max", type=int, default=0, help="tracks of overflow allowed (default 0)")
    arguments = parser.parse_args()

    path = pathlib.Path(arguments.log)
    if not path.is_file():
        print(f"overflow: FAIL, no log {path}")
        return 1
    found = reports(path.read_text(errors="replace"))
    if not found:
        print(f"overflow: FAIL, no final congestion report in {path}")
        return 1

    # The last report is that of the routes handed to detailed routing.
    _, _, usage, max_h, max_v, overflow = found[-1]
    print(f"overflow: {overflow} tracks (max H {max_h}, max V {max_v}), usage {usage:.2f}%, "
          f"the last of {len(found)} reports in {path}")
    if overflow > arguments.max:
        print(f"overflow: FAIL, over {arguments.max} tracks")
        return 1
    print("overflow: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
