import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
GATE = re.compile(r"^\s*clk_gate\s+(\w+)\s*\(", re.M)
ROW = re.compile(r"^   \* - (.*?)(?=^   \* - |\Z)", re.M | re.S)
NAME = re.compile(r"``(?:[\w\[\]]+\.)?(u_\w+)``")
OWNER = re.compile(r"\((\w+)\)")


def rtl_gates(folder):
    gates = set()
    for path in sorted(Path(folder).glob("*.sv")):
        text = path.read_text()
        for module_match in MODULE.finditer(text):
            for gate in GATE.findall(text):
                gates.add((module_match.group(1), gate))
    return gates


def table_gates(document, top):
    text = Path(document).read_text()
    start = text.find("\nClock gates\n")
    if start < 0:
        raise ValueError("no section Clock gates")
    end = text.find("\n.. list-table::", text.find("\n.. list-table::", start) + 1)
    section = text[start:end if end > 0 else len(text)]
    gates = set()
    for row in ROW.findall(section):
        cell = row.split("\n     - ")[0]
        owner = OWNER.search(cell)
        if owner is None:
            continue
        module = top if owner.group(1) == "top" else owner.group(1)
        for name in NAME.findall(cell):
            gates.add((module, name))
    return gates


def main():
    parser = argparse.ArgumentParser(description="clock gates of the RTL against the table of a chapter")
    parser.add_argument("document")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--top", default="arganil_idft")
    args = parser.parse_args()
    try:
        in_rtl = rtl_gates(args.rtl)
        in_table = table_gates(args.document, args.top)
    except (OSError, ValueError) as error:
        print(f"clock gates: cannot judge: {error}")
        return 2
    if not in_rtl or not in_table:
        print(f"clock gates: cannot judge: {len(in_rtl)} gates in the RTL, {len(in_table)} in the table")
        return 2
    status = 0
    for module, gate in sorted(in_rtl - in_table):
        print(f"FAIL {module}.{gate} is in the RTL and not in the table")
        status = 1
    for module, gate in sorted(in_table - in_rtl):
        print(f"FAIL {module}.{gate} is in the table and not in the RTL")
        status = 1
    if status == 0:
        print(f"clock gates: PASS ({len(in_rtl)} instance names in the RTL and the table)")
    return status


if __name__ == "__main__":
    sys.exit(main())
