# ============================================================================
# ir_sum.py : static IR drop of both levels, summed per rail
# ============================================================================
# Usage: python3 ir_sum.py --out OUT --max PERCENT SIGNOFF_FOLDER...

import argparse
import json
import pathlib
import re
import sys

# A drop item of sign-off's ir check reads "drop/VDD" with the text
# "1.2345 % (at most 2), 13.2 mV at INSTANCE (X, Y)".
PERCENT = re.compile(r"^\s*([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?) %")


def level_drops(folder, rails):
    """The level's name and, for each rail, its worst drop in percent or the reason that it has none."""
    report_path = folder / "report.json"
    if not report_path.is_file():
        return str(folder), {rail: f"no report.json in {folder}" for rail in rails}
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        return str(folder), {rail: f"{report_path} unreadable ({error})" for rail in rails}

    name = report.get("name", str(folder))
    check = report.get("checks", {}).get("ir")
    if check is None:
        return name, {rail: f"the ir check was not run in {folder}" for rail in rails}

    items = {item.get("name"): item for item in check.get("items", [])}
    drops = {}
    for rail in rails:
        item = items.get(f"drop/{rail}")
        if item is None:
            drops[rail] = f"no drop/{rail} item in {report_path}"
            continue
        if item.get("status") not in ("pass", "fail"):
            drops[rail] = f"drop/{rail} could not be measured: {item.get('text', '')}"
            continue
        match = PERCENT.match(item.get("text", ""))
        if match is None:
            drops[rail] = f"drop/{rail} unparsable: {item.get('text', '')!r}"
            continue
        drops[rail] = float(match.group(1))
    return name, drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--max", required=True, type=float)
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("folders", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    bound = f"at most {arguments.max:g} %"

    # drops of each level
    levels = [level_drops(folder, arguments.rails) for folder in arguments.folders]
    names = [name for name, _ in levels]
    problems = []
    if len(set(names)) != len(names):
        problems.append(f"one level given twice ({', '.join(names)})")

    # sum per rail
    rows = []
    lines = [f"{'rail':<8}" + "".join(f"{name:>16}" for name in names) + f"{'sum':>12}  result"]
    failed = 0
    for rail in arguments.rails:
        parts = [drops[rail] for _, drops in levels]
        missing = [part for part in parts if isinstance(part, str)] + problems
        if missing:
            figure, result, basis = "-", "FAIL", "; ".join(missing)
        else:
            total = sum(parts)
            figure = f"{total:.3f} %"
            result = "PASS" if total <= arguments.max else "FAIL"
            basis = " + ".join(f"{name} {part:.3f} %" for name, part in zip(names, parts))
        failed += result == "FAIL"
        rows.append("\t".join([f"IR drop {rail}, levels summed", figure, bound, result, basis]))
        cells = "".join(f"{part:>14.3f} %" if not isinstance(part, str) else f"{'-':>16}" for part in parts)
        lines.append(f"{rail:<8}{cells}{figure:>12}  {result}")
        lines += [f"    {text}" for text in missing]

    (arguments.out / "ir_sum.rows").write_text("\n".join(rows) + "\n")
    text = "\n".join([f"sign-off folders {' '.join(str(folder) for folder in arguments.folders)}", ""] + lines)
    (arguments.out / "ir_sum.txt").write_text(text + "\n")
    print(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
