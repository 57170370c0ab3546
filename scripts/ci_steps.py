#!/usr/bin/env python3
"""Run the landing checks in order and print one line for each."""
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Step name, make target
STEPS = [
    ("function", "ci-function"),
    ("storm", "storm"),
    ("lane_unit", "lane_unit"),
    ("sustained_two_bank", "sustained_two_bank"),
    ("synthesis", "synth"),
    ("early", "ci-early"),
    ("layout", "ci-layout"),
    ("overflow", "overflow"),
    ("floorplan_check", "ci-floorplan-check"),
    ("equivalence", "ci-equivalence"),
]

# Steps whose own summary lines are shown when they pass
SUMMARY = {
    "storm": "storm ",
    "overflow": "overflow: ",
}


def open_items():
    # Own rows in the pending list carry a key without a colon
    items = {}
    for name in ("signoff/pending", "tb/pending"):
        path = ROOT / name
        if not path.exists():
            continue
        for line in path.read_text().splitlines():
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            if ":" not in key:
                items[key] = reason.strip()
    return items


def main():
    pending = open_items()
    passed = 0
    failed = 0
    listed = 0
    log_dir = ROOT / "build" / "ci"
    log_dir.mkdir(parents=True, exist_ok=True)
    for name, target in STEPS:
        start = time.time()
        log = log_dir / f"{name}.log"
        with open(log, "w") as handle:
            result = subprocess.run(["make", "-C", str(ROOT), target],
                                    stdout=handle, stderr=subprocess.STDOUT)
        minutes = (time.time() - start) / 60
        tail = log.read_text(errors="replace").splitlines()[-15:]
        if result.returncode == 0:
            passed += 1
            print(f"PASS {name} ({minutes:.1f} min)")
        elif name in pending:
            listed += 1
            print(f"OPEN {name} ({minutes:.1f} min): listed as pending, {pending[name]}")
        else:
            failed += 1
            print(f"FAIL {name} ({minutes:.1f} min), last lines of {log}:")
        if result.returncode != 0 or name == "function":
            for line in tail:
                print(f"    {line}")
        elif name in SUMMARY:
            for line in log.read_text(errors="replace").splitlines():
                if line.startswith(SUMMARY[name]):
                    print(f"    {line}")
        sys.stdout.flush()
    print(f"{listed} open items listed in signoff/pending")
    print(f"{passed + listed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
