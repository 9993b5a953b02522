import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "spare_patch"
sys.path.insert(0, str(ROOT / "eco"))
sys.path.insert(0, str(ROOT / "eco" / "metal"))
import make_patch  # noqa: E402
import spare_patch  # noqa: E402
from test_make_patch import LIBS  # noqa: E402


@pytest.fixture(scope="module")
def masters():
    return make_patch.read_liberty(LIBS)


def test_renamed_register_takes_base_name(masters):
    old = make_patch.Netlist(CASES / "old.v", masters)
    new = make_patch.Netlist(CASES / "new.v", masters)
    renamed = spare_patch.pair_renamed(old, new, masters)
    assert renamed == {"u_loop.ce[0]$_DFFE_PP_": "u_loop.ce[0]$_SDFFE_PP0P_"}
    assert "u_loop.ce[0]$_DFFE_PP_" in new.cells
    assert new.driver[new.cells["u_loop.ce[0]$_DFFE_PP_"][1]["QN"]] == ("u_loop.ce[0]$_DFFE_PP_", "QN")
    points = make_patch.endpoints(new, masters)
    assert set(points) == set(make_patch.endpoints(old, masters))


def test_renamed_register_of_another_kind_stops(masters):
    old = make_patch.Netlist(CASES / "old.v", masters)
    new = make_patch.Netlist(CASES / "new_other_kind.v", masters)
    with pytest.raises(make_patch.PatchError, match="of another kind"):
        spare_patch.pair_renamed(old, new, masters)


def test_same_names_rename_nothing(masters):
    old = make_patch.Netlist(CASES / "old.v", masters)
    new = make_patch.Netlist(CASES / "old.v", masters)
    assert spare_patch.pair_renamed(old, new, masters) == {}
