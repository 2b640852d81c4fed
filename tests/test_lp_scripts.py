"""Release 1.2 report scripts on bad inputs."""
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "lp")


def run(arguments):
    result = subprocess.run([sys.executable, *arguments], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_pin_def_fails_without_pins(tmp_path):
    code, output = run(["scripts/pin_def.py", os.path.join(CASES, "no_pins.def"), str(tmp_path / "pins.def"),
                        "--source", "a bad case"])
    assert code == 1
    assert "no PINS section" in output


def test_pin_def_keeps_outline_and_pins(tmp_path):
    out = tmp_path / "pins.def"
    code, output = run(["scripts/pin_def.py", "views/sopot_tse_ack/sopot_tse_pins.def", str(out), "--source", "test"])
    assert code == 0, output
    text = out.read_text()
    assert "DIEAREA ( 0 0 ) ( 212004 170640 ) ;" in text
    assert "PINS 913 ;" in text and "COMPONENTS" not in text


def test_power_breakdown_fails_on_missing_figures():
    code, output = run(["scripts/power_breakdown.py", os.path.join(CASES, "bad_run")])
    assert code == 1
    assert "report.json has no clock_power_mw" in output


def test_scan_shift_fails_with_a_gate_test_input_cut(tmp_path):
    code, output = run(["scripts/scan_shift_sim.py", os.path.join(ROOT, "tests", "cases", "scan", "chains_good.v"),
                        "--simulator", "icarus", "--work", str(tmp_path), "--cut-gate", "clock_gate"])
    assert code == 1
    assert "tied SE of clock gate clock_gate low" in output
    assert "FAIL chain 2" in output
    assert "pattern never comes out" in output
    # The cut is a shift failure, not a structural one: the chains are traced
    # again on the cut netlist
    assert "on no chain" not in output


def test_lib_arcs_fails_on_a_table_without_values():
    code, output = run(["scripts/lib_arcs.py", os.path.join(CASES, "arc_without_values.lib")])
    assert code == 1
    assert "table rise_constraint without values" in output


def test_lib_arcs_fails_on_views_with_different_arcs():
    code, output = run(["scripts/lib_arcs.py", "views/sopot_tse_ack/sopot_tse_ss.lib",
                        "--before", os.path.join(CASES, "arc_without_values.lib")])
    assert code == 1


def test_lib_arcs_reads_the_committed_views():
    code, output = run(["scripts/lib_arcs.py", "views/sopot_tse_ack/sopot_tse_ss.lib",
                        "--before", "views/sopot_tse_ss.lib"])
    assert code == 0, output
    assert "payload" in output and "clk tree_max" in output


def test_pin_def_keeps_placed_macros(tmp_path):
    out = tmp_path / "abstract.def"
    code, output = run(["scripts/pin_def.py", os.path.join(CASES, "macros.def"), str(out), "--source", "a case",
                        "--components", "fakeram_256x64"])
    assert code == 0, output
    text = out.read_text()
    assert "COMPONENTS 1 ;" in text and "u_a.u_macro fakeram_256x64 + FIXED ( 1000 2000 ) N ;" in text
    assert "SDFHx1" not in text and "ROW" not in text and "PINS 1 ;" in text


def test_pin_def_keeps_rows(tmp_path):
    out = tmp_path / "abstract.def"
    code, output = run(["scripts/pin_def.py", os.path.join(CASES, "macros.def"), str(out), "--source", "a case",
                        "--rows"])
    assert code == 0, output
    text = out.read_text()
    assert "ROW ROW_0 asap7sc7p5t 0 0 N DO 10 BY 1 STEP 54 0 ;" in text and "COMPONENTS" not in text


def test_pin_def_fails_on_rows_that_are_missing(tmp_path):
    code, output = run(["scripts/pin_def.py", os.path.join(CASES, "no_rows.def"), str(tmp_path / "abstract.def"),
                        "--source", "a bad case", "--rows"])
    assert code == 1
    assert "no ROW in" in output


def test_pin_def_fails_on_an_unplaced_macro(tmp_path):
    code, output = run(["scripts/pin_def.py", os.path.join(CASES, "macros.def"), str(tmp_path / "abstract.def"),
                        "--source", "a bad case", "--components", "fakeram_*"])
    assert code == 1
    assert "component u_b.u_macro is not placed" in output


def test_pin_def_fails_on_a_master_with_no_component(tmp_path):
    code, output = run(["scripts/pin_def.py", os.path.join(CASES, "macros.def"), str(tmp_path / "abstract.def"),
                        "--source", "a bad case", "--components", "fakeram_256x64", "--components", "fakeram_512*"])
    assert code == 1
    assert "no component of fakeram_512*" in output
