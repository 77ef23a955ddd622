#!/usr/bin/env python3
# ==============================================================================
# report_excerpt.py : short excerpt of a sign-off report.json
# ==============================================================================
"""report_excerpt.py REPORT RUN OUT: write the verdict, each check's status,
item count, figures and notes, and the items that did not pass, of a sign-off
report.json as a short JSON file for runs/. A field that the excerpt does not
know, or a missing section, stops it with an error.

report_excerpt.py --paths TIMING RUN OUT: write the path to the worst setup
and hold endpoint of each mode and corner, from the timing folder of the same
run, as a text file for runs/."""

import json
import sys
from pathlib import Path


def worst_paths(timing, run, target):
    lines = [f"Worst setup and hold paths of each mode and corner, run {run}.",
             "Written by checks/report_excerpt.py from the sign-off command's timing reports."]
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            folder = Path(timing) / mode / corner
            rows = [line.rstrip("\n").split("\t") for line in open(folder / "sta.tsv") if line.startswith("slack\t")]
            for check, kind in (("setup", "max"), ("hold", "min")):
                candidates = [row for row in rows if row[1] == kind]
                if not candidates:
                    sys.exit(f"report_excerpt: no {check} slack in {folder}/sta.tsv")
                worst = min(candidates, key=lambda row: float(row[4]))
                endpoint = "Endpoint: " + worst[5].rsplit("/", 1)[0]
                paths = ("\n" + open(folder / f"{check}.rpt").read()).split("\nStartpoint: ")[1:]
                found = [path for path in paths if endpoint in path]
                if not found:
                    sys.exit(f"report_excerpt: {endpoint} not in {folder}/{check}.rpt")
                lines += ["", f"===== {mode} {corner} {check}", "Startpoint: " + found[0].rstrip()]
    Path(target).write_text("\n".join(lines) + "\n")


REPORT_KEYS = {"version", "name", "top", "verdict", "release", "early", "not_run", "figures", "checks", "inputs"}
CHECK_KEYS = {"status", "items", "figures", "notes", "seconds"}
ITEM_KEYS = {"name", "status", "text"}
ITEM_OPTIONAL_KEYS = {"pending"}
FIGURE_KEYS = {"value", "recorded", "scale"}


def require(where, entry, needed, known):
    if not isinstance(entry, dict):
        sys.exit(f"report_excerpt: {where} is not a JSON object")
    missing = sorted(needed - entry.keys())
    if missing:
        sys.exit(f"report_excerpt: {where} lacks {', '.join(missing)}")
    unknown = sorted(entry.keys() - known)
    if unknown:
        sys.exit(f"report_excerpt: {where} has unknown fields {', '.join(unknown)}")


def excerpt_check(name, check):
    require(f"check {name}", check, CHECK_KEYS, CHECK_KEYS)
    notes = check["notes"]
    if not isinstance(notes, list) or not all(isinstance(note, str) for note in notes):
        sys.exit(f"report_excerpt: the notes of check {name} are not a list of strings")

    items = check["items"]
    if not isinstance(items, list) or not isinstance(check["figures"], dict):
        sys.exit(f"report_excerpt: check {name} has items that are not a list or figures that are not an object")
    for index, item in enumerate(items):
        require(f"item {index} of check {name}", item, ITEM_KEYS, ITEM_KEYS | ITEM_OPTIONAL_KEYS)
    figures = {}
    for figure, value in check["figures"].items():
        require(f"figure {figure} of check {name}", value, {"value"}, FIGURE_KEYS)
        figures[figure] = value["value"]

    entry = {
        "status": check["status"],
        "items_passed": sum(item["status"] == "pass" for item in items),
        "items": len(items),
        "figures": figures,
        "notes": notes,
    }
    missed = [f"{item['name']}: {item['text']}" + (f" [open: {item['pending']}]" if "pending" in item else "")
              for item in items if item["status"] not in ("pass", "n/a")]
    if missed:
        entry["not_passed"] = missed
    return entry


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--paths":
        worst_paths(*sys.argv[2:])
        return
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    report = json.load(open(sys.argv[1]))
    require(sys.argv[1], report, {"version", "verdict", "release", "not_run", "checks"}, REPORT_KEYS)
    excerpt = {
        "generated_by": "checks/report_excerpt.py from the sign-off command's report.json",
        "run": sys.argv[2],
        "version": report["version"],
        "verdict": report["verdict"],
        "release": report["release"],
        "not_run": report["not_run"],
    }
    if "early" in report:
        excerpt["early"] = report["early"]
    if not isinstance(report["checks"], dict) or not report["checks"]:
        sys.exit(f"report_excerpt: {sys.argv[1]} holds no checks")
    excerpt["checks"] = {name: excerpt_check(name, check) for name, check in report["checks"].items()}
    with open(sys.argv[3], "w") as out:
        json.dump(excerpt, out, indent=1)
        out.write("\n")


if __name__ == "__main__":
    main()
