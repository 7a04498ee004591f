#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

import operators

ROOT = Path(__file__).resolve().parents[2]
COLUMNS = ("id", "draw", "seed", "group", "file", "line", "operator", "check", "status",
           "original", "replacement", "line2", "original2", "replacement2", "note")
STATUSES = ("active", "skipped", "equivalent")


def unit_files(*patterns, leave_out=()):
    files = set()
    for pattern in patterns:
        files.update(str(path.relative_to(ROOT)) for path in ROOT.glob(pattern))
    return sorted(files - set(leave_out))


# each group is drawn from its own files and judged by its own check
def groups():
    return {
        "trie": ("rtl", "trie", ["rtl/asic/fib_trie_pkg.sv", "rtl/asic/fib_secded_decoder.sv",
                                 "rtl/asic/fib_trie_step.sv", "rtl/asic/fib_trie_pipe.sv",
                                 "rtl/asic/fib_node_bank.sv", "rtl/asic/fib_key_delay.sv"]),
        "resolver": ("rtl", "resolver", ["rtl/asic/fib_resolver.sv", "rtl/asic/fib_ecmp_pair_tables.sv"]),
        "manager": ("rtl", "manager", ["rtl/asic/fib_manager_pkg.sv", "rtl/asic/fib_manager_staging.sv",
                                       "rtl/asic/fib_manager_ecc.sv", "rtl/asic/fib_update_manager.sv"]),
        "port": ("rtl", "port", unit_files("rtl/port/*.sv")),
        "sdram": ("rtl", "sdram", unit_files("rtl/sdram/*.sv")),
        "host": ("rtl", "host", unit_files("rtl/host/*.sv")),
        "test_unit": ("rtl", "test_unit", unit_files("rtl/test/*.sv")),
        "fpga": ("rtl", "fpga", unit_files("rtl/fpga/*.sv", leave_out=["rtl/fpga/fib_ecp5_cells.sv"])),
        "constraints": ("lpf", "pins", ["constraints/fib_top.lpf"]),
        "flow": ("script", "flow", ["scripts/pnr/nextpnr.sh", "scripts/synth/synth.tcl"]),
    }


def read_table(path):
    rows = []
    if not path.exists():
        return rows
    lines = path.read_text().splitlines()
    if not lines or tuple(lines[0].split("\t")) != COLUMNS:
        raise SystemExit(f"{path}: the first line must name the columns {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"{path}: line {number} has {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if row["status"] not in STATUSES:
            raise SystemExit(f"{path}: line {number} has status '{row['status']}'")
        rows.append(row)
    return rows


def write_table(path, rows):
    text = "\t".join(COLUMNS) + "\n"
    for row in rows:
        text += "\t".join(row[column] for column in COLUMNS) + "\n"
    path.write_text(text)


def sites(kind, lines):
    if kind == "rtl":
        return {number: {name: [(text, None, None) for text in texts] for name, texts in found.items()}
                for number, found in operators.rtl_sites(lines).items()}
    if kind == "lpf":
        return operators.lpf_sites(lines)
    return operators.script_sites(lines)


def draw_row(group, seed, draw, rows):
    kind, check, files = groups()[group]
    taken = {(row["file"], row["original"]) for row in rows}
    candidates = []
    for file in files:
        lines = (ROOT / file).read_text().splitlines()
        for number, found in sorted(sites(kind, lines).items()):
            if (file, lines[number]) not in taken:
                candidates.append((file, lines, number, found))
    if not candidates:
        raise SystemExit(f"group {group}: no line left to draw")

    generator = random.Random(f"{seed}:{draw}:{group}")
    file, lines, number, found = generator.choice(candidates)
    operator = generator.choice(sorted(found))
    replacement, partner, partner_replacement = generator.choice(found[operator])
    return {
        "id": str(max([int(row["id"]) for row in rows], default=0) + 1),
        "draw": str(draw), "seed": str(seed), "group": group, "file": file, "line": str(number + 1),
        "operator": operator, "check": check, "status": "active",
        "original": lines[number], "replacement": replacement,
        "line2": "" if partner is None else str(partner + 1),
        "original2": "" if partner is None else lines[partner],
        "replacement2": partner_replacement or "",
        "note": "",
    }


def show(row):
    print(f"mutant_{row['id']}: {row['file']}:{row['line']} {row['operator']}, checked by {row['check']}")
    print(f"  - {row['original'].strip()}")
    print(f"  + {row['replacement'].strip()}")
    if row["line2"]:
        print(f"  line {row['line2']} - {row['original2'].strip()}")
        print(f"  line {row['line2']} + {row['replacement2'].strip()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="tests/cases/mutants/table.tsv")
    commands = parser.add_subparsers(dest="command", required=True)
    draw = commands.add_parser("draw", help="append one row for each group named")
    draw.add_argument("--seed", type=int, required=True)
    draw.add_argument("groups", nargs="*", default=list(groups()))
    mark = commands.add_parser("mark", help="keep a row as skipped or equivalent and draw another in its group")
    mark.add_argument("id")
    mark.add_argument("status", choices=STATUSES[1:])
    mark.add_argument("note")
    arguments = parser.parse_args()

    table = ROOT / arguments.table
    rows = read_table(table)
    number = max([int(row["draw"]) for row in rows], default=0) + 1

    # a draw only appends
    if arguments.command == "draw":
        unknown = [group for group in arguments.groups if group not in groups()]
        if unknown:
            raise SystemExit(f"unknown group {' '.join(unknown)}, known: {' '.join(groups())}")
        drawn = []
        for group in arguments.groups:
            row = draw_row(group, arguments.seed, number, rows + drawn)
            drawn.append(row)
            show(row)
        table.parent.mkdir(parents=True, exist_ok=True)
        if not table.exists():
            table.write_text("\t".join(COLUMNS) + "\n")
        with table.open("a") as output:
            for row in drawn:
                output.write("\t".join(row[column] for column in COLUMNS) + "\n")
        return 0

    # a mark changes only the status and note of its row
    marked = [row for row in rows if row["id"] == arguments.id]
    if not marked:
        raise SystemExit(f"no row {arguments.id}")
    row = marked[0]
    if row["status"] != "active":
        raise SystemExit(f"row {arguments.id} is already {row['status']}")
    if "\t" in arguments.note or not arguments.note.strip():
        raise SystemExit("the note must give the reason on one line")
    row["status"] = arguments.status
    row["note"] = arguments.note.strip()
    replacement = draw_row(row["group"], int(row["seed"]), number, rows)
    rows.append(replacement)
    show(replacement)

    write_table(table, rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
