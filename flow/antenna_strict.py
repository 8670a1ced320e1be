# ============================================================================
# antenna_strict.py : antenna check of a GDS by process step
# ============================================================================
# Usage: python3 antenna_strict.py --gds GDS --top CELL --out FOLDER
#                                  [--name NAME] [--threads N] [--timeout S]
#
# The kit's antenna deck decides whether a gate is protected from the whole
# net, so a driver or diode that only a higher metal joins protects the
# lower metals too. A net that crosses a hardened partition's edge is
# routed in two databases, and the driver on one side may join the gate on
# the other only in the top's metals, above the wire that collects the
# charge. Sign-off's antenna check reads the kit's deck and the router's own
# check reads the partition's abstract, which carries no antenna values, so
# neither sees such a net.
#
# This check writes a run-time copy of the kit's deck, outside the
# repository, in which a layer's ratio counts only where no diffusion has
# joined the net by that layer: the net as it stands when that layer is
# etched. It then applies the kit's own limits (Ant.b, metal, and Ant.d,
# vias, for unprotected gates) to the cumulative ratios. Any marker of any
# antenna rule fails it, as does a change in the kit's deck that the edits
# do not match, a crash, a time-out or a report that cannot be read.

import argparse
import os
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK_DIR = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# The edits, each of which must match the kit's deck exactly once:
# (1) the diode flag that the whole net decides is never set, so every gate
#     is judged against the limits for unprotected gates;
# (2) each layer's ratio is evaluated together with the diffusion that has
#     joined the net up to that layer;
# (3) that layer's area counts only where no such diffusion (over the
#     deck's own 0.16 um2 floor) has joined.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def strict_deck(out):
    """Write the strict copy of the kit's antenna deck; return its path or raise ValueError."""
    source = DECK_DIR / "antenna.drc"
    if not source.is_file():
        raise ValueError(f"the kit's antenna deck {source} is missing")
    text = source.read_text()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            raise ValueError(f"the kit's antenna deck holds {old!r} {count} times, not once")
        text = text.replace(old, new)
    # the deck finds its rule values beside itself
    text, count = re.subn(r"(?m)^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{DECK_DIR}'", text)
    if count != 1:
        raise ValueError(f"the kit's antenna deck sets script_dir {count} times, not once")
    deck = out / "antenna_strict.drc"
    deck.write_text("# run-time copy of the kit's antenna deck, edited by flow/antenna_strict.py\n" + text)
    return deck


def read_markers(report):
    """Markers of the report by category: {category: [(cell, text), ...]}; raise ValueError if unreadable."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ValueError(f"report {report} unreadable ({error})")
    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        raise ValueError(f"report {report} is not a marker database")
    markers = {}
    for item in root.find("items").findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        if not category:
            raise ValueError(f"report {report} has an item without a category")
        cell = (item.findtext("cell") or "").strip()
        values = [value.text or "" for value in item.iter("value")]
        markers.setdefault(category, []).append((cell, values[0] if values else ""))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--name", default="antenna_strict")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    arguments = parser.parse_args()
    # KLayout takes a relative report path from the layout's folder
    arguments.gds = arguments.gds.resolve()
    arguments.out = arguments.out.resolve()
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    rows = out / f"{arguments.name}.rows"
    rows.unlink(missing_ok=True)

    def result(figure, status, basis):
        rows.write_text(f"{arguments.name}\t{figure}\t0 markers\t{status}\t{basis}\n")
        print(f"{arguments.name}: {status}, {figure} markers ({basis})")
        return 0 if status == "PASS" else 1

    if not arguments.gds.is_file():
        return result("-", "FAIL", f"no GDS {arguments.gds}")
    try:
        deck = strict_deck(out)
    except ValueError as error:
        return result("-", "FAIL", str(error))

    report = out / f"{arguments.name}.lyrdb"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck),
               "-rd", f"input={arguments.gds}", "-rd", f"topcell={arguments.top}",
               "-rd", f"report={report}", "-rd", f"log={out / (arguments.name + '_deck.log')}",
               "-rd", f"threads={arguments.threads}"]
    log = out / f"{arguments.name}.log"
    try:
        with open(log, "w") as stream:
            run = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return result("-", "FAIL", f"the deck did not end within {arguments.timeout} s, see {log}")
    except OSError as error:
        return result("-", "FAIL", f"klayout could not be started ({error})")
    if run.returncode != 0:
        return result("-", "FAIL", f"klayout exited with {run.returncode}, see {log}")
    if not report.is_file():
        return result("-", "FAIL", f"klayout wrote no report, see {log}")
    try:
        markers = read_markers(report)
    except ValueError as error:
        return result("-", "FAIL", str(error))

    total = sum(len(found) for found in markers.values())
    for category in sorted(markers):
        found = markers[category]
        print(f"  {category}: {len(found)}")
        for cell, text in found[:5]:
            print(f"    {cell} {text[:160]}")
    if total:
        summary = ", ".join(f"{category} {len(markers[category])}" for category in sorted(markers))
        return result(str(total), "FAIL", f"{summary}; {report}")
    return result("0", "PASS", f"kit's limits by process step on {arguments.gds.name}, cell {arguments.top}")


if __name__ == "__main__":
    sys.exit(main())
