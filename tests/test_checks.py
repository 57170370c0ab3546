import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"

sys.path.insert(0, str(ROOT / "scripts"))

import pending_steps  # noqa: E402


def run_script(*arguments):
    return subprocess.run([sys.executable, *map(str, arguments)], capture_output=True, text=True, cwd=ROOT)


# Routing overflow

def test_overflow_fails_without_allowance():
    result = run_script("scripts/check_overflow.py", CASES / "route_overflow.log")
    assert result.returncode == 1
    assert "overflow: 37 tracks" in result.stdout
    assert "overflow: FAIL" in result.stdout


def test_no_overflow_passes():
    result = run_script("scripts/check_overflow.py", CASES / "route_no_overflow.log")
    assert result.returncode == 0
    assert "overflow: 0 tracks" in result.stdout
    assert "overflow: PASS" in result.stdout


def test_overflow_within_allowance_passes():
    result = run_script("scripts/check_overflow.py", CASES / "route_overflow.log", "--max", "37")
    assert result.returncode == 0


def test_missing_log_fails(tmp_path):
    result = run_script("scripts/check_overflow.py", tmp_path / "route.log")
    assert result.returncode == 1


# Pending steps

ITEMS = pending_steps.open_items([CASES / "sustained_two_bank_pending"])


@pytest.mark.parametrize("case, returncode, verdict, detail", [
    ("compile_error", 2, "FAIL", "no verdict line"),
    ("time_out", 2, "FAIL", "exited with 124"),
    ("cut_short", 2, "FAIL", "no verdict line"),
    ("other_check", 2, "FAIL", "2 checks failed"),
    ("figure_1500", 2, "FAIL", "listed 1,992, measured 1,500 grants per kcycle, worse than listed"),
    ("listed_1992", 2, "OPEN", "listed 1,992, measured 1,992 grants per kcycle"),
    ("figure_1995", 2, "OPEN", "listed 1,992, measured 1,995 grants per kcycle"),
    ("pass", 0, "PASS", "row can go"),
])
def test_sustained_two_bank(case, returncode, verdict, detail):
    text = (CASES / f"sustained_two_bank_{case}.log").read_text()
    result = pending_steps.judge("sustained_two_bank", returncode, text, ITEMS)
    assert result[0] == verdict
    assert detail in result[1]


def test_step_not_listed_fails():
    text = (CASES / "sustained_two_bank_listed_1992.log").read_text()
    assert pending_steps.judge("sustained_two_bank", 2, text, {})[0] == "FAIL"


def test_listed_step_without_figure_fails():
    text = (CASES / "sustained_two_bank_listed_1992.log").read_text()
    assert pending_steps.judge("storm", 2, text, {"storm": "1,900 grants"})[0] == "FAIL"


def test_lower_is_worse_for_grants():
    assert pending_steps.FIGURES["sustained_two_bank"].lower_is_worse


@pytest.mark.parametrize("case, returncode, exit_code", [
    ("listed_1992", 2, pending_steps.EXIT_OPEN),
    ("figure_1500", 2, pending_steps.EXIT_FAIL),
    ("compile_error", 2, pending_steps.EXIT_FAIL),
    ("pass", 0, pending_steps.EXIT_PASS),
])
def test_command_line(case, returncode, exit_code):
    result = run_script("scripts/pending_steps.py", "judge", "sustained_two_bank", returncode,
                        CASES / f"sustained_two_bank_{case}.log", "--pending", CASES / "sustained_two_bank_pending")
    assert result.returncode == exit_code


def test_release_list_names_a_figure():
    # The rule takes the first number of the row's reason.
    reason = pending_steps.open_items()["sustained_two_bank"]
    assert pending_steps.NUMBER.match(reason)
