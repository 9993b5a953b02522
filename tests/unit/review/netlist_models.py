import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import scan_shift  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="kit models that a layout netlist needs, with wrappers for its LVT and SLVT cells")
    parser.add_argument("netlist")
    parser.add_argument("--wrappers", required=True)
    parser.add_argument("--cell-models", required=True)
    args = parser.parse_args()
    modules = scan_shift.read_netlist(args.netlist)
    models = scan_shift.read_models(scan_shift.model_files(args.cell_models, []))
    used = sorted({master for module in modules.values() for master, _ in module.instances.values()} - set(modules))
    needed = set()
    wrappers = []
    missing = []
    for master in used:
        if master.startswith("fakeram_"):
            continue
        if master in models:
            needed.add(models[master][0])
            continue
        match = scan_shift.OTHER_VT.match(master)
        base = f"{match.group(1)}R" if match else None
        if base not in models or models[base][1] is None:
            missing.append(master)
            continue
        path, ports, directions = models[base]
        needed.add(path)
        lines = [f"module {master} ({', '.join(ports)});"]
        lines += [f"  {directions[p]} {p};" for p in ports]
        lines.append(f"  {base} rvt ({', '.join(f'.{p}({p})' for p in ports)});")
        lines.append("endmodule")
        wrappers.append("\n".join(lines))
    if missing:
        print(f"no model for {', '.join(missing[:5])}", file=sys.stderr)
        return 1
    Path(args.wrappers).write_text("`timescale 1ns/10ps\n" + "\n\n".join(wrappers) + "\n")
    print("\n".join(str(path) for path in sorted(needed)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
