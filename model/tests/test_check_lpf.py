import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
LPF = ROOT / "constraints" / "kinabalu.lpf"

sys.path.insert(0, str(ROOT / "scripts"))
import check_lpf  # noqa: E402

SENSOR_PORTS = ["sensor_clk", "sensor_frame"] + [f"sensor_data[{lane}]" for lane in range(16)]


def test_committed_lpf_terminates_every_sensor_pair():
    locate, io_type, frequency, attributes, problems = check_lpf.parse_lpf(LPF)
    assert problems == []
    assert check_lpf.termination_problems(attributes) == []
    assert sorted(port for port, kind in io_type.items() if kind == "LVDS") == sorted(SENSOR_PORTS)
    for port in SENSOR_PORTS:
        assert attributes[port].get("DIFFRESISTOR") == "100", port


@pytest.mark.parametrize("port", ["sensor_clk", "sensor_frame", "sensor_data[0]", "sensor_data[15]"])
def test_missing_termination_names_its_port(tmp_path, port):
    line = re.compile(rf'IOBUF PORT "{re.escape(port)}" (.*) DIFFRESISTOR=100;')
    text = LPF.read_text()
    edited, count = line.subn(rf'IOBUF PORT "{port}" \1;', text)
    assert count == 1
    copy = tmp_path / "kinabalu.lpf"
    copy.write_text(edited)

    locate, io_type, frequency, attributes, problems = check_lpf.parse_lpf(copy)
    assert problems == []
    assert "DIFFRESISTOR" not in attributes[port]
    assert check_lpf.termination_problems(attributes) == [f"{port}: LVDS input without DIFFRESISTOR=100"]
