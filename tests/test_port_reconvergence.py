import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "port_reconvergence"


def count(netlist, *extra, register="hold_valid*", port="in_valid"):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "port_reconvergence.py"), str(netlist),
                             "--port", port, "--register", register, "--lib", str(CASES / "cells.lib"), *extra],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_three_reconvergent_pins_fail():
    status, output = count(CASES / "three_pins.v")
    assert status == 1, output
    assert "FAIL hold_valid$_SDFF_PP0_: in_valid reaches next_gate (AO32) on 3 pin(s) A2 A3 B2" in output


def test_one_pin_through_a_buffer_passes():
    status, output = count(CASES / "one_pin.v")
    assert status == 0, output
    assert "ok hold_valid$_SDFF_PP0_: in_valid reaches next_gate (AND2) on 1 pin(s) B" in output
    assert "port_reconvergence: PASS" in output


def test_limit_of_three_passes_the_reconvergent_case():
    status, output = count(CASES / "three_pins.v", "--max-pins", "3")
    assert status == 0, output


def test_unmatched_register_cannot_judge():
    status, output = count(CASES / "one_pin.v", register="tail_next*")
    assert status == 1, output
    assert "FAIL cannot judge: no register matches tail_next*" in output


def test_port_that_reaches_no_register_cannot_judge():
    status, output = count(CASES / "one_pin.v", port="idle", register="hold_valid*")
    assert status == 0, output
    status, output = count(CASES / "one_pin.v", port="clk")
    assert status == 1, output
    assert "FAIL cannot judge: clk reaches no register that matches hold_valid*" in output


def test_missing_netlist_cannot_judge(tmp_path):
    status, output = count(tmp_path / "none.v")
    assert status == 1, output
    assert "FAIL cannot judge" in output
