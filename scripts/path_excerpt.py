#!/usr/bin/env python3
# Worst sign-off paths of each level

import argparse
import json
import re
import sys
from pathlib import Path

PATHS_SHOWN = 5
STAGES_SHOWN = 3
AGREEMENT_PS = 0.5


def fail(text):
    print(f"path excerpt: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def progress(text):
    print(f"path excerpt: {text}", file=sys.stderr)


def parse_paths(report, scale=1000.0):
    """Split a timing report into paths with their points and slack, in ps.

    Sign-off's reports are in ns (scale 1000); the flat timing's in ps (1)."""
    text = report.read_text()
    blocks = re.split(r"^Startpoint: ", text, flags=re.M)[1:]
    if not blocks:
        fail(f"{report} holds no path")
    paths = []
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].split(" (")[0].strip()
        end_match = re.search(r"^Endpoint: (\S+)", block, re.M)
        group_match = re.search(r"^Path Group: (.+)$", block, re.M)
        type_match = re.search(r"^Path Type: (\w+)", block, re.M)
        slack_match = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end_match and group_match and slack_match):
            fail(f"{report}: a path from {start} could not be read")
        points = []
        for line in lines:
            words = line.split()
            numbers = []
            while words and re.fullmatch(r"-?\d+(\.\d+)?", words[0]):
                numbers.append(float(words.pop(0)))
            if words and words[0] in ("v", "^"):
                words.pop(0)
            if not numbers or not words or "." not in line:
                continue
            delay = numbers[-2] if len(numbers) > 1 else 0.0
            points.append((delay * scale, numbers[-1] * scale, " ".join(words)))
        paths.append({
            "start": start,
            "end": end_match.group(1),
            "group": group_match.group(1).strip(),
            "slack": float(slack_match.group(1)) * scale,
            "type": type_match.group(1) if type_match else "",
            "points": points,
        })
    return paths


def data_stages(path):
    """Return the launch time and the stages between launch and arrival."""
    points = path["points"]
    arrival = next((i for i, p in enumerate(points) if p[2] == "data arrival time"), None)
    if arrival is None:
        fail(f"no data arrival in the path from {path['start']}")
    launch = None
    for i in range(arrival):
        description = points[i][2]
        if description == "input external delay" or description.startswith(path["start"] + "/"):
            launch = i
            break
    if launch is None:
        fail(f"no launch point in the path from {path['start']} to {path['end']}")
    if points[launch][2] != "input external delay":
        launch_time = points[launch][1]
        stages = points[launch + 1:arrival]
    else:
        launch_time = points[launch][1] - points[launch][0]
        stages = points[launch:arrival]
    return launch_time, points[arrival][1], stages


def capture_clock(path):
    """Return the capturing clock's arrival, or None where no clock captures."""
    points = path["points"]
    arrival = next(i for i, p in enumerate(points) if p[2] == "data arrival time")
    for i in range(arrival + 1, len(points)):
        if points[i][2] == "clock uncertainty":
            return points[i - 1][1]
    return None


def describe(stage):
    delay, time, description = stage
    name, _, cell = description.partition(" (")
    cell = cell.rstrip(")")
    if cell and cell not in ("in", "out"):
        return f"``{name}`` {cell} {delay:.1f}"
    return f"``{name}`` {delay:.1f}"


def excerpt(folder, mode, corner, kind, figure):
    report = folder / "timing" / mode / corner / f"{kind}.rpt"
    if not report.is_file():
        fail(f"missing {report}")
    paths = sorted(parse_paths(report), key=lambda path: path["slack"])
    if abs(paths[0]["slack"] - figure) > AGREEMENT_PS:
        fail(f"{report}: worst slack {paths[0]['slack']:.1f} ps, but the run's figure is {figure:.1f} ps")
    rows = []
    for path in paths[:PATHS_SHOWN]:
        launch, arrival, stages = data_stages(path)
        largest = sorted(stages, key=lambda stage: -stage[0])[:STAGES_SHOWN]
        capture = capture_clock(path)
        clocks = f"{launch:.1f} / {capture:.1f}" if capture is not None else f"{launch:.1f} / none"
        rows.append([
            f"{path['slack']:+.1f}",
            f"``{path['start']}``",
            f"``{path['end']}``",
            clocks,
            f"{arrival - launch:.1f}",
            "; ".join(describe(stage) for stage in largest),
        ])
    progress(f"{folder.name} {kind} {corner}: {len(paths)} paths read, worst {paths[0]['slack']:+.1f} ps")
    return report, rows


def flat_excerpt(label, report, kind):
    """The worst paths of one kind (max or min) in a flat timing report in ps."""
    if not report.is_file():
        fail(f"missing {report}")
    paths = sorted((path for path in parse_paths(report, 1.0) if path["type"] == kind), key=lambda path: path["slack"])
    if not paths:
        fail(f"{report} holds no {kind} path")
    rows = []
    for path in paths[:PATHS_SHOWN]:
        launch, arrival, stages = data_stages(path)
        largest = sorted(stages, key=lambda stage: -stage[0])[:STAGES_SHOWN]
        capture = capture_clock(path)
        clocks = f"{launch:.1f} / {capture:.1f}" if capture is not None else f"{launch:.1f} / none"
        rows.append([
            f"{path['slack']:+.1f}",
            f"``{path['start']}``",
            f"``{path['end']}``",
            clocks,
            f"{arrival - launch:.1f}",
            "; ".join(describe(stage) for stage in largest),
        ])
    progress(f"{label}: {len(paths)} {kind} paths read, worst {paths[0]['slack']:+.1f} ps")
    return rows


def table(rows):
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 7 22 22 11 8 30",
        "",
        "   * - slack (ps)",
        "     - start",
        "     - end",
        "     - clock at start / end (ps)",
        "     - data path (ps)",
        "     - largest stages (ps)",
    ]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Worst sign-off paths of each level")
    parser.add_argument("folders", nargs="+", type=Path, help="sign-off run folders, one for each level")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--commit", required=True, help="commit whose layouts the runs signed off")
    parser.add_argument("--flat", action="append", default=[],
                        help="TITLE=REPORT:max|min, a flat report in ps whose worst paths follow the levels")
    args = parser.parse_args()
    flats = []
    for entry in args.flat:
        title, _, rest = entry.partition("=")
        report, _, kind = rest.rpartition(":")
        if not title or not report or kind not in ("max", "min"):
            fail(f"--flat {entry}: give TITLE=REPORT:max or :min")
        flats.append((title, flat_excerpt(title, Path(report), kind)))

    # Read each run's verdict and figures.
    sections = []
    for folder in args.folders:
        summary = folder / "report.json"
        if not summary.is_file():
            fail(f"missing {summary}")
        report = json.loads(summary.read_text())
        figures = report.get("figures", {})
        wanted = [f"setup_slack_{args.mode}_SS_ns", f"hold_slack_{args.mode}_FF_ns"]
        if any(name not in figures for name in wanted):
            fail(f"{summary} lacks the figures {', '.join(wanted)}")
        progress(f"{report['name']}: {report['verdict']} in {folder}")

        # Take the worst setup paths at SS and hold paths at FF.
        setup_report, setup_rows = excerpt(folder, args.mode, "SS", "setup", figures[wanted[0]] * 1000)
        hold_report, hold_rows = excerpt(folder, args.mode, "FF", "hold", figures[wanted[1]] * 1000)
        sections.append((report, figures, folder, setup_rows, hold_rows))

    # Write the record.
    lines = [
        "Worst paths at sign-off",
        "=======================",
        "",
        f"These are the {PATHS_SHOWN} worst setup paths at the slow corner (SS) and hold",
        f"paths at the fast corner (FF) in {args.mode} mode of each level, as the last whole",
        "sign-off run of that level timed them on its extracted layout. The data path",
        "runs from the launching clock pin, or from the port with its external delay,",
        f"to the endpoint, and its {STAGES_SHOWN} largest stages show where the time goes.",
        "The clock columns give the launching and the capturing clock's arrival.",
        "A partition appears at the top as one cell, whose stage holds its own clock",
        "tree and clock-to-output delay. Shift mode and the typical corner are left",
        "out here. The record is written by ``scripts/path_excerpt.py`` from the runs'",
        "folders, so it can be made again on later runs.",
        "",
        f"The runs below signed off the layouts of commit {args.commit}.",
        "",
    ]
    for report, figures, folder, setup_rows, hold_rows in sections:
        name = report["name"]
        lines += [
            name,
            "-" * len(name),
            "",
            f"Run folder ``{folder}``, verdict {report['verdict']}, on a layout of"
            f" {figures.get('placed_cells', 0):,.0f} placed cells. Setup slack at SS"
            f" {figures[f'setup_slack_{args.mode}_SS_ns'] * 1000:+.1f} ps, hold slack at FF"
            f" {figures[f'hold_slack_{args.mode}_FF_ns'] * 1000:+.1f} ps.",
            "",
            "Setup at SS:",
            "",
            *table(setup_rows),
            "",
            "Hold at FF:",
            "",
            *table(hold_rows),
            "",
        ]
    if flats:
        lines += [
            "Flat timing",
            "-----------",
            "",
            "The top timed flat with its partitions on the same layouts, by the project's",
            "own checks: flat timing with every coupling capacitance counted once, and the",
            "crosstalk bound, which counts it twice for setup at SS and leaves it out for",
            "hold at FF. Their reports name each partition's cells by instance.",
            "",
        ]
        for title, rows in flats:
            lines += [f"{title}:", "", *table(rows), ""]
    args.out.write_text("\n".join(lines))
    progress(f"wrote {args.out}")


if __name__ == "__main__":
    main()
