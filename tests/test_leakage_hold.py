"""Leakage and hold-buffer reports on small netlists under tests/cases."""
import os
import shutil
import subprocess

import pytest


ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEAKAGE = os.path.join(ROOT, "tests", "cases", "leakage")
HOLD = os.path.join(ROOT, "tests", "cases", "hold_buffers")


@pytest.fixture(autouse=True)
def need_openroad():
    assert shutil.which("openroad"), "openroad is needed for these checks"


def openroad(script, tmp_path, **environment):
    result = subprocess.run(["openroad", "-no_init", "-exit", script], cwd=ROOT, capture_output=True,
                            text=True, env={**os.environ, "BUILD_DIR": str(tmp_path), "THREADS": "4",
                                            **environment})
    return result.returncode, result.stdout + result.stderr


def leakage(tmp_path, case, top, **environment):
    return openroad("scripts/leakage_ss.tcl", tmp_path, LEAK_NETLIST=os.path.join(LEAKAGE, case),
                    LEAK_TOP=top, **environment)


def hold_buffers(tmp_path, case, top, **environment):
    return openroad("scripts/hold_buffers.tcl", tmp_path, HOLD_NETLIST=os.path.join(HOLD, case),
                    HOLD_TOP=top, **environment)


def test_leakage_passes_small_block(tmp_path):
    report = tmp_path / "leakage.tsv"
    code, output = leakage(tmp_path, "small_block.v", "small_block", LEAK_MAX_MW="1", LEAK_REPORT=str(report))
    assert code == 0, output
    assert "leakage_ss: PASS at ss, 0.1290 mW within 1 mW" in output
    assert "Liberty at 100 C, 0.63 V: 15 libraries" in output
    assert "Leakage at ss: 0.1290 mW over 8 cells (2 fillers and taps not counted)" in output
    for line in ("SRAM macros                    1 cells", "hold delay cells               1 cells",
                 "u_back                         4 cells", "top                            2 cells"):
        assert line in output
    rows = report.read_text().splitlines()
    assert len(rows) == 9
    assert "u_front.u2\tNAND2xp5_ASAP7_75t_R\tR\tother logic\tu_front\t" in report.read_text()


def test_leakage_reads_typical_corner(tmp_path):
    code, output = leakage(tmp_path, "small_block.v", "small_block", LEAK_CORNER="tt")
    assert code == 0, output
    assert "Liberty at 25 C, 0.7 V: 17 libraries" in output
    assert "leakage_ss: PASS at tt" in output


def test_leakage_fails_over_limit(tmp_path):
    code, output = leakage(tmp_path, "small_block.v", "small_block", LEAK_MAX_MW="0.1")
    assert code == 1
    assert "leakage_ss: FAIL, leakage 0.1290 mW at ss is above 0.1 mW" in output


def test_leakage_fails_on_cell_without_liberty(tmp_path):
    code, output = leakage(tmp_path, "spare_cell.v", "spare_cell",
                           LEAK_LEFS=os.path.join(LEAKAGE, "spare_cell.lef"))
    assert code == 1
    assert "leakage_ss: FAIL, 1 instances without leakage at ss, first: spare1 (SPAREx1_ASAP7_75t_L) has no Liberty cell" in output


def test_leakage_fails_without_database(tmp_path):
    code, output = openroad("scripts/leakage_ss.tcl", tmp_path, LEAK_DB=str(tmp_path / "missing.odb"))
    assert code == 1
    assert "leakage_ss: FAIL, no database at" in output


def test_hold_buffers_passes_small_chains(tmp_path):
    report = tmp_path / "hold.tsv"
    code, output = hold_buffers(tmp_path, "chains.v", "chains", HOLD_REPORT=str(report))
    assert code == 0, output
    assert "hold buffers: 11, 11 named hold*, 10 delay cells HB1xp67..HB4xp67" in output
    past_hold, past_buffers = output.split("Ends past hold buffers, ordinary buffers and inverters:")
    for line in ("flop scan input      -                   2        1",
                 "SRAM input           addr_in             2        2",
                 "SRAM input           wd_in               1        1",
                 "flop data input      -                   1        1",
                 "clock-gate enable    ENA                 1        1",
                 "latch                D                   1        1",
                 "output port          q                   1        1",
                 "other logic          -                   1        1"):
        assert line in past_hold
        assert line in past_buffers
    assert "buffer or inverter   -                   1        1" in past_hold
    assert "10 end pins, 0 buffers reach more than one class, longest chain 2 cells" in past_hold
    assert "buffer or inverter" not in past_buffers
    assert "SRAM input           we_in               1        1" in past_buffers
    assert "10 end pins, 0 buffers reach more than one class, longest chain 3 cells" in past_buffers
    assert "hold_buffers: PASS, 11 hold buffers followed to their end pins" in output
    rows = report.read_text()
    assert "hold\thold2\tHB2xp67_ASAP7_75t_R\t2\tr1/SI\tSDFHx1_ASAP7_75t_L\tflop scan input\t-" in rows
    assert "buffers\thold11\tHB1xp67_ASAP7_75t_L\t3\tsram/we_in\tfakeram_256x64\tSRAM input\twe_in" in rows


def test_hold_buffers_fails_on_dangling_chain(tmp_path):
    code, output = hold_buffers(tmp_path, "dangling.v", "dangling")
    assert code == 1
    assert "hold_buffers: FAIL, 2 hold buffers cannot be followed, first: chain from hold2 ends in dangling net h2" in output


def test_hold_buffers_fails_without_database(tmp_path):
    code, output = openroad("scripts/hold_buffers.tcl", tmp_path, HOLD_DB=str(tmp_path / "missing.odb"))
    assert code == 1
    assert "hold_buffers: FAIL, no database at" in output
