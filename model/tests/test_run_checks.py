import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "run_checks"
RUNNER = ROOT / "scripts" / "run_checks.py"

sys.path.insert(0, str(ROOT / "scripts"))
import planted_faults  # noqa: E402
import run_checks  # noqa: E402


def run(tmp_path, case, *options, misses=""):
    (tmp_path / "misses.txt").write_text(misses)
    return subprocess.run([sys.executable, str(RUNNER), str(CASES / case), "--logs", str(tmp_path / "logs"),
                           "--misses", str(tmp_path / "misses.txt"), *options],
                          cwd=tmp_path, capture_output=True, text=True, timeout=120,
                          env={"PATH": "/usr/bin:/bin", "CASES": str(CASES)})


def test_tests_wait_for_their_build_and_run_side_by_side(tmp_path):
    result = run(tmp_path, "waits.txt", "--jobs", "3")
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines()[-2:] == ["known misses: 0", "checks: 4 passed, 0 failed"]


def test_tests_fail_when_run_before_their_build(tmp_path):
    # the same manifest with the waits taken out must fail, or the case above proves nothing
    manifest = tmp_path / "no_waits.txt"
    manifest.write_text("".join(line.rsplit("|", 1)[0] + "\n" if line.startswith("test_") else line
                                for line in (CASES / "waits.txt").read_text().splitlines(keepends=True)))
    result = subprocess.run([sys.executable, str(RUNNER), str(manifest), "--jobs", "4", "--logs",
                             str(tmp_path / "logs"), "--misses", str(tmp_path / "none.txt")],
                            cwd=tmp_path, capture_output=True, text=True, timeout=120,
                            env={"PATH": "/usr/bin:/bin", "CASES": str(CASES)})
    assert result.returncode == 1
    assert "FAIL test_a" in result.stdout and "FAIL test_b" in result.stdout


def test_checks_start_in_file_order_once_free(tmp_path):
    result = run(tmp_path, "order.txt", "--jobs", "1")
    assert result.returncode == 0, result.stdout + result.stderr
    assert (tmp_path / "order.log").read_text().split() == ["second", "late_listed_first", "third"]


def test_failed_check_does_not_stop_the_checks_after_it(tmp_path):
    result = run(tmp_path, "results.txt", "--jobs", "2", misses="missing | planted for the test\n")
    lines = result.stdout.splitlines()
    assert result.returncode == 1
    assert any(line.startswith("FAIL broken (exit 3, ") and line.endswith(f"log {tmp_path}/logs/broken.log")
               for line in lines)
    assert "    broken output" in lines
    assert any(line.startswith("PASS next (") for line in lines)
    assert any(line.startswith("MISS missing (exit 1, ") and line.endswith("known miss, planted for the test")
               for line in lines)
    assert lines[-2:] == ["known misses: 1 (missing)", "checks: 1 passed, 1 failed"]


def test_known_miss_that_passes_fails_the_run(tmp_path):
    result = run(tmp_path, "results.txt", "--jobs", "2", "--only", "next", misses="next | listed for the test\n")
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "checks: 0 passed, 1 failed"


def test_stage_line_still_holds_the_next_stage(tmp_path):
    result = run(tmp_path, "stages.txt", "--jobs", "4")
    assert result.returncode == 0, result.stdout + result.stderr
    stage = {name: level for name, _, _, level in run_checks.read_manifest(CASES / "stages.txt")}
    assert stage == {"first": 0, "other": 0, "second": 1, "third": 2}


def test_only_drops_waits_on_unselected_checks(tmp_path):
    result = run(tmp_path, "waits.txt", "--jobs", "2", "--only", "late", "test_a")
    assert "FAIL test_a (exit 1, " in result.stdout
    assert "PASS late (" in result.stdout
    assert not (tmp_path / "build.started").exists()


def test_only_with_an_unknown_name_is_an_error(tmp_path):
    result = run(tmp_path, "waits.txt", "--only", "late", "nosuch")
    assert result.returncode != 0
    assert "does not list nosuch" in result.stderr
    assert not (tmp_path / "late.started").exists()


@pytest.mark.parametrize("case, message", [
    ("cycle.txt", "checks wait for each other: ring_a -> ring_c -> ring_b -> ring_a"),
    ("unknown_after.txt", "unknown_after.txt:3: test waits for biuld, which the manifest does not list"),
    ("self_wait.txt", "checks wait for each other: alone -> alone"),
    ("twice.txt", "twice.txt:3: same is listed twice"),
    ("empty_after.txt", "empty_after.txt:2: build has an empty 'after' field"),
])
def test_bad_manifest_is_refused_before_any_check_runs(tmp_path, case, message):
    result = run(tmp_path, case)
    assert result.returncode != 0
    assert message in result.stderr
    assert not list(tmp_path.glob("*.ran"))
    assert not (tmp_path / "logs").exists()


def test_ci_manifest_waits():
    checks = {check["name"]: check for check in run_checks.read_checks(ROOT / "tests" / "checks.txt")}
    builds = {"": "tb_top_build_fpga", "CELLS=asic": "tb_top_build_asic", "ROWS=40": "tb_top_build_rows40",
              "ROWS=32": "tb_top_build_rows32"}
    for name, check in checks.items():
        command = check["command"]
        # every top-level test waits for the build of its own cell set and frame height
        if "compare_cells.sh" in command:
            assert set(check["after"]) == {"tb_top_build_fpga", "tb_top_build_asic"}, name
        elif "tb/top/run.sh" in command and "--build" not in command:
            setting = command.split()[0] if "=" in command.split()[0] else ""
            assert check["after"] == [builds[setting]], name
        # the planted faults wait for synthesis and for the checks whose results stand for their clean copies
        elif "planted_faults" in command:
            assert "--clean-results build/checks" in command, name
            planted = {name for row in planted_faults.read_table(ROOT / planted_faults.TABLE)
                       for name in row["checks"].split()}
            assert check["after"][0] == "synth_pack" and set(check["after"][1:]) == planted, name
        # and everything that reads the netlist waits for synthesis
        elif "kinabalu_top.json" in command or "lpf-check" in command:
            assert check["after"] == ["synth_pack"], name
        else:
            assert check["after"] == [], name
