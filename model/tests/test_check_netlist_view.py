"""Names the top-level bench reads below dut against the netlist run's top (scripts/check_netlist_view.py)."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECKER = ROOT / "scripts" / "check_netlist_view.py"
VIEW = ROOT / "tb" / "netlist" / "netlist_top.sv"


def run(*args):
    result = subprocess.run([sys.executable, str(CHECKER), *args], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout


def run_bench(tmp_path, text):
    bench = tmp_path / "bench.svh"
    bench.write_text(text)
    return run("--bench", str(bench))


def test_committed_bench_passes():
    status, out = run()
    assert status == 0, out
    assert out.startswith("PASS check_netlist_view:")


def test_name_missing_from_the_bridge_view_fails(tmp_path):
    status, out = run_bench(tmp_path, "if (dut.bridge.commit && dut.bridge.no_such_flag) fail(\"x\");\n")
    assert status == 1
    assert "FAIL dut.bridge.no_such_flag" in out
    assert "dut.bridge.commit " not in out


def test_struct_fields_and_nested_views_resolve(tmp_path):
    status, out = run_bench(tmp_path, "x = dut.bridge.cfg_q.mode; y = dut.profile_out.stream.buffer.ready; // dut.bridge.nothing\n")
    assert status == 0, out


def test_missing_instance_level_fails(tmp_path):
    status, out = run_bench(tmp_path, "x = dut.profile_out.stream.missing_unit.ready;\n")
    assert status == 1
    assert "missing_unit is not declared in netlist_stream_view" in out


def test_view_without_top_fails(tmp_path):
    view = tmp_path / "view.sv"
    view.write_text("module other; logic a; endmodule\n")
    status, out = run("--view", str(view))
    assert status == 1
    assert "no module kinabalu_top" in out


def test_bench_without_names_fails(tmp_path):
    status, out = run_bench(tmp_path, "initial $display(\"nothing here\");\n")
    assert status == 1
    assert "parser read nothing" in out


def test_view_of_the_earlier_bridge_fails(tmp_path):
    # the bridge view before frame_seq, pending_meta and reader_mode were declared
    text = VIEW.read_text()
    text = text.replace("  logic [1:0]      reader_mode = '0;\n", "")
    text = text.replace("  logic [52:0]     pending_meta = '0;\n", "")
    text = text.replace("seq = '0, frame_seq = '0;", "seq = '0;")
    view = tmp_path / "view.sv"
    view.write_text(text)
    status, out = run("--view", str(view))
    assert status == 1
    for name in ("frame_seq", "pending_meta", "reader_mode"):
        assert f"FAIL dut.bridge.{name}" in out
