# ---------------------------------------------------------------
# count_flops.py: cells and flops per level and stagger group
# ---------------------------------------------------------------
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
BANKS = 4
MAX_SLOT_SHARE = 30.0


def read_cells(path):
    """Returns (cell, instance) of every instance in the netlist's one module."""
    cells = []
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"count_flops: {error}")
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        sys.exit(f"count_flops: {path} holds {len(modules)} modules, not one flat module")
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            cells.append((match.group(1), match.group(2).lstrip("\\")))
    if not cells:
        sys.exit(f"count_flops: no instances found in {path}")
    return cells


def kind(cell):
    if re.match(r"(DFF|SDF)", cell):
        return "flop"
    if re.match(r"(DHL|DLL)", cell):
        return "latch"
    if cell.startswith("ICG"):
        return "clock_gate"
    if cell.startswith("fakeram"):
        return "macro"
    if cell == "pbc_bank":
        return "partition"
    return "logic"


def register_group(instance):
    """Unit and register name of a flop, without bit indices and cell suffix."""
    name = re.sub(r"\$.*$", "", instance)
    name = re.sub(r"\[\d+\]", "", name)
    parts = name.split(".")
    unit = parts[0] if len(parts) > 1 else "boundary"
    return unit, parts[-1]


def summary(cells):
    counts = collections.Counter(kind(cell) for cell, _ in cells)
    counts["cells"] = sum(1 for cell, _ in cells if kind(cell) not in ("macro", "partition"))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True, help="synthesized bank netlist")
    parser.add_argument("--top", help="synthesized top netlist, banks as boxes")
    parser.add_argument("--non-scan", default="u_stagger.*",
                        help="instance pattern of the top's non-scan flops")
    args = parser.parse_args()

    bank = read_cells(args.bank)
    bank_counts = summary(bank)
    levels = [("pbc_bank", bank_counts)]
    top_counts = None
    if args.top:
        top = read_cells(args.top)
        top_counts = summary(top)
        if top_counts["partition"] != BANKS:
            sys.exit(f"count_flops: the top holds {top_counts['partition']} banks, not {BANKS}")
        non_scan = re.compile(args.non_scan.replace(".", r"\.").replace("*", ".*"))
        top_counts["non_scan"] = sum(1 for cell, name in top
                                     if kind(cell) == "flop" and non_scan.match(name))
        levels.append(("pbc_top", top_counts))

    print("Cells and flops by level (synthesized netlists)")
    print(f"{'level':<10} {'cells':>7} {'flops':>6} {'latches':>8} {'gates':>6} {'macros':>7}")
    for level, counts in levels:
        print(f"{level:<10} {counts['cells']:>7} {counts['flop']:>6} {counts['latch']:>8} "
              f"{counts['clock_gate']:>6} {counts['macro']:>7}")

    print()
    print("Flops by unit and register of the bank")
    groups = collections.Counter(register_group(name) for cell, name in bank if kind(cell) == "flop")
    units = collections.Counter()
    for (unit, register), count in groups.items():
        units[unit] += count
    for unit in sorted(units):
        print(f"{unit:<12} {units[unit]:>6}")
        for (group_unit, register), count in sorted(groups.items()):
            if group_unit == unit:
                print(f"    {register:<24} {count:>6}")

    status = 0
    if top_counts is not None:
        print()
        print("Flops by stagger group")
        group_flops = [bank_counts["flop"]] * BANKS
        group_flops.append(top_counts["flop"] - top_counts["non_scan"])
        total = sum(group_flops) + top_counts["non_scan"]
        print(f"{'group':<8} {'flops':>6} {'share':>7}")
        for index, flops in enumerate(group_flops):
            share = 100.0 * flops / total
            mark = "" if share <= MAX_SLOT_SHARE else f"  over {MAX_SLOT_SHARE:.0f}%"
            print(f"g{index:<7} {flops:>6} {share:>6.1f}%{mark}")
            if share > MAX_SLOT_SHARE:
                status = 1
        print(f"{'no group':<8} {top_counts['non_scan']:>6} {100.0 * top_counts['non_scan'] / total:>6.1f}%")
        print(f"{'total':<8} {total:>6}")
    return status


if __name__ == "__main__":
    sys.exit(main())
