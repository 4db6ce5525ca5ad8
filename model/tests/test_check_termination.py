"""LVDS termination check on the routed text config (scripts/check_termination.py)."""
import csv
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PINS = ROOT / "constraints" / "pins.csv"
CHECKER = ROOT / "scripts" / "check_termination.py"

sys.path.insert(0, str(ROOT / "scripts"))
import check_termination  # noqa: E402


def lvds_ports():
    with open(PINS) as handle:
        rows = [row for row in csv.DictReader(handle) if row["io_type"] == "LVDS"]
    ports = {}
    for row in rows:
        match = re.fullmatch(r"R(\d+)C(\d+)([A-D])", row["site"])
        ports[row["port"]] = (int(match[1]), int(match[2]), match[3])
    return ports


def config_text(values=None, tile_rows=None):
    values = values or {}
    tile_rows = tile_rows or {}
    tiles = defaultdict(list)
    for port, (row, column, pio) in lvds_ports().items():
        tile_row = tile_rows.get(port, row + 1)
        tiles[(tile_row, column)].append((pio, values.get(port, "100")))

    lines = [".device LFE5U-85F", "", ".tile R10C10:PLC2", "arc: A0 E1_H02W0701", ""]
    for number, ((tile_row, column), pios) in enumerate(sorted(tiles.items())):
        side = "L" if column == 0 else "R"
        suffix = "_DQS3" if number == 1 else ""
        lines.append(f".tile MIB_R{tile_row - 1}C{column}:PIC{side}0")
        lines += [f"enum: PIO{pio}.BASE_TYPE INPUT_LVDS" for pio, _ in pios]
        lines.append("")
        lines.append(f".tile MIB_R{tile_row}C{column}:PIC{side}1{suffix}")
        for pio, value in pios:
            lines.append(f"enum: PIO{pio}.BASE_TYPE INPUT_LVDS")
            lines.append(f"enum: PIO{pio}.PULLMODE NONE")
            if value is not None:
                lines.append(f"enum: PIO{pio}.DIFFRESISTOR {value}")
        lines.append("")
    return "\n".join(lines) + "\n"


def write_config(tmp_path, text):
    path = tmp_path / "routed.config"
    path.write_text(text)
    return path


def check(config_path):
    sites = check_termination.lvds_sites(PINS)
    return check_termination.problems(sites, check_termination.resistors(config_path))


def run(*arguments):
    return subprocess.run([sys.executable, str(CHECKER), *map(str, arguments)], cwd=ROOT,
                          capture_output=True, text=True, timeout=60)


def fail_line(result):
    return next((line for line in (result.stdout + result.stderr).splitlines()
                 if line.startswith("FAIL check_termination")), None)


def test_pin_table_has_eighteen_lvds_pairs():
    sites = check_termination.lvds_sites(PINS)
    assert len(sites) == 18
    assert sites[(44, 0, "A")] == "sensor_frame"
    assert sites[(44, 0, "C")] == "sensor_clk"


def test_full_termination_passes(tmp_path):
    config = write_config(tmp_path, config_text())
    assert check(config) == []

    result = run(config, "--pins", PINS)
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1] == "PASS check_termination: 18 LVDS pairs with DIFFRESISTOR 100"


def test_default_pin_table_is_the_committed_one(tmp_path):
    result = run(write_config(tmp_path, config_text()))
    assert result.returncode == 0, result.stdout + result.stderr


def test_setting_lands_on_the_row_above_its_tile(tmp_path):
    found = check_termination.resistors(write_config(tmp_path, config_text()))
    assert found[(44, 0, "A")] == "100"
    assert (45, 0, "A") not in found


def test_missing_line_fails_and_names_the_port(tmp_path):
    config = write_config(tmp_path, config_text(values={"sensor_data[7]": None}))
    missing = check(config)
    assert len(missing) == 1 and "sensor_data[7]" in missing[0]

    result = run(config, "--pins", PINS)
    assert result.returncode != 0
    assert fail_line(result) is not None
    assert "sensor_data[7]" in result.stdout + result.stderr


def test_termination_off_fails(tmp_path):
    config = write_config(tmp_path, config_text(values={"sensor_clk": "OFF"}))
    missing = check(config)
    assert len(missing) == 1 and "sensor_clk" in missing[0]

    result = run(config, "--pins", PINS)
    assert result.returncode != 0
    assert fail_line(result) is not None


def test_setting_in_the_pio_row_itself_fails(tmp_path):
    config = write_config(tmp_path, config_text(tile_rows={"sensor_data[15]": 17}))
    missing = check(config)
    assert len(missing) == 1 and "sensor_data[15]" in missing[0]


def test_setting_outside_a_side_pic_tile_fails(tmp_path):
    text = config_text().replace(".tile R10C10:PLC2\n", ".tile R10C10:PLC2\nenum: PIOA.DIFFRESISTOR 100\n")
    result = run(write_config(tmp_path, text), "--pins", PINS)
    assert result.returncode != 0
    assert fail_line(result) is not None


def test_setting_in_the_input_tile_fails(tmp_path):
    text = config_text(values={"sensor_frame": None})
    text = text.replace(".tile MIB_R44C0:PICL0\n", ".tile MIB_R44C0:PICL0\nenum: PIOA.DIFFRESISTOR 100\n")
    result = run(write_config(tmp_path, text), "--pins", PINS)
    assert result.returncode != 0
    assert fail_line(result) is not None


def test_missing_config_fails(tmp_path):
    result = run(tmp_path / "absent.config", "--pins", PINS)
    assert result.returncode != 0
    assert fail_line(result) is not None


def test_missing_pin_table_fails(tmp_path):
    result = run(write_config(tmp_path, config_text()), "--pins", tmp_path / "absent.csv")
    assert result.returncode != 0
    assert fail_line(result) is not None
