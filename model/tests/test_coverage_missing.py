"""The coverage report's rule for runs that wrote no data (scripts/coverage.py, missing_data)."""
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import coverage  # noqa: E402

RUNS = [
    "sensor_units: build/sensor/tb_wrong_order/tb_sensor_rx  (exit 1)",     # the run that must fail
    "sensor_units: build/sensor/tb_wrong_order/tb_sensor_rx  (exit 0)",     # ended well but wrote nothing
    "core_units: build/core/tb_core/tb_core  (exit 1)",                     # another check
    "sensor_units: build/sensor/tb_live_loss/tb_sensor_rx  (exit 1)",       # another run of the same check
    "unparsed line",
]


def write_missing(folder, lines):
    (folder / "missing.txt").write_text("".join(line + "\n" for line in lines))


def test_every_run_without_data_fails_the_report(tmp_path):
    for run in RUNS:
        write_missing(tmp_path, [run])
        failures = coverage.missing_data(str(tmp_path))
        assert len(failures) == 1 and run in failures[0], run


def test_the_failure_names_each_run(tmp_path):
    write_missing(tmp_path, RUNS)
    failures = coverage.missing_data(str(tmp_path))
    assert len(failures) == 1
    assert failures[0].startswith(f"{len(RUNS)} simulation runs wrote no coverage data")
    assert all(run in failures[0] for run in RUNS)


def test_an_empty_list_still_fails(tmp_path):
    write_missing(tmp_path, [])
    assert len(coverage.missing_data(str(tmp_path))) == 1


def test_no_list_no_failure(tmp_path):
    assert coverage.missing_data(str(tmp_path)) == []
