import argparse
import os
from pathlib import Path


def write_wrappers(target, used):
    Path(target).write_text("\n".join(used) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    models = sorted(Path(args.cell_models).glob("*.v"))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for model in models:
        (out / model.name).write_text(model.read_text())
    write_wrappers(out / "vt_wrappers.v", [model.stem for model in models])


if __name__ == "__main__":
    main()
