#!/usr/bin/env python3
# SLVT share of the final netlists

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fake(ram|regfile)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
                "parameter", "localparam", "defparam"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\"[^\"]*\"|\S")


class NetlistError(Exception):
    pass


def modules(path):
    """{module: Counter of master names} of a structural netlist."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = {}
    current = None
    statement = []
    depth = 0
    for token in TOKEN.findall(text):
        if token == "endmodule" and depth == 0 and not statement:
            current = None
            continue
        statement.append(token)
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        if token != ";" or depth != 0:
            continue

        # Classify one statement
        head = statement[0]
        if head == "module":
            current = statement[1].lstrip("\\")
            found[current] = Counter()
        elif current is None:
            raise NetlistError(f"{path}: statement outside a module: {' '.join(statement[:6])}")
        elif head in DECLARATIONS:
            pass
        else:
            index = 1
            if statement[index] == "#":
                level = 0
                for index in range(index + 1, len(statement)):
                    level += {"(": 1, ")": -1}.get(statement[index], 0)
                    if level == 0:
                        break
                index += 1
            if index + 1 >= len(statement) or statement[index + 1] != "(" or not re.match(r"[\\A-Za-z_]", statement[index]):
                raise NetlistError(f"{path}: cannot read the statement '{' '.join(statement[:6])}'")
            found[current][head.lstrip("\\")] += 1
        statement = []
    if statement or depth != 0:
        raise NetlistError(f"{path}: unterminated statement '{' '.join(statement[:6])}'")
    if not found:
        raise NetlistError(f"{path}: no module")
    return found


def tally(masters):
    """Counts by flavour, and the excluded masters apart."""
    flavours = Counter()
    excluded = Counter()
    blocks = Counter()
    for master, count in masters.items():
        match = CELL.match(master)
        if match and PHYSICAL.match(master):
            excluded[master.split("_")[0]] += count
        elif match:
            flavours[FLAVOURS[match.group(1)]] += count
        else:
            blocks[master] += count
    return flavours, excluded, blocks


def share(flavours):
    cells = sum(flavours.values())
    return 100.0 * flavours["SLVT"] / cells if cells else None


def main():
    parser = argparse.ArgumentParser(description="SLVT share of each level's final netlist and of the whole design")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("netlists", nargs="+", help="final netlists, the top first")
    arguments = parser.parse_args()

    # Read each level
    levels = {}
    try:
        for path in arguments.netlists:
            print(f"vt-share: reading {path}", flush=True)
            defined = modules(path)
            if len(defined) != 1:
                raise NetlistError(f"{path}: {len(defined)} modules, where a final netlist holds one")
            name, masters = next(iter(defined.items()))
            levels[name] = (path, masters)
    except NetlistError as error:
        print(f"vt-share: {error}")
        print("FAIL")
        return 1

    # Count each level on its own
    rows = []
    failed = False
    for name, (path, masters) in levels.items():
        flavours, excluded, blocks = tally(masters)
        rows.append((name, flavours, excluded, blocks))
        if share(flavours) is None:
            print(f"vt-share: {path} holds no standard cell")
            failed = True

    # Count the whole design, each partition once for every instance
    top = next(iter(levels))
    if len(levels) > 1:
        flavours, excluded, blocks = tally(levels[top][1])
        total = Counter(flavours)
        for block, count in blocks.items():
            if block in levels:
                inner, _, _ = tally(levels[block][1])
                for flavour, cells in inner.items():
                    total[flavour] += count * cells
                print(f"vt-share: {top} holds {count} of {block}", flush=True)
            elif not MACRO.match(block):
                print(f"vt-share: {top} instantiates {block}, whose netlist was not given")
                failed = True
        rows.append((f"{top}, flattened", total, Counter(), Counter()))

    # Report
    print()
    print(f"{'Level':<26} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'Other':>6} {'Cells':>8} {'SLVT %':>7}")
    for name, flavours, excluded, blocks in rows:
        value = share(flavours)
        other = flavours["SRAM"]
        text = "none" if value is None else f"{value:.1f}"
        print(f"{name:<26} {flavours['LVT']:>8} {flavours['RVT']:>8} {flavours['SLVT']:>8} {other:>6} "
              f"{sum(flavours.values()):>8} {text:>7}")
        if value is not None and value > arguments.limit:
            failed = True
    print()
    print("Cells are the standard cells of each netlist. Tap, filler and decap cells, SRAM macros and")
    print("partition instances are left out:")
    for name, _, excluded, blocks in rows:
        if excluded or blocks:
            parts = [f"{count} {master}" for master, count in sorted((excluded + blocks).items())]
            print(f"  {name}: {', '.join(parts)}")
    print(f"Limit: SLVT at most {arguments.limit:g}% of the cells, at every level and over the whole design.")
    print()
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
