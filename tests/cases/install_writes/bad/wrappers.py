import argparse
import os
from pathlib import Path


def write_wrappers(target, used):
    Path(target).write_text("\n".join(used) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()
    models = Path(args.cell_models)
    write_wrappers(models / "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", ["INVx1_ASAP7_75t_L"])


if __name__ == "__main__":
    main()
