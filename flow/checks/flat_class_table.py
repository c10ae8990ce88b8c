# RST table of the flat class reports, by mode, corner and class
import argparse
import re
import sys

SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
MODES = {"func": "Functional mode", "shift": "Scan shift mode"}

# The specification's known risks, by the class that carries each
RISKS = {
    "stall distribution": "stall net across the full width",
    "ingress": "960-bit bus, into the north row",
    "pixel feedthrough": "960-bit bus, through the north row",
    "ring turn east": "hold on the links, across the row channel",
    "neighbour links": "hold on the neighbour links",
    "multiplier stages": "multipliers on the Vt mix, SLVT {share}",
}

TABLE_HEADER = re.compile(
    r"^class\s+setup paths\s+worst setup \(ps\)\s+setup endpoint\s+hold paths\s+worst hold \(ps\)\s+hold endpoint$"
)
SECTION = re.compile(r"^(setup|hold) of (.+), worst endpoints$")
ENDPOINT = re.compile(r"^\s+-?\d+\.\d+  \S+  from \S+$")
SHARE = re.compile(r"^slvt share of multiplier stages: (\d+) SLVT of (\d+) cells, (\d+\.\d+)%$")


def fail(message):
    print(f"flat class table: FAIL ({message})")
    sys.exit(1)


def slack(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: slack {text} is not a number")


def read_report(path):
    """Title, inputs, class rows, SLVT share, faults and verdict of one report."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError:
        fail(f"report {path} is missing")
    if not lines:
        fail(f"report {path} is empty")
    title = re.match(r"^flat classes (func|shift) (SS|FF)$", lines[0])
    if not title:
        fail(f"{path}:1: not a flat class report")
    report = {"mode": title.group(1), "corner": title.group(2), "inputs": {}, "classes": {}, "order": [],
              "share": None, "faults": [], "verdict": None}
    state = "inputs"
    for number, line in enumerate(lines[1:], start=2):
        where = f"{path}:{number}"
        if report["verdict"]:
            fail(f"{where}: line after the verdict")
        if state == "inputs":
            field = re.match(r"^(netlists|parasitics|constraints|class list): (.+)$", line)
            if field:
                report["inputs"][field.group(1)] = field.group(2)
            elif line == "":
                state = "header"
            else:
                fail(f"{where}: unparsed line: {line}")
        elif state == "header":
            if not TABLE_HEADER.match(line):
                fail(f"{where}: no class table header: {line}")
            state = "table"
        elif state == "table":
            if line == "":
                state = "sections"
                continue
            cells = re.split(r"\s{2,}", line.strip())
            if len(cells) != 7 or not cells[1].isdigit() or not cells[4].isdigit():
                fail(f"{where}: unparsed class row: {line}")
            name = cells[0]
            report["order"].append(name)
            report["classes"][name] = {
                "setup paths": int(cells[1]), "setup": slack(cells[2], where), "setup endpoint": cells[3],
                "hold paths": int(cells[4]), "hold": slack(cells[5], where), "hold endpoint": cells[6],
            }
        elif state == "sections":
            share = SHARE.match(line)
            if line == "" or SECTION.match(line) or ENDPOINT.match(line):
                continue
            if share:
                report["share"] = (int(share.group(1)), int(share.group(2)), share.group(3))
            elif line.startswith("FAIL: "):
                report["faults"].append(line)
            elif re.match(rf"^flat classes {report['mode']} {report['corner']}: (PASS|FAIL) \(.+\)$", line):
                report["verdict"] = line
            else:
                fail(f"{where}: unparsed line: {line}")
    for field in ("netlists", "parasitics", "constraints", "class list"):
        if field not in report["inputs"]:
            fail(f"{path}: no {field} line")
    if not report["order"]:
        fail(f"{path}: no class rows")
    if report["share"] is None:
        fail(f"{path}: no SLVT share of the multiplier stages")
    if report["verdict"] is None:
        fail(f"{path}: no verdict, the session stopped early")
    return report


def figure(value):
    if value is None:
        return "none"
    text = f"{value:.1f}"
    return f"**{text}**" if value < 0 else text


def paths(reports, mode, name):
    counts = {(check, corner): reports[(mode, corner)]["classes"][name][f"{check} paths"]
              for check in ("setup", "hold") for corner in ("SS", "FF")}
    if len(set(counts.values())) == 1:
        return f"{counts[('setup', 'SS')]:,}"
    return f"{counts[('setup', 'SS')]:,} setup, {counts[('hold', 'SS')]:,} hold"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--run", required=True, help="run that made the databases")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.run.strip():
        fail("no run name given, set --run")

    reports = {}
    for path in args.reports:
        report = read_report(path)
        session = (report["mode"], report["corner"])
        if session in reports:
            fail(f"two reports for {' '.join(session)}")
        reports[session] = report
    missing = [" ".join(session) for session in SESSIONS if session not in reports]
    if missing:
        fail(f"no report for {', '.join(missing)}")

    # The four sessions must share their inputs and classes
    first = reports[SESSIONS[0]]
    for session in SESSIONS[1:]:
        report = reports[session]
        for field in ("netlists", "parasitics", "class list"):
            if report["inputs"][field] != first["inputs"][field]:
                fail(f"{' '.join(session)} has other {field} than {' '.join(SESSIONS[0])}")
        if report["order"] != first["order"]:
            fail(f"{' '.join(session)} has other classes than {' '.join(SESSIONS[0])}")
        if report["share"] != first["share"]:
            fail(f"{' '.join(session)} gives another SLVT share than {' '.join(SESSIONS[0])}")
    for name in RISKS:
        if name not in first["order"]:
            fail(f"no class {name} for its known risk")
    slvt, cells, percent = first["share"]

    lines = [
        ".. Generated by flow/checks/flat_class_table.py from the reports of make check-flat-classes.",
        "   Do not edit by hand.",
        "",
        "Flat timing by path class",
        "=========================",
        "",
        f"Run: {args.run.strip()}",
        "",
        "The flat cluster was timed in OpenSTA with the tile netlist in all 16",
        "tiles, the extracted parasitics of both levels, propagated clocks and the",
        "top's constraints for each mode, one session for each mode and corner",
        "(``make check-flat-classes``). The classes are those of",
        f"``{first['inputs']['class list']}``, where a path belongs to the first line",
        "that holds both its ends. A class's paths are the endpoints that it",
        "reaches, each with its worst path in the class, and the slack is the worst",
        "of them, in ps. A negative slack is in bold. The last column names the",
        "specification's known risk (Known risks) that a class carries.",
        "",
        "The sessions read these files, each given with the first 16 digits of its",
        "SHA-256 digest:",
        "",
        f"- netlists {first['inputs']['netlists']};",
        f"- parasitics {first['inputs']['parasitics']}.",
        "",
    ]
    for mode in ("func", "shift"):
        title = MODES[mode]
        lines += [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", "",
                  "   * - class", "     - paths", "     - setup SS", "     - setup FF", "     - hold SS",
                  "     - hold FF", "     - known risk"]
        for name in first["order"]:
            ss = reports[(mode, "SS")]["classes"][name]
            ff = reports[(mode, "FF")]["classes"][name]
            risk = RISKS.get(name, "").format(share=f"{percent}%")
            lines += [f"   * - {name}", f"     - {paths(reports, mode, name)}", f"     - {figure(ss['setup'])}",
                      f"     - {figure(ff['setup'])}", f"     - {figure(ss['hold'])}", f"     - {figure(ff['hold'])}",
                      f"     - {risk}".rstrip()]
        lines.append("")

    lines += [
        "Multiplier cells",
        "----------------",
        "",
        "The multiplier stages are the three register stages of both filters' dot",
        "products. Their cells, the stage registers and the logic in their fan-in",
        f"cones, are {percent}% SLVT: {slvt:,} of {cells:,} cells in the 16 tiles.",
        "",
        "Verdicts",
        "--------",
        "",
        "::",
        "",
    ]
    for session in SESSIONS:
        report = reports[session]
        lines += [f"   {line}" for line in report["faults"]]
        lines.append(f"   {report['verdict']}")
    lines.append("")

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"flat class table: {args.out} from {len(SESSIONS)} reports")


main()
