#!/usr/bin/env python3
"""Run the landing checks in two lanes side by side and print one line for each."""
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from pending_steps import judge, open_items

ROOT = Path(__file__).resolve().parent.parent

# Step name and make target, in two lanes that run side by side. The lanes share no target. Each runs at
# most one step at a time, so the sign-off command's 4 jobs or the simulator builds' 4 against the
# layout's 8 threads keep within the machine's 15 cores.
LANES = [
    [
        ("function", "ci-function"),
        ("storm", "storm"),
        ("lane_unit", "lane_unit"),
        ("sustained_two_bank", "sustained_two_bank"),
    ],
    [
        ("synthesis", "synth"),
        ("synthesis_equivalence", "ci-equivalence-synth"),
        ("early", "ci-early"),
        ("layout", "ci-layout"),
        ("overflow", "overflow"),
        ("floorplan_check", "ci-floorplan-check"),
        ("equivalence", "ci-equivalence"),
        ("reset_bench", "reset_bench"),
        ("reset_bench_mutant", "reset_bench_mutant"),
    ],
]

# Steps whose own summary lines are shown when they pass
SUMMARY = {
    "storm": "storm ",
    "overflow": "overflow: ",
}

LOG_DIR = ROOT / "build" / "ci"
PRINT = threading.Lock()


def run_step(name, target, pending):
    start = time.time()
    log = LOG_DIR / f"{name}.log"
    with open(log, "w") as handle:
        result = subprocess.run(["make", "-C", str(ROOT), target], stdout=handle, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    text = log.read_text(errors="replace")
    verdict, detail = judge(name, result.returncode, text, pending)
    lines = [f"{verdict} {name} ({minutes:.1f} min)" + (f": {detail}" if detail else "")]
    if verdict == "FAIL":
        lines.append(f"    last lines of {log}:")
    if result.returncode != 0 or name == "function":
        lines += [f"    {line}" for line in text.splitlines()[-15:]]
    elif name in SUMMARY:
        lines += [f"    {line}" for line in text.splitlines() if line.startswith(SUMMARY[name])]
    with PRINT:
        print("\n".join(lines), flush=True)
    return verdict


def main():
    pending = open_items()
    LOG_DIR.mkdir(parents=True, exist_ok=True)
    start = time.time()
    with ThreadPoolExecutor(len(LANES)) as pool:
        lanes = pool.map(lambda steps: [run_step(name, target, pending) for name, target in steps], LANES)
        verdicts = [verdict for lane in lanes for verdict in lane]
    passed = verdicts.count("PASS")
    listed = verdicts.count("OPEN")
    failed = len(verdicts) - passed - listed
    print(f"{listed} open items listed in signoff/pending")
    print(f"CI took {(time.time() - start) / 60:.1f} min")
    print(f"{passed + listed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
