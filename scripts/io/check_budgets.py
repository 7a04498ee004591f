#!/usr/bin/env python3
import argparse
import ast
import json
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DATABASE = Path("/usr/local/share/trellis/database/ECP5/timing/speed_7/cells.json")
CORNERS = ("fast", "slow")
KINDS = {"value": ("value",), "range": ("min", "max"), "corner": ("fast", "slow"), "expr": ("expr",)}


class BudgetError(Exception):
    pass


def figure_kind(name, figure):
    kinds = [kind for kind, keys in KINDS.items() if all(key in figure for key in keys)]
    if len(kinds) != 1:
        raise BudgetError(f"figure {name}: give exactly one of value, min and max, fast and slow, or expr")
    return kinds[0]


def database_figure(database, name, spec):
    entries = database.get(spec.get("cell"))
    if entries is None:
        raise BudgetError(f"figure {name}: cell {spec.get('cell')} is not in the timing database")
    values = []
    for entry in entries:
        if "to" in spec:
            if entry.get("type") == "IOPath" and entry.get("from_pin") == spec.get("from") \
                    and entry.get("to_pin") == spec["to"]:
                values += [entry["rising"], entry["falling"]]
        elif entry.get("type") == "SetupHold" and entry.get("pin") == spec.get("pin"):
            values.append(entry[spec["check"]])
    if not values:
        raise BudgetError(f"figure {name}: no matching arc in the timing database for {spec}")
    return min(value[0] for value in values) / 1000.0, max(value[2] for value in values) / 1000.0


def rtl_value(root, name, spec):
    path = root / spec["file"]
    if not path.is_file():
        raise BudgetError(f"figure {name}: {spec['file']} not found")
    found = {int(match) for match in re.findall(spec["pattern"], path.read_text())}
    if len(found) != 1:
        raise BudgetError(f"figure {name}: pattern {spec['pattern']!r} gives {sorted(found)} in {spec['file']}")
    return found.pop()


class Evaluator:
    def __init__(self, figures, kinds, derate):
        self.figures = figures
        self.kinds = kinds
        self.derate = derate
        self.fixed = {}
        self.used = set()

    def value(self, text, corner, context):
        try:
            tree = ast.parse(text, mode="eval")
        except SyntaxError:
            raise BudgetError(f"{context}: cannot parse {text!r}")
        return self.node(tree.body, corner, context)

    def figure(self, name, kind, context):
        if name not in self.figures:
            raise BudgetError(f"{context}: unknown figure {name}")
        if self.kinds[name] not in kind:
            raise BudgetError(f"{context}: figure {name} is a {self.kinds[name]} figure, used as {'/'.join(kind)}")
        self.used.add(name)
        return self.figures[name]

    def node(self, node, corner, context):
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return float(node.value)
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -self.node(node.operand, corner, context)
        if isinstance(node, ast.BinOp) and isinstance(node.op, (ast.Add, ast.Sub, ast.Mult, ast.Div)):
            left = self.node(node.left, corner, context)
            right = self.node(node.right, corner, context)
            if isinstance(node.op, ast.Add):
                return left + right
            if isinstance(node.op, ast.Sub):
                return left - right
            if isinstance(node.op, ast.Mult):
                return left * right
            if right == 0:
                raise BudgetError(f"{context}: division by zero")
            return left / right
        if isinstance(node, ast.Name):
            self.figure(node.id, ("value", "expr"), context)
            return self.fixed[node.id]
        if isinstance(node, ast.Call) and isinstance(node.func, ast.Name) and len(node.args) == 1 \
                and not node.keywords:
            function, argument = node.func.id, node.args[0]
            if function == "floor":
                return float(math.floor(self.node(argument, corner, context)))
            if not isinstance(argument, ast.Name):
                raise BudgetError(f"{context}: {function}() takes a figure name")
            if function in ("min", "max"):
                return float(self.figure(argument.id, ("range",), context)[function])
            if function in ("early", "late", "at"):
                figure = self.figure(argument.id, ("corner",), context)
                scale = {"early": 1.0 - self.derate, "late": 1.0 + self.derate, "at": 1.0}[function]
                return float(figure[corner]) * scale
        raise BudgetError(f"{context}: {ast.unparse(node)!r} is not allowed")


def routed_figures(budget, routed_path):
    named = {name: figure for section in ("figures", "observed")
             for name, figure in (budget.get(section) or {}).items() if "routed" in figure}
    if not named:
        if routed_path is not None:
            raise BudgetError(f"--routed {routed_path} given, but the budget names no routed figure")
        return None, {}
    if routed_path is None:
        listed = ", ".join(sorted(named)[:3]) + (", ..." if len(named) > 3 else "")
        raise BudgetError(f"{len(named)} figures ({listed}) come from a routed run: give its figures with --routed")
    rounding = budget.get("routed_rounding")
    if not isinstance(rounding, (int, float)) or not 0 < rounding < 0.1:
        raise BudgetError("a budget with routed figures needs a routed_rounding below 0.1 ns")
    try:
        run = json.loads(Path(routed_path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise BudgetError(f"cannot read the routed figures {routed_path}: {error}")
    if not isinstance(run, dict) or not isinstance(run.get("figures"), dict):
        raise BudgetError(f"{routed_path} holds no routed figures")

    # every value the budget gives for a routed figure, against the run
    mismatches = {}
    for name, figure in named.items():
        key = figure["routed"].get("figure") if isinstance(figure["routed"], dict) else None
        found = run["figures"].get(key)
        if found is None:
            raise BudgetError(f"figure {name}: the run gives no figure {key}")
        fields = [field for field in ("value", "fast", "slow") if field in figure]
        if not fields or any(field not in found for field in fields):
            raise BudgetError(f"figure {name}: the run's {key} has {sorted(found)}, the budget {fields}")
        if any(abs(found[field] - figure[field]) > rounding for field in fields):
            mismatches[name] = (key, {field: figure[field] for field in fields}, {field: found[field] for field in fields})
            figure.update({field: found[field] for field in fields})
    return run.get("run", routed_path), mismatches


def check(path, root, database_path, routed_path=None):
    try:
        budget = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise BudgetError(f"cannot read {path}: {error}")
    try:
        database = json.loads(Path(database_path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise BudgetError(f"cannot read the timing database {database_path}: {error}")

    figures = budget.get("figures")
    interfaces = budget.get("interfaces")
    derate = budget.get("derate")
    if not isinstance(figures, dict) or not isinstance(interfaces, list) or not interfaces \
            or not isinstance(derate, (int, float)) or not 0 <= derate < 0.5:
        raise BudgetError(f"{path}: needs figures, interfaces and a derate below 0.5")
    observed = budget.get("observed", {})
    if not isinstance(observed, dict):
        raise BudgetError(f"{path}: observed must be a table of figures")
    for name, figure in observed.items():
        if name in figures:
            raise BudgetError(f"figure {name}: listed twice")
        if "routed" not in figure or not str(figure.get("unused", "")).strip() \
                or not str(figure.get("source", "")).strip():
            raise BudgetError(f"observed figure {name}: needs routed, source and the reason it is unused")
    run, mismatches = routed_figures(budget, routed_path)

    # figures: source, assumed flag, database and rtl cross-checks
    kinds = {}
    for name, figure in figures.items():
        kinds[name] = figure_kind(name, figure)
        if not isinstance(figure.get("assumed"), bool):
            raise BudgetError(f"figure {name}: no assumed flag")
        if not str(figure.get("source", "")).strip():
            raise BudgetError(f"figure {name}: no source")
        if kinds[name] == "range" and figure["min"] > figure["max"]:
            raise BudgetError(f"figure {name}: min above max")
        if "database" in figure:
            if kinds[name] != "corner" or figure["assumed"]:
                raise BudgetError(f"figure {name}: a database figure has fast and slow values and is not assumed")
            fast, slow = database_figure(database, name, figure["database"])
            if abs(fast - figure["fast"]) > 0.0005 or abs(slow - figure["slow"]) > 0.0005:
                raise BudgetError(f"figure {name}: table has {figure['fast']}/{figure['slow']}, "
                                  f"database has {fast:.3f}/{slow:.3f}")
        if "routed" in figure:
            if kinds[name] not in ("corner", "value") or figure["assumed"]:
                raise BudgetError(f"figure {name}: a routed figure has fast and slow values or a value, "
                                  f"and is not assumed")
            if "database" in figure or "rtl" in figure:
                raise BudgetError(f"figure {name}: give one of database, rtl and routed")
        if "rtl" in figure:
            if kinds[name] != "value":
                raise BudgetError(f"figure {name}: an rtl figure has a single value")
            found = rtl_value(root, name, figure["rtl"])
            if found != figure["value"]:
                raise BudgetError(f"figure {name}: table has {figure['value']}, {figure['rtl']['file']} has {found}")

    evaluator = Evaluator(figures, kinds, derate)
    for name, figure in figures.items():
        if kinds[name] == "value":
            evaluator.fixed[name] = float(figure["value"])
    pending = [name for name in figures if kinds[name] == "expr"]
    while pending:
        progress = False
        for name in list(pending):
            try:
                evaluator.fixed[name] = evaluator.value(figures[name]["expr"], "fast", f"figure {name}")
            except KeyError:
                continue
            pending.remove(name)
            progress = True
        if not progress:
            raise BudgetError(f"figures {pending}: circular or unresolved expressions")

    # margins at both corners, the smaller one counts
    results = []
    for interface in interfaces:
        title = interface.get("name")
        checks = interface.get("checks")
        if not title or not isinstance(checks, list) or not checks:
            raise BudgetError(f"{path}: an interface needs a name and checks")
        for item in checks:
            context = f"{title}, {item.get('name')}"
            if not item.get("name") or not item.get("margin"):
                raise BudgetError(f"{context}: a check needs a name and a margin")
            values = {corner: evaluator.value(item["margin"], corner, context) for corner in CORNERS}
            results.append((title, item["name"], values))

    unused = sorted(set(figures) - evaluator.used)
    if unused:
        raise BudgetError(f"{path}: figures not used by any margin: {', '.join(unused)}")
    return figures, results, {"run": run, "mismatches": mismatches, "observed": len(observed)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("budget")
    parser.add_argument("--database", default=str(DATABASE))
    parser.add_argument("--root", default=str(ROOT))
    parser.add_argument("--routed", help="figures of a routed run from routed_figures.py")
    arguments = parser.parse_args()

    try:
        figures, results, routed = check(arguments.budget, Path(arguments.root), arguments.database,
                                         arguments.routed)
    except BudgetError as error:
        print(f"check_budgets: {error}")
        print("check_budgets: could not check the budget")
        return 2

    negative = 0
    for interface, name, values in results:
        worst = min(values.values())
        verdict = "ok" if worst >= 0 else "NEGATIVE"
        negative += worst < 0
        print(f"{interface:<14} {name:<34} fast {values['fast']:7.2f}  slow {values['slow']:7.2f}  "
              f"margin {worst:7.2f} ns  {verdict}")
    for name, (key, budget, run) in routed["mismatches"].items():
        print(f"MISMATCH {name}: budget {budget}, run {run} ({key})")
    assumed = sum(1 for figure in figures.values() if figure["assumed"])
    from_run = sum(1 for figure in figures.values() if "routed" in figure)
    print(f"check_budgets: {len(results)} margins, {negative} negative, "
          f"{assumed} of {len(figures)} figures assumed")
    if routed["run"] is not None:
        print(f"check_budgets: {from_run} figures and {routed['observed']} observed figures from {routed['run']}, "
              f"{len(routed['mismatches'])} differ from it")
    return 1 if negative or routed["mismatches"] else 0


if __name__ == "__main__":
    sys.exit(main())
