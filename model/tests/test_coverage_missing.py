"""The coverage report's rule for runs that wrote no data (scripts/coverage.py, split_missing)."""
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import coverage  # noqa: E402

WRONG_ORDER = "sensor_units: build/sensor/tb_wrong_order/tb_sensor_rx  (exit 1)"


def test_the_run_that_must_fail_is_expected():
    expected, unexpected = coverage.split_missing([WRONG_ORDER])
    assert [run for run, _ in expected] == [WRONG_ORDER]
    assert unexpected == []


def test_any_other_run_without_data_fails_the_report():
    others = [
        "core_units: build/core/tb_core/tb_core  (exit 1)",                     # another check
        "sensor_units: build/sensor/tb_live_loss/tb_sensor_rx  (exit 1)",       # another run of the same check
        "sensor_units: build/sensor/tb_wrong_order/tb_sensor_rx  (exit 0)",     # the run ended well but wrote nothing
        "host_units: build/sensor/tb_wrong_order/tb_sensor_rx  (exit 1)",       # the same executable under another check
        "unparsed line",
    ]
    expected, unexpected = coverage.split_missing([WRONG_ORDER, *others])
    assert [run for run, _ in expected] == [WRONG_ORDER]
    assert unexpected == others
