"""Each check script of the flow run on its own bad inputs under tests/cases/flow."""
import os
import shutil
import subprocess
import sys


ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "flow")


def run(arguments, **environment):
    result = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True,
                            env={**os.environ, **environment})
    return result.returncode, result.stdout + result.stderr


def test_slvt_share_fails_over_limit():
    code, output = run([sys.executable, "scripts/slvt_share.py", os.path.join(CASES, "slvt_over_limit.v")])
    assert code == 1
    assert "SLVT share 75.0%" in output


def test_slvt_share_passes_at_limit():
    code, output = run([sys.executable, "scripts/slvt_share.py", os.path.join(CASES, "slvt_within_limit.v")])
    assert code == 0, output


def test_check_floorplan_fails_on_bad_floorplan():
    code, output = run([sys.executable, "scripts/check_floorplan.py", "--settings", "flow/setup.tcl",
                        "--floorplan", os.path.join(CASES, "floorplan_bad.def")])
    assert code == 1
    assert "not 1.25:1" in output
    assert "orientation E" in output
    assert "pin req_valid is on the west edge, not north" in output


def test_check_floorplan_fails_on_bad_settings():
    code, output = run([sys.executable, "scripts/check_floorplan.py",
                        "--settings", os.path.join(CASES, "settings_bad.tcl"),
                        "--floorplan", os.path.join(CASES, "floorplan_bad.def")])
    assert code == 1
    assert "signal_layers ['M1', 'M9']" in output
    assert "scan_chains is not 8" in output


def test_ctx_port_slack_fails_without_context_file(tmp_path):
    assert shutil.which("openroad"), "openroad is needed for this check"
    code, output = run(["openroad", "-no_init", "-exit", "scripts/ctx_port_slack.tcl"],
                       CTX_NETLIST=os.path.join(CASES, "ctx_missing.v"), CTX_TOP="ctx_missing",
                       CTX_SDC=os.path.join(CASES, "ctx_missing.sdc"), BUILD_DIR=str(tmp_path))
    assert code == 1
    assert "ctx_port_slack: FAIL, not found: W0" in output
