"""Each own check script run on its bad inputs under tests/cases."""
import os
import shutil
import subprocess
import sys


ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "own_checks")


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
    assert "is not the frozen 207.68 x 166.32 um" in output


def test_check_floorplan_fails_on_bad_settings():
    code, output = run([sys.executable, "scripts/check_floorplan.py",
                        "--settings", os.path.join(CASES, "settings_bad.tcl"),
                        "--floorplan", os.path.join(CASES, "floorplan_bad.def")])
    assert code == 1
    assert "signal_layers ['M1', 'M9']" in output
    assert "scan_chains is not 8" in output
    assert "core 186.03 x 148.83 um is not the frozen 207.684 x 166.32 um" in output


def test_ctx_port_slack_fails_without_context_file(tmp_path):
    assert shutil.which("openroad"), "openroad is needed for this check"
    code, output = run(["openroad", "-no_init", "-exit", "scripts/ctx_port_slack.tcl"],
                       CTX_NETLIST=os.path.join(CASES, "ctx_missing.v"), CTX_TOP="ctx_missing",
                       CTX_SDC=os.path.join(CASES, "ctx_missing.sdc"), BUILD_DIR=str(tmp_path))
    assert code == 1
    assert "ctx_port_slack: FAIL, not found: W0" in output


SCAN_CASES = os.path.join(ROOT, "tests", "cases", "scan")


def scan_shift(case, tmp_path):
    return run([sys.executable, "scripts/scan_shift_sim.py", os.path.join(SCAN_CASES, case),
                "--simulator", "icarus", "--work", str(tmp_path)])


def test_scan_shift_passes_good_chains(tmp_path):
    code, output = scan_shift("chains_good.v", tmp_path)
    assert code == 0, output


def test_scan_shift_fails_on_broken_chain(tmp_path):
    code, output = scan_shift("broken_si.v", tmp_path)
    assert code == 1
    assert "chain 5 breaks after position 1" in output


def test_scan_shift_fails_on_crossed_outputs(tmp_path):
    code, output = scan_shift("crossed_outputs.v", tmp_path)
    assert code == 1


def test_scan_shift_fails_with_scan_enable_low(tmp_path):
    code, output = scan_shift("scan_enable_low.v", tmp_path)
    assert code == 1


# Fast timing model against the slow one (the clock-to-output part of check_views)
def corner_failures(slow, fast):
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import check_views
    failures = check_views.Failures()
    check_views.check_corners(slow, fast, failures)
    return failures


def egr_tvalid_rise(text):
    """The values line of egr_tvalid's cell_rise table."""
    start = text.index('pin("egr_tvalid")')
    start = text.index("cell_rise(", start)
    start = text.index("values(", start)
    return start, text.index("\n", start)


def test_corners_pass_on_committed_views():
    for folder in ["views", "views/sopot_tse_ack"]:
        slow = os.path.join(ROOT, folder, "sopot_tse_ss.lib")
        fast = os.path.join(ROOT, folder, "sopot_tse_ff.lib")
        assert corner_failures(slow, fast) == []


def test_corners_fail_with_slow_model_as_fast():
    slow = os.path.join(ROOT, "views", "sopot_tse_ss.lib")
    failures = corner_failures(slow, slow)
    assert len(failures) == 1 and "clock-to-output is not faster" in failures[0]


def test_corners_fail_on_one_slow_arc(tmp_path):
    slow = os.path.join(ROOT, "views", "sopot_tse_ss.lib")
    slow_text = open(slow).read()
    fast_text = open(os.path.join(ROOT, "views", "sopot_tse_ff.lib")).read()
    begin, end = egr_tvalid_rise(slow_text)
    fast_begin, fast_end = egr_tvalid_rise(fast_text)
    fast = tmp_path / "sopot_tse_ff.lib"
    fast.write_text(fast_text[:fast_begin] + slow_text[begin:end] + fast_text[fast_end:])
    failures = corner_failures(slow, str(fast))
    assert len(failures) == 1 and "7 values above 0.75" in failures[0] and "egr_tvalid from clk" in failures[0]


def test_corners_fail_on_cut_model(tmp_path):
    fast = tmp_path / "sopot_tse_ff.lib"
    fast.write_text(open(os.path.join(ROOT, "views", "sopot_tse_ff.lib")).read()[:300000])
    failures = corner_failures(os.path.join(ROOT, "views", "sopot_tse_ss.lib"), str(fast))
    assert failures == ["sopot_tse_ff.lib: unbalanced braces"]
