#!/usr/bin/env python3
# SLVT share of a level's cells
import argparse
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R|SRAM)$")
MACROS = re.compile(r"^(fakeram\w*|fakeregfile\w*|flow_slice)$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "wand", "wor"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def statements(text):
    """Modules of a netlist, each a list of statements, each a list of tokens."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    current = None
    statement = []
    for token in TOKEN.findall(text):
        if current is None:
            if token == "module":
                current = []
                statement = ["module"]
            elif token != ";" and not token.startswith("`"):
                raise NetlistError(f"'{token}' outside a module")
            continue
        if token == "endmodule":
            if statement:
                raise NetlistError(f"statement without ';' before endmodule: {' '.join(statement[:8])}")
            header = current[0]
            modules[header[1]] = current[1:]
            current = None
            continue
        statement.append(token)
        if token == ";":
            current.append(statement)
            statement = []
    if current is not None:
        raise NetlistError("the last module has no endmodule")
    return modules


def instances(body):
    """(master, instance) of each instance statement; every other statement must be a declaration."""
    found = []
    for statement in body:
        head = statement[0]
        if head in DECLARATIONS:
            continue
        rest = statement[1:]
        if rest and rest[0] == "#":
            depth = 0
            for index, token in enumerate(rest[1:], 1):
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    rest = rest[index + 1:]
                    break
        if len(rest) < 3 or rest[1] != "(" or rest[-2] != ")" or rest[-1] != ";":
            raise NetlistError(f"statement not understood: {' '.join(statement[:10])}")
        found.append((head, rest[0]))
    return found


def count(modules, name, levels):
    """Cells of one module by flavour, going down into modules of the same file that are not levels."""
    counts = {"cells": {}, "physical": 0, "macros": 0, "levels": 0}
    if name not in modules:
        raise NetlistError(f"module {name} is not in the netlist")
    for master, instance in instances(modules[name]):
        match = CELL.match(master)
        if PHYSICAL.match(master):
            counts["physical"] += 1
        elif master in levels:
            counts["levels"] += 1
        elif master in modules:
            below = count(modules, master, levels)
            for flavour, number in below["cells"].items():
                counts["cells"][flavour] = counts["cells"].get(flavour, 0) + number
            for key in ("physical", "macros", "levels"):
                counts[key] += below[key]
        elif match:
            flavour = FLAVOURS[match.group(1)]
            counts["cells"][flavour] = counts["cells"].get(flavour, 0) + 1
        elif MACROS.match(master):
            counts["macros"] += 1
        else:
            raise NetlistError(f"instance {instance} of {master} is neither an ASAP7 cell nor a known macro")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among a level's standard cells")
    parser.add_argument("level", help="module to count, flow_slice or condor_ftu")
    parser.add_argument("netlist", help="the level's Verilog netlist")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--levels", default="flow_slice,condor_ftu", help="modules that are levels of their own")
    args = parser.parse_args()
    levels = set(args.levels.split(",")) - {args.level}

    # Read the netlist and count the level's own cells
    print(f"slvt: {args.level} from {args.netlist}")
    try:
        with open(args.netlist) as file:
            modules = statements(file.read())
        counts = count(modules, args.level, levels)
    except (OSError, NetlistError) as error:
        print(f"slvt: FAIL {args.level}: {error}")
        return 1

    cells = counts["cells"]
    total = sum(cells.values())
    if total == 0:
        print(f"slvt: FAIL {args.level}: no standard cell found")
        return 1
    share = 100.0 * cells.get("SLVT", 0) / total
    flavours = ", ".join(f"{flavour} {cells.get(flavour, 0)}" for flavour in ("SLVT", "LVT", "RVT", "SRAM"))
    print(f"slvt: {args.level} counts {total} standard cells ({flavours})")
    print(f"slvt: left out {counts['physical']} tap, fill and decap cells, {counts['macros']} SRAM macros "
          f"and {counts['levels']} instances of other levels")

    # Hold the share to the limit
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt: {verdict} {args.level} SLVT {share:.2f}% of {total} cells, limit {args.limit:.1f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
