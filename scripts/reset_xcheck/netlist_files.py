#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

from scan_shift import CannotJudge, model_files, read_models, read_netlist, write_wrappers  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="file list of a layout netlist under the four-state reset check")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--top", default="arganil_idft")
    parser.add_argument("--cell-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macro-models", action="append", help="folder of macro models (default tb/models)")
    args = parser.parse_args()
    out = Path(args.out).resolve()

    try:
        modules = read_netlist(args.netlist)
        if args.top not in modules:
            raise CannotJudge(f"{args.netlist} has no module {args.top}")
        used = sorted({master for module in modules.values() for master, _ in module.instances.values()}
                      - set(modules))
        models = read_models(model_files(args.cell_models, args.macro_models or [ROOT / "tb/models"]))
        out.mkdir(parents=True, exist_ok=True)
        needed = write_wrappers(out / "vt_wrappers.v", used, models)
    except (CannotJudge, OSError) as error:
        print(f"reset_xcheck: cannot run: {error}")
        return 2

    sources = sorted(needed) + [out / "vt_wrappers.v", Path(args.netlist).resolve(), Path(args.testbench).resolve()]
    (out / "files.f").write_text("".join(f"{path}\n" for path in sources))
    cells = sum(len(module.instances) for module in modules.values())
    print(f"{args.netlist}: {cells} instances of {len(used)} cell kinds, models from {len(needed)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
