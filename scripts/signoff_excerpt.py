# ----------------------------------------------------------------------------
# signoff_excerpt.py
# Timing and IR excerpts of one sign-off run
# ----------------------------------------------------------------------------
# Usage: signoff_excerpt.py RUN_FOLDER DATABASE OUTPUT_FOLDER [SOURCE...]
#
# Each SOURCE (a constraint file, say) must hold what the run judged under
# the same file name, so that views written from it match the reports.

import hashlib
import json
import shutil
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SLACKS = ("setup", "hold", "output_setup", "output_hold")
RAILS = ("VDD", "VSS")
TIMING_REPORTS = ("setup.rpt", "hold.rpt", "max_slew.rpt", "max_capacitance.rpt", "min_period.rpt")

problems = []


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def items(report, check):
    if check not in report["checks"]:
        problems.append(f"the run has no check {check}")
        return {}
    return {item["name"]: item for item in report["checks"][check]["items"]}


def find(found, name):
    if name not in found:
        problems.append(f"no item {name}")
        return None
    return found[name]


def first_figure(text):
    return text.split(" (")[0]


def ir_block(log):
    if not log.exists():
        problems.append(f"no file {log}")
        return []
    lines = log.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("########## IR report")]
    if not starts:
        problems.append(f"{log} holds no IR report")
        return []
    block = []
    for line in lines[starts[-1]:]:
        block.append(line)
        if len(block) > 1 and line.startswith("#####"):
            break
    return block


def main(run, database, output, *sources):
    run, database, output = Path(run), Path(database), Path(output)
    report_path = run / "report.json"
    if not report_path.exists():
        print(f"FAIL  signoff excerpt  no file {report_path}")
        sys.exit(1)
    if not database.exists():
        print(f"FAIL  signoff excerpt  no file {database}")
        sys.exit(1)
    report = json.loads(report_path.read_text())
    output.mkdir(parents=True, exist_ok=True)
    shutil.copy(report_path, output / "report.json")

    # the run must have judged this database
    wanted = digest(database)
    judged = {path: sha for path, sha in report["inputs"].items() if path.endswith("6_final.odb")}
    if wanted not in judged.values():
        problems.append(f"{run} judged {', '.join(judged) or 'no final database'}, not {database} (sha256 {wanted[:12]})")
    for source in map(Path, sources):
        named = {path: sha for path, sha in report["inputs"].items() if Path(path).name == source.name}
        if not source.exists():
            problems.append(f"no file {source}")
        elif not named:
            problems.append(f"{run} read no file named {source.name}")
        elif digest(source) not in named.values():
            problems.append(f"{source} differs from the {', '.join(named)} that {run} judged")

    text = [
        f"Excerpt of sign-off run {run}, written by scripts/signoff_excerpt.py.",
        f"Design {report['top']}, verdict SIGNOFF {report['verdict']}, signoff {report['version']}.",
        f"Database {database}, sha256 {wanted}.",
        *[f"Source {source}, as judged." for source in sources],
        "",
        "Checks",
        "",
    ]
    for name, check in report["checks"].items():
        text.append(f"  {name:12s} {check['status']:5s} {check['seconds']:8.1f} s")
    if report.get("not_run"):
        text += ["", f"Not run: {', '.join(report['not_run'])}"]

    # slack per mode and corner
    slack = items(report, "slack")
    text += ["", "Worst slack in ns, per mode and corner", "",
             "  mode   corner " + "".join(f"{kind:>14s}" for kind in SLACKS)]
    for mode in MODES:
        for corner in CORNERS:
            row = f"  {mode:6s} {corner:6s} "
            for kind in SLACKS:
                item = find(slack, f"{kind}/{mode}/{corner}")
                row += f"{first_figure(item['text']).replace(' ns', ''):>14s}" if item else f"{'missing':>14s}"
            text.append(row)
    text += ["", "Worst paths", ""]
    for name, item in slack.items():
        if name.split("/")[0] in ("setup", "hold"):
            text.append(f"  {name:18s} {item['status']:5s} {item['text']}")

    # port skew and clock slew
    clocks = items(report, "clocks")
    text += ["", "Clock tree", ""]
    for name, item in clocks.items():
        text.append(f"  {name:26s} {item['status']:5s} {item['text']}")

    # slew and capacitance, with the open items' reasons
    electrical = items(report, "electrical")
    text += ["", "Slew and capacitance", ""]
    for name, item in electrical.items():
        text.append(f"  {name:22s} {item['status']:5s} {item['text']}")
        if item.get("pending"):
            text.append(f"  {'':22s} open: {item['pending']}")

    # static IR drop per rail
    ir = items(report, "ir")
    text += ["", "Static IR drop", ""]
    for rail in RAILS:
        item = find(ir, f"drop/{rail}")
        if item:
            text.append(f"  {rail:4s} {item['status']:5s} {item['text']}")
    for note in report["checks"].get("ir", {}).get("notes", []):
        text.append(f"  note: {note}")
    for rail in RAILS:
        block = ir_block(run / "ir" / f"{rail}.log")
        (output / f"ir_{rail}.txt").write_text("\n".join(block) + "\n")
        text += [""] + [f"  {line}" for line in block]

    # the tool's own timing reports
    for mode in MODES:
        for corner in CORNERS:
            for name in TIMING_REPORTS:
                source = run / "timing" / mode / corner / name
                if not source.exists():
                    problems.append(f"no file {source}")
                    continue
                target = output / "timing" / mode / corner / name
                target.parent.mkdir(parents=True, exist_ok=True)
                shutil.copy(source, target)

    # what the run folder holds
    listing = [f"Contents of {run}, by folder: files and size.", ""]
    for entry in sorted(run.iterdir()):
        if entry.is_dir():
            files = [path for path in entry.rglob("*") if path.is_file()]
            size = sum(path.stat().st_size for path in files)
            listing.append(f"  {entry.name + '/':14s} {len(files):6d} files {size / 1e6:10.1f} MB")
        else:
            listing.append(f"  {entry.name:14s} {'':6s}       {entry.stat().st_size / 1e6:10.1f} MB")
    (output / "contents.txt").write_text("\n".join(listing) + "\n")

    (output / "summary.txt").write_text("\n".join(text) + "\n")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"FAIL  signoff excerpt  {run}: {len(problems)} problem{'s' if len(problems) > 1 else ''}")
        sys.exit(1)
    print(f"PASS  signoff excerpt  {run}: SIGNOFF {report['verdict']} on {database}, "
          f"{len(MODES) * len(CORNERS)} mode and corner pairs, {len(RAILS)} rails")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        print("FAIL  signoff excerpt  usage: signoff_excerpt.py RUN_FOLDER DATABASE OUTPUT_FOLDER [SOURCE...]")
        sys.exit(1)
    main(*sys.argv[1:])
