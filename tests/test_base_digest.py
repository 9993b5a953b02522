import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / 'eco' / 'base_digest.py'


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT)] + list(args), capture_output=True, text=True)


def test_unchanged_base_passes(tmp_path):
    netlist = tmp_path / 'final.v'
    netlist.write_text('module top; endmodule\n')
    listing = tmp_path / 'base.sha256'
    assert run('--write', str(listing), str(netlist)).returncode == 0
    lines = [line for line in listing.read_text().splitlines() if not line.startswith('#')]
    digest = lines[0].split()[0]
    listing.write_text('%s  %s\n' % (digest, netlist))
    result = run('--check', str(listing))
    assert result.returncode == 0, result.stdout


def test_changed_base_fails(tmp_path):
    design = tmp_path / 'final.def'
    design.write_text('DESIGN top ;\n')
    listing = tmp_path / 'base.sha256'
    run('--write', str(listing), str(design))
    digest = [line for line in listing.read_text().splitlines() if not line.startswith('#')][0].split()[0]
    listing.write_text('%s  %s\n' % (digest, design))
    design.write_text('DESIGN top ;\nCOMPONENTS 1 ;\n')
    result = run('--check', str(listing))
    assert result.returncode == 1
    assert 'differs from the release' in result.stdout


def test_missing_file_and_empty_list_fail(tmp_path):
    listing = tmp_path / 'base.sha256'
    listing.write_text('%s  %s\n' % ('0' * 64, tmp_path / 'absent.def'))
    assert run('--check', str(listing)).returncode == 1
    listing.write_text('# nothing\n')
    assert run('--check', str(listing)).returncode == 1
