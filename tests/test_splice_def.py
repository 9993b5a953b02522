import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / 'eco' / 'metal' / 'splice_def.py'
CASES = Path(__file__).resolve().parent / 'cases' / 'splice_def'


def splice(tmp_path, routed, nets='nets.txt'):
    out = tmp_path / 'out.def'
    result = subprocess.run([sys.executable, str(SCRIPT), '--base', str(CASES / 'base.def'), '--routed',
                             str(CASES / routed), '--nets', str(CASES / nets), '--out', str(out)],
                            capture_output=True, text=True)
    return result, out


def test_only_the_listed_net_changes(tmp_path):
    result, out = splice(tmp_path, 'routed.def')
    assert result.returncode == 0, result.stderr
    base = (CASES / 'base.def').read_text().splitlines()
    spliced = out.read_text().splitlines()
    assert '      + ROUTED M3 ( 3100 1050 ) ( * 2050 )' in spliced
    assert '      + ROUTED M2 ( 3100 1050 ) ( 5100 * ) ;' not in spliced
    kept = [line for line in base if 'n2' not in line and '3100 1050' not in line]
    assert all(line in spliced for line in kept)
    assert '      + ROUTED M6 ( 5100 1050 ) ( 1100 * ) ;' in spliced


def test_other_pins_fail(tmp_path):
    result, _ = splice(tmp_path, 'rewired.def')
    assert result.returncode == 1
    assert 'connects other pins' in result.stderr


def test_moved_cell_fails(tmp_path):
    result, _ = splice(tmp_path, 'moved.def')
    assert result.returncode == 1
    assert 'places the cells differently' in result.stderr


def test_unrouted_or_missing_net_fails(tmp_path):
    listing = tmp_path / 'nets.txt'
    listing.write_text('n1\n')
    result = subprocess.run([sys.executable, str(SCRIPT), '--base', str(CASES / 'base.def'), '--routed',
                             str(CASES / 'routed.def'), '--nets', str(listing), '--out', str(tmp_path / 'o.def')],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert 'has no route' in result.stderr
    listing.write_text('n9\n')
    result = subprocess.run([sys.executable, str(SCRIPT), '--base', str(CASES / 'base.def'), '--routed',
                             str(CASES / 'routed.def'), '--nets', str(listing), '--out', str(tmp_path / 'o.def')],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert 'missing' in result.stderr
