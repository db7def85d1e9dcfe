#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import os
import re
import shutil
import subprocess
import sys
import textwrap

CORNERS = [("slow", "SS"), ("typical", "TT"), ("fast", "FF")]
MODES = ["func", "shift"]
SESSIONS = [(corner, mode) for corner, _ in CORNERS for mode in MODES]
CORNER_NAME = dict(CORNERS)
CLASSES = [
    ("macro_input", "SRAM and register-file inputs"),
    ("macro_output", "registers behind SRAM outputs"),
    ("fifo_read", "FIFO read ports"),
    ("gate_enable", "clock gate enables"),
    ("scan", "scan chains and lockup latches"),
    ("crossing", "crossings"),
    ("other", "other paths"),
]
CLASS_NAME = dict(CLASSES)

NUMBER = r"-?\d+(?:\.\d+)?"
SLACK = rf"(?:{NUMBER}|-)"
FIELD = r"[^\t]+"
RECORDS = {
    "session": [r"slow|typical|fast", r"func|shift", FIELD, FIELD],
    "cells": [r"\d+", NUMBER],
    "hold": [r"\d+", NUMBER],
    "delay": [r"\d+", NUMBER],
    "worst": [NUMBER, FIELD, r"\d+", r"\d+"],
    "spares": [r"\d+", NUMBER, r"\d+"],
    "gates": [r"\d+", r"\d+"],
    "class": ["|".join(name for name, _ in CLASSES), r"\d+", SLACK, FIELD],
    "cell": [FIELD, FIELD, NUMBER, r"hold|delay", SLACK, SLACK, FIELD, SLACK,
             "|".join(name for name, _ in CLASSES), r"\d+"],
    "end": [r"\d+", r"\d+"],
}


class ReportError(Exception):
    pass


def session_file(directory, corner, mode):
    return os.path.join(directory, f"hold_{corner}_{mode}.tsv")


def number(text):
    return None if text == "-" else float(text)


# SESSION RECORDS
# Every line must be one of the records that the timing session writes.
def read_session(path, corner, mode):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ReportError(f"{path} is missing or empty")
    session = {"classes": {}, "hold_cells": {}}
    with open(path) as records:
        for line_number, line in enumerate(records, 1):
            fields = line.rstrip("\n").split("\t")
            patterns = RECORDS.get(fields[0])
            if patterns is None or len(fields) != len(patterns) + 1 or not all(
                    re.fullmatch(pattern, field) for pattern, field in zip(patterns, fields[1:])):
                raise ReportError(f"{path} line {line_number} cannot be read: {line.rstrip()}")
            kind, values = fields[0], fields[1:]
            if kind == "session":
                if values[:2] != [corner, mode]:
                    raise ReportError(f"{path} holds {values[0]}, {values[1]}, not {corner}, {mode}")
                session["def"], session["spef"] = values[2], values[3]
            elif kind in ("cells", "hold", "delay"):
                session[kind] = (int(values[0]), float(values[1]))
            elif kind == "worst":
                session["worst"] = (float(values[0]), values[1], int(values[2]), int(values[3]))
            elif kind == "spares":
                session["spares"] = (int(values[0]), float(values[1]))
                session["spare_faults"] = int(values[2])
            elif kind == "gates":
                session["gates"] = (int(values[0]), int(values[1]))
            elif kind == "class":
                session["classes"][values[0]] = (int(values[1]), number(values[2]), values[3])
            elif kind == "cell":
                name = values[0]
                if name in session["hold_cells"]:
                    raise ReportError(f"{path} line {line_number} repeats {name}")
                session["hold_cells"][name] = {
                    "master": values[1], "area": float(values[2]), "kind": values[3],
                    "through": number(values[4]), "delay": number(values[5]),
                    "endpoint": values[6], "endpoint_slack": number(values[7]),
                    "class": values[8], "reached": int(values[9]),
                }
            elif kind == "end":
                session["end"] = (int(values[0]), int(values[1]))
    for key in ("def", "cells", "hold", "delay", "worst", "spares", "gates", "end"):
        if key not in session:
            raise ReportError(f"{path} has no {key} record")
    missing = [name for name, _ in CLASSES if name not in session["classes"]]
    if missing:
        raise ReportError(f"{path} has no class record for {', '.join(missing)}")
    if session["end"][0] != len(session["hold_cells"]):
        raise ReportError(f"{path} ends at {session['end'][0]} cells but lists {len(session['hold_cells'])}")
    if session["hold"][0] + session["delay"][0] != len(session["hold_cells"]):
        raise ReportError(f"{path} counts {session['hold'][0] + session['delay'][0]} hold cells "
                          f"but lists {len(session['hold_cells'])}")
    return session


def read_sessions(directory):
    sessions = {key: read_session(session_file(directory, *key), *key) for key in SESSIONS}
    first = sessions[SESSIONS[0]]
    for key, session in sessions.items():
        for field in ("def", "cells", "hold", "delay", "spares"):
            if session[field] != first[field]:
                raise ReportError(f"{key[0]}, {key[1]} read {field} {session[field]}, "
                                  f"but {SESSIONS[0][0]}, {SESSIONS[0][1]} read {first[field]}")
        if set(session["hold_cells"]) != set(first["hold_cells"]):
            raise ReportError(f"{key[0]}, {key[1]} lists other hold cells than {SESSIONS[0][0]}, {SESSIONS[0][1]}")
    return sessions


# SETTING CORNER OF EACH CELL
# The session with the smallest hold slack through the cell once its own
# delay is taken off; that session's worst endpoint gives the class.
def assign(sessions):
    names = sorted(sessions[SESSIONS[0]]["hold_cells"])
    assigned = {}
    for name in names:
        best = None
        for key in SESSIONS:
            cell = sessions[key]["hold_cells"][name]
            if cell["through"] is None or cell["delay"] is None:
                continue
            without = cell["through"] - cell["delay"]
            if best is None or without < best[0]:
                best = (without, key)
        first = sessions[SESSIONS[0]]["hold_cells"][name]
        if best is None:
            assigned[name] = {"class": first["class"], "setter": None, "without": None,
                              "area": first["area"], "endpoint": first["endpoint"]}
        else:
            cell = sessions[best[1]]["hold_cells"][name]
            assigned[name] = {"class": cell["class"], "setter": best[1], "without": best[0],
                              "area": cell["area"], "endpoint": cell["endpoint"]}
    return assigned


# The checkout's commit, and any change to the files that the report reads.
READ_FILES = ["scripts/hold_report.tcl", "scripts/hold_report.py", "scripts/hold_report.mk",
              "scripts/check_load.tcl", "constraints", "crossings"]


def git_commit(root):
    try:
        commit = subprocess.run(["git", "-C", root, "rev-parse", "--short=7", "HEAD"],
                                check=True, capture_output=True, text=True).stdout.strip()
        changed = subprocess.run(["git", "-C", root, "status", "--porcelain", "--"] + READ_FILES,
                                 check=True, capture_output=True, text=True).stdout.split("\n")
    except (OSError, subprocess.CalledProcessError) as error:
        raise ReportError(f"the commit of {root} cannot be read: {error}")
    return commit, sorted(line[3:] for line in changed if line.strip())


def file_stamp(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    modified = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return f"sha256 {digest.hexdigest()[:16]}, written {modified:%Y-%m-%d %H:%M} UTC"


# Prose is wrapped, tables and headings are not.
def wrap(element):
    if "\n" in element or len(element) <= 110:
        return element
    if element.startswith("- "):
        return textwrap.fill(element, 110, initial_indent="", subsequent_indent="  ", break_on_hyphens=False)
    return textwrap.fill(element, 110, break_on_hyphens=False)


# A file in the build folder is named from there, since the folder moves.
def shown(path, build):
    absolute = os.path.abspath(path)
    if build and os.path.commonpath([absolute, os.path.abspath(build)]) == os.path.abspath(build):
        return f"``{os.path.relpath(absolute, build)}`` of the build folder"
    return f"``{path}``"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def slack_text(value):
    return "no check" if value is None else f"{value:+.1f}"


def session_label(key):
    return f"{CORNER_NAME[key[0]]} {key[1]}"


# DOCUMENT
def write_document(path, sessions, assigned, limit, commit, layout, crossings, build, design):
    first = sessions[SESSIONS[0]]
    cell_count, cell_area = first["cells"]
    hold_count, hold_area = first["hold"]
    delay_count, delay_area = first["delay"]
    total_area = hold_area + delay_area
    share = 100.0 * total_area / cell_area
    spef_files = sorted({session["spef"] for session in sessions.values()})

    out = []
    out.append(".. Generated by scripts/hold_report.py (make hold-report) from the routed layout.")
    out.append("   Edits are lost when it runs again.")
    out.append("")
    out.append("Hold buffers by corner")
    out.append("======================")
    out.append("")
    out.append(f"The routed ``{design}`` layout holds {hold_count:,} hold buffers and {delay_count:,} "
               f"delay cells, {total_area:.1f} um2 of {cell_area:,.1f} um2 of standard cells "
               f"({share:.2f}%), against the specification's budget of {limit:.0f}% at every corner. "
               "The hold buffers are the cells that the hold repair names hold<n>, and the delay cells "
               "are every HB cell. Macros, taps, end caps, fill and decap are left out of the area. "
               "The layout is one for every corner, so the share is the same at each, while the "
               "slack is not.")
    out.append("")
    spare_count, spare_area = first["spares"]
    if spare_count:
        out.append(f"The layout also holds {spare_count:,} spare cells ({spare_area:.1f} um2), which are left out of "
                   "the standard-cell area. Every session found each of them with its inputs on tie cells, no "
                   "load on its outputs and no clock.")
        out.append("")
    commit, changed = commit
    out.append(f"This report was generated at commit {commit} from {layout}.")
    if changed:
        out.append(f"The checkout had uncommitted changes to {', '.join(changed)}.")
    out.append("The files read were:")
    out.append("")
    out.append(f"- layout {shown(first['def'], build)} ({file_stamp(first['def'])})")
    for spef in spef_files:
        out.append(f"- extraction {shown(spef, build)} ({file_stamp(spef)})")
    out.append(f"- crossings list ``{crossings}``")
    out.append("")
    digests = {file_stamp(spef).split(",")[0] for spef in spef_files}
    if len(spef_files) > 1 and len(digests) == 1:
        out.append("The extractions of the corners are the same, because the kit has one set of extraction rules.")
        out.append("")
    out.append("Each corner and mode was timed in a session of its own, with that corner's cell views, "
               "the mode's constraints as after the clock tree, propagated clocks and the derates of the "
               "constraints.")
    out.append("")

    out.append("Budget and worst slack")
    out.append("----------------------")
    out.append("")
    rows = []
    for key in SESSIONS:
        worst, endpoint, failing, endpoints = sessions[key]["worst"]
        rows.append([CORNER_NAME[key[0]], key[1], f"{hold_count:,}", f"{delay_count:,}", f"{total_area:.1f}",
                     f"{share:.2f}%", f"{worst:+.1f}", f"``{endpoint}``", f"{failing}", f"{endpoints:,}"])
    out.append(table(["corner", "mode", "hold buffers", "delay cells", "area (um2)", "share",
                      "worst hold slack (ps)", "at", "below 0", "endpoints"], rows))
    out.append("")

    out.append("Buffers by endpoint class")
    out.append("-------------------------")
    out.append("")
    out.append("Each column under a corner and mode counts the buffers that it sets, as the method "
               "below defines. A buffer with no timed hold path through it in any session is counted "
               "as untimed.")
    out.append("")
    rows = []
    totals = {key: 0 for key in SESSIONS}
    untimed_total = 0
    for name, title in CLASSES:
        members = [cell for cell in assigned.values() if cell["class"] == name]
        area = sum(cell["area"] for cell in members)
        least = min((cell["without"] for cell in members if cell["without"] is not None), default=None)
        row = [title, f"{len(members):,}", f"{area:.1f}", f"{100.0 * area / cell_area:.2f}%",
               "none" if least is None else f"{least:+.1f}"]
        for key in SESSIONS:
            count = sum(1 for cell in members if cell["setter"] == key)
            totals[key] += count
            row.append(f"{count:,}")
        untimed = sum(1 for cell in members if cell["setter"] is None)
        untimed_total += untimed
        row.append(f"{untimed:,}")
        rows.append(row)
    least = min((cell["without"] for cell in assigned.values() if cell["without"] is not None), default=None)
    rows.append(["all", f"{len(assigned):,}", f"{total_area:.1f}", f"{share:.2f}%",
                 "none" if least is None else f"{least:+.1f}"]
                + [f"{totals[key]:,}" for key in SESSIONS] + [f"{untimed_total:,}"])
    out.append(table(["class", "buffers", "area (um2)", "share", "least without (ps)"]
                     + [session_label(key) for key in SESSIONS] + ["untimed"], rows))
    out.append("")
    by_corner = []
    for corner, label in reversed(CORNERS):
        count = sum(totals[key] for key in SESSIONS if key[0] == corner)
        by_corner.append(f"{count:,} {'are set ' if not by_corner else ''}at {label}")
    out.append(f"Of the {len(assigned):,} buffers, {by_corner[0]}, {by_corner[1]} and {by_corner[2]}, and "
               f"{untimed_total:,} have no timed hold path in any session. The column \"least without\" gives "
               "the smallest slack of a class's buffers in their setting sessions with each buffer's own delay "
               "taken off.")
    untimed = sorted((name, cell) for name, cell in assigned.items() if cell["setter"] is None)
    if 0 < len(untimed) <= 12:
        listed = ", ".join(f"``{name}`` (to ``{cell['endpoint']}``)" for name, cell in untimed)
        out.append(f"The untimed buffers are {listed}.")
    out.append("")

    out.append("Worst hold slack by class")
    out.append("-------------------------")
    out.append("")
    out.append("The slack is the worst of every timed hold endpoint in the class, buffered or not, in ps. "
               "The last column gives the endpoint of the worst of these figures.")
    out.append("")
    rows = []
    for name, title in CLASSES:
        row = [title]
        worst = None
        for key in SESSIONS:
            count, slack, endpoint = sessions[key]["classes"][name]
            row.append(slack_text(slack))
            if slack is not None and (worst is None or slack < worst[0]):
                worst = (slack, endpoint, key)
        row.append("none" if worst is None else f"``{worst[1]}`` ({session_label(worst[2])})")
        rows.append(row)
    out.append(table(["class"] + [session_label(key) for key in SESSIONS] + ["worst endpoint"], rows))
    out.append("")
    rows = []
    for name, title in CLASSES:
        rows.append([title] + [f"{sessions[key]['classes'][name][0]:,}" for key in SESSIONS])
    out.append("The timed hold endpoints of each class are:")
    out.append("")
    out.append(table(["class"] + [session_label(key) for key in SESSIONS], rows))
    out.append("")

    unreached = max(session["end"][1] for session in sessions.values())
    fanout = sorted(((cell["reached"], name) for name, cell in first["hold_cells"].items()), reverse=True)
    out.append("Method")
    out.append("------")
    out.append("")
    out.append("- Every hold endpoint gets its worst hold path in each session. Its class is the first "
               "that fits, in this order: scan (an SI or SE pin, a lockup latch or a scan output port), "
               "clock gate enable (the ENA pin of an integrated clock gate, whose latch takes it while the "
               "clock is low), crossing (a capturing register of the crossings list, which holds the synchronizer "
               "first stages and qualified words of the sign-off configuration's crossing entries), "
               "FIFO read port (the read address or read enable of a tap FIFO's register file, or a "
               "register whose worst hold path starts at one), SRAM or register-file input (any other "
               "macro input), register behind an SRAM output (a register whose worst hold path starts "
               "at another macro), and other.")
    out.append("- A buffer serves the endpoints that its fan-out reaches through cells that hold no state, "
               "up to register, latch, clock-gate and macro input pins and output ports. In each session "
               "its endpoint is the reached endpoint with the smallest hold slack.")
    out.append("- The setting session of a buffer is the one in which the worst hold slack through its output, "
               "less its own delay on that path's transition (arrival at Y less arrival at A), is smallest. "
               "Its class is that of its endpoint in the setting session.")
    out.append("- A buffer that no session times is classed by the most common class among the pins it reaches, "
               "each taken by its pin alone.")
    out.append("")
    out.append("The slack without a buffer is an estimate. It takes off the buffer's own delay only, and not the "
               "change in load and slew at its driver, so a buffer in a chain is judged as if the rest of the "
               "chain stayed. A register's class follows its worst hold path in the session, so it can differ "
               "between modes.")
    reach_text = "every buffer reaches at least one endpoint" if unreached == 0 else \
        f"{unreached:,} buffers reach no endpoint and are classed as other paths"
    out.append(f"The largest fan-out that one buffer reaches is {fanout[0][0]:,} pins (``{fanout[0][1]}``), "
               f"and {reach_text}.")
    out.append("")
    gate_count = first["gates"][0]
    blocked = [key for key in SESSIONS if sessions[key]["gates"][1] < sessions[key]["gates"][0]]
    if gate_count:
        if blocked:
            sessions_text = ", ".join(f"{session_label(key)} ({sessions[key]['gates'][1]} passing)" for key in blocked)
            out.append(f"The layout holds {gate_count:,} clock gates. Not every gate passed a rising edge in "
                       f"{sessions_text}, so hold to the sinks behind the others is not in those sessions' figures.")
        else:
            out.append(f"The layout holds {gate_count:,} clock gates, and each passed a rising edge to its sinks in "
                       "every session, shift included, so the sinks behind them are timed here. OpenSTA passes no "
                       "edge through a gate whose test enable is held at 1, as scan_en is in shift, so a shift "
                       "session in OpenSTA leaves those sinks untimed.")
        out.append("")
    out.append("The SRAM and register-file views are typical only, so every slack to or from a macro pin rests "
               "on the typical view with the constraints' doubled derate and is an estimate at SS and FF. "
               "The slack figures are this report's own sessions, not the sign-off command's, which "
               "judges hold.")
    out.append("")

    text = "\n".join(wrap(element) for element in out) + "\n"
    directory = os.path.dirname(os.path.abspath(path))
    os.makedirs(directory, exist_ok=True)
    with open(path + ".new", "w") as document:
        document.write(text)
    os.replace(path + ".new", path)
    return share


def report(arguments):
    sessions = read_sessions(arguments.sessions)
    faults = {key: session["spare_faults"] for key, session in sessions.items() if session["spare_faults"]}
    if faults:
        listed = ", ".join(f"{session_label(key)} {count}" for key, count in faults.items())
        print(f"HOLD REPORT FAIL: spare cells with an input off a tie cell, a load or a clock ({listed}); "
              f"the session logs name them")
        return 1
    assigned = assign(sessions)
    commit = (arguments.commit, []) if arguments.commit else git_commit(arguments.root)
    share = write_document(arguments.out, sessions, assigned, arguments.limit, commit, arguments.layout,
                           arguments.crossings, arguments.build, arguments.design)
    if share > arguments.limit:
        print(f"HOLD REPORT FAIL: hold buffers and delay cells take {share:.2f}% of standard-cell area, "
              f"over {arguments.limit:.1f}% ({arguments.out})")
        return 1
    worst = min(sessions[key]["worst"][0] for key in SESSIONS)
    print(f"HOLD REPORT PASS: {share:.2f}% of standard-cell area (limit {arguments.limit:.1f}%), "
          f"worst hold slack {worst:+.1f} ps, {len(assigned)} cells classed ({arguments.out})")
    return 0


# SELFTEST
# Each damaged copy of the real session records must stop the report.
def selftest(arguments):
    cases = []

    def damage(label, edit, expected_status, expected_text):
        work = os.path.join(arguments.work, label)
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        for key in SESSIONS:
            shutil.copy(session_file(arguments.sessions, *key), work)
        edit(work)
        cases.append((label, work, expected_status, expected_text))

    def remove_one(work):
        os.remove(session_file(work, "typical", "shift"))

    def garble_one(work):
        path = session_file(work, "fast", "func")
        with open(path) as records:
            lines = records.readlines()
        for index, line in enumerate(lines):
            if line.startswith("cell\t"):
                lines[index] = line.replace("\t", " ", 2)
                break
        with open(path, "w") as records:
            records.writelines(lines)

    def drop_gate_class(work):
        path = session_file(work, "slow", "func")
        with open(path) as records:
            lines = [line for line in records if not line.startswith("class\tgate_enable\t")]
        with open(path, "w") as records:
            records.writelines(lines)

    # The hold cells together take 6.5% of the standard-cell area.
    def inflate(work):
        for key in SESSIONS:
            path = session_file(work, *key)
            with open(path) as records:
                lines = records.readlines()
            cell_area = next(float(line.split("\t")[2]) for line in lines if line.startswith("cells\t"))
            count = sum(1 for line in lines if line.startswith("cell\t"))
            delay_area = next(float(line.split("\t")[2]) for line in lines if line.startswith("delay\t"))
            hold_area = 0.065 * cell_area - delay_area
            edited = []
            for line in lines:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "hold":
                    fields[2] = f"{hold_area:.4f}"
                elif fields[0] == "cell":
                    fields[3] = f"{0.065 * cell_area / count:.4f}"
                edited.append("\t".join(fields) + "\n")
            with open(path, "w") as records:
                records.writelines(edited)

    # One spare cell of one session has a load or a clock.
    def spare_fault(work):
        path = session_file(work, "fast", "shift")
        with open(path) as records:
            lines = [line if not line.startswith("spares\t") else
                     "\t".join(line.rstrip("\n").split("\t")[:3] + ["1"]) + "\n" for line in records]
        with open(path, "w") as records:
            records.writelines(lines)

    damage("missing", remove_one, 2, "is missing or empty")
    damage("garbled", garble_one, 2, "cannot be read")
    damage("no gate class", drop_gate_class, 2, "no class record for gate_enable")
    damage("over", inflate, 1, "HOLD REPORT FAIL")
    damage("spare fault", spare_fault, 1, "HOLD REPORT FAIL: spare cells")

    failed = 0
    for label, work, expected_status, expected_text in cases:
        command = [sys.executable, os.path.abspath(__file__), "report", "--sessions", work,
                   "--out", os.path.join(work, "hold_buffers.rst"), "--limit", str(arguments.limit),
                   "--commit", "selftest", "--layout", "a damaged copy", "--crossings", "none",
                   "--root", arguments.root]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        if result.returncode == expected_status and expected_text in output:
            print(f"hold_report selftest: {label}: exit {result.returncode} as expected")
        else:
            failed += 1
            print(f"hold_report selftest: {label}: exit {result.returncode}, expected {expected_status} "
                  f"with '{expected_text}'")
            print(output.rstrip())
    if failed:
        print(f"HOLD REPORT SELFTEST FAIL: {failed} of {len(cases)} damaged inputs not caught")
        return 1
    print(f"HOLD REPORT SELFTEST PASS: {len(cases)} damaged inputs caught")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("report", "selftest"):
        command = commands.add_parser(name)
        command.add_argument("--sessions", required=True)
        command.add_argument("--limit", type=float, default=6.0)
        command.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
        if name == "report":
            command.add_argument("--out", required=True)
            command.add_argument("--layout", required=True)
            command.add_argument("--crossings", required=True)
            command.add_argument("--commit", default="")
            command.add_argument("--build", default="")
            command.add_argument("--design", default="whitethroat")
        else:
            command.add_argument("--work", required=True)
    arguments = parser.parse_args()
    try:
        return report(arguments) if arguments.command == "report" else selftest(arguments)
    except ReportError as error:
        print(f"HOLD REPORT ERROR: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
