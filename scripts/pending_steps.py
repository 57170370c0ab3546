#!/usr/bin/env python3
"""PASS, OPEN or FAIL for a landing step or sign-off part, from its exit code and, for a step that the
pending list names, from the figure in its own output."""

import argparse
import re
import sys
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PENDING_FILES = (ROOT / "signoff/pending", ROOT / "tb/pending")

# Exit codes of the command line
EXIT_PASS = 0
EXIT_FAIL = 1
EXIT_OPEN = 3


@dataclass
class Figure:
    name: str
    unit: str
    lower_is_worse: bool
    failure: str


# Figures of the pending steps
# The failure pattern is the bench's own message for a figure under its floor. A step is open only when
# that message is the one check that failed.
FIGURES = {
    "sustained_two_bank": Figure(
        name="sustained_two_bank_window_grants_per_kcycle",
        unit="grants per kcycle",
        lower_is_worse=True,
        failure=r"\d+ grants per kcycle over \d+ cycles of the forced sweep, floor \d+",
    ),
}

NUMBER = re.compile(r"\d[\d,]*(?:\.\d+)?")


def pending_rows(files=PENDING_FILES):
    """Every row of the pending lists, key to reason."""
    rows = {}
    for path in map(Path, files):
        if not path.exists():
            continue
        for line in path.read_text().splitlines():
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


def open_items(files=PENDING_FILES):
    """The project's own rows, whose keys have no colon."""
    return {key: reason for key, reason in pending_rows(files).items() if ":" not in key}


def number(text):
    value = float(text.replace(",", ""))
    return int(value) if value.is_integer() else value


def judge(step, returncode, text, items):
    """PASS, OPEN or FAIL for one step, with a detail for the line that reports it."""
    if returncode == 0:
        if step in items:
            return "PASS", "listed in the pending list, whose row can go"
        return "PASS", ""
    if step not in items:
        return "FAIL", ""
    figure = FIGURES.get(step)
    if figure is None:
        return "FAIL", "listed as pending, but no figure is named for judging it"
    listed = NUMBER.search(items[step])
    if listed is None:
        return "FAIL", "listed as pending, but its row gives no figure"
    listed_value = number(listed.group())

    # Ran to its end
    verdict = re.search(rf"^{re.escape(step)} \S+: FAIL \(exit (\d+)\)$", text, re.M)
    if verdict is None:
        return "FAIL", "no verdict line, so the bench did not build or its run was cut short"
    if verdict.group(1) != "0":
        return "FAIL", f"the simulator exited with {verdict.group(1)}"
    closing = re.search(r"^BENCH FAIL: (\d+) checks failed in .*, first: (.*)$", text, re.M)
    if closing is None:
        return "FAIL", "the bench stopped before its closing line"
    if closing.group(1) != "1" or not re.fullmatch(figure.failure, closing.group(2)):
        return "FAIL", f"{closing.group(1)} checks failed, first: {closing.group(2)}"

    # Figure against the listed one
    measured = re.search(rf"^FIGURE {re.escape(figure.name)} (\S+)$", text, re.M)
    if measured is None:
        return "FAIL", f"no figure {figure.name} in the output"
    try:
        measured_value = number(measured.group(1))
    except ValueError:
        return "FAIL", f"figure {figure.name} reads {measured.group(1)}"
    worse = measured_value < listed_value if figure.lower_is_worse else measured_value > listed_value
    detail = f"listed {listed_value:,}, measured {measured_value:,} {figure.unit}"
    if worse:
        return "FAIL", detail + ", worse than listed"
    return "OPEN", detail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("judge", help="print the detail and exit 0 for PASS, 3 for OPEN, 1 for FAIL")
    step.add_argument("step")
    step.add_argument("returncode", type=int, help="exit code of the step")
    step.add_argument("log", help="output of the step")
    rows = commands.add_parser("rows", help="print the keys of every pending row")
    for command in (step, rows):
        command.add_argument("--pending", nargs="+", default=PENDING_FILES, help="pending lists")
    arguments = parser.parse_args()

    if arguments.command == "rows":
        print(" ".join(pending_rows(arguments.pending)))
        return EXIT_PASS
    log = Path(arguments.log)
    text = log.read_text(errors="replace") if log.exists() else ""
    result, detail = judge(arguments.step, arguments.returncode, text, open_items(arguments.pending))
    print(detail)
    return {"PASS": EXIT_PASS, "OPEN": EXIT_OPEN}.get(result, EXIT_FAIL)


if __name__ == "__main__":
    sys.exit(main())
