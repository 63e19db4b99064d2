#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import namedtuple
from decimal import Decimal
from pathlib import Path

LEVELS = ("kimbolton", "lane_pair")
FLAT_SESSIONS = ("func slow", "func fast", "bist slow", "bist fast", "scan slow", "scan fast")
FROZEN_FIGURES = ("nets_rerouted", "cells_added", "cells_removed", "cells_moved", "cells_resized")
NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"

# A figure's place (path, pin or cell) is compared between the releases, so
# that the change column can say when the worst case moved.
Figure = namedtuple("Figure", "number unit text place")


class Missing(Exception):
    pass


def literal(name):
    return f"``{name}``"


def path_text(path):
    return " to ".join(literal(end) for end in path.split(" to "))


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        raise Missing(f"{path} cannot be read ({error.strerror})")


# SIGN-OFF REPORTS
def load_report(folder, level):
    path = folder / level / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Missing(f"{path} is not JSON ({error})")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise Missing(f"{path} has no checks")
    return path, report


def section(source, name):
    path, report = source
    check = report["checks"].get(name)
    if not isinstance(check, dict):
        raise Missing(f"{path} has no {name} check")
    if check.get("status") == "n/a" or name in report.get("not_run", []):
        raise Missing(f"{path}: the {name} check did not run")
    if not check.get("items"):
        raise Missing(f"{path}: the {name} check has no items")
    return check


# Items are named KIND/MODE/CORNER, and port skew adds the clock. Of equal
# figures the first in the report is kept.
def worst_item(source, check_name, kind, pattern, largest=False):
    found = []
    for item in section(source, check_name)["items"]:
        name = item.get("name", "")
        if not name.startswith(kind + "/"):
            continue
        match = re.fullmatch(pattern, item.get("text", ""))
        if not match:
            raise Missing(f"{source[0]}: item {name} reads '{item.get('text', '')}'")
        found.append((Decimal(match[1]), name.split("/")[1:], match))
    if not found:
        raise Missing(f"{source[0]}: the {check_name} check has no {kind} item")
    pick = max if largest else min
    return pick(found, key=lambda entry: entry[0])


def named_item(source, check_name, name, pattern):
    for item in section(source, check_name)["items"]:
        if item.get("name") == name:
            match = re.fullmatch(pattern, item.get("text", ""))
            if not match:
                raise Missing(f"{source[0]}: item {name} reads '{item.get('text', '')}'")
            return match
    raise Missing(f"{source[0]}: the {check_name} check has no item {name}")


def slack(source, kind):
    value, (mode, corner), match = worst_item(source, "slack", kind, rf"({NUMBER}) ns \(at least {NUMBER}\), (.+ to .+)")
    place = f"{mode} {corner}, {path_text(match[2])}"
    return Figure(value, "ns", f"{match[1]} ns, {place}", place)


def port_skew(source):
    pattern = rf"({NUMBER}) ns \(at most ({NUMBER})\), (\S+) at {NUMBER}, mean {NUMBER}; \d+ of \d+ port registers over"
    value, where, match = worst_item(source, "clocks", "port_skew", pattern, largest=True)
    place = f"{' '.join(where)}, {literal(match[3])}"
    return Figure(value, "ns", f"{match[1]} ns (at most {match[2]}), {place}", place)


def clock_slew(source):
    pattern = rf"({NUMBER}) ps \(at most ({NUMBER})\), (\S+); \d+ of \d+ pins over"
    value, where, match = worst_item(source, "clocks", "slew", pattern, largest=True)
    place = f"{' '.join(where)}, {literal(match[3])}"
    return Figure(value, "ps", f"{match[1]} ps (at most {match[2]}), {place}", place)


def ir_drop(source, net):
    pattern = rf"({NUMBER}) % \(at most {NUMBER}\), ({NUMBER}) mV at (\S+) \(.*\)"
    match = named_item(source, "ir", f"drop/{net}", pattern)
    place = literal(match[3])
    return Figure(Decimal(match[1]), "%", f"{match[1]} % ({match[2]} mV at {place})", place)


def power(source):
    pattern = rf"({NUMBER}) mW on the run (\S+), mode (\S+), corner (\S+)"
    match = named_item(source, "power", "total", pattern)
    place = f"{match[2]}, {match[3]}, {match[4]}"
    return Figure(Decimal(match[1]), "mW", f"{match[1]} mW ({place})", place)


def routing_figure(source, name, unit):
    figure = section(source, "routing").get("figures", {}).get(name)
    value = figure.get("value") if isinstance(figure, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise Missing(f"{source[0]}: the routing check gives no {name}")
    number = Decimal(str(value))
    return Figure(number, unit, f"{number:,} {unit}", None)


# The frozen check runs only where the configuration has a [frozen] table.
def frozen_figures(source):
    path, report = source
    check = report["checks"].get("frozen")
    if not isinstance(check, dict):
        raise Missing(f"{path} has no frozen check")
    if check.get("status") == "n/a" or "frozen" in report.get("not_run", []):
        reason = "; ".join(check.get("notes", [])) or "no reason given"
        return {name: Figure(None, "", f"not run ({reason})", None) for name in FROZEN_FIGURES}
    figures = {}
    for name in FROZEN_FIGURES:
        figure = check.get("figures", {}).get(name)
        value = figure.get("value") if isinstance(figure, dict) else None
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise Missing(f"{path}: the frozen check gives no {name}")
        note = "" if check.get("status") == "pass" else f" (the frozen check reads {check.get('status')})"
        figures[name] = Figure(Decimal(str(value)), "", f"{Decimal(str(value)):,}{note}", None)
    return figures


# OWN CHECK LOGS
def verdict_note(text, log, title):
    match = re.search(rf"^{title} (PASS|FAIL)(.*)$", text, re.M)
    if not match:
        raise Missing(f"{log} has no {title} PASS or FAIL line")
    return "" if match[1] == "PASS" else f" ({title} FAIL{match[2]})"


def first_path(report, expected):
    block = read_text(report).split("Startpoint: ")
    if len(block) < 2:
        raise Missing(f"{report} holds no path")
    lines = block[1].splitlines()
    start = lines[0].split()[0]
    arrival = next((index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    end = re.search(r"[\^v] (\S+) \(", lines[arrival - 1]) if arrival else None
    value = re.search(rf"^\s*({NUMBER})\s+slack \((?:MET|VIOLATED)\)", block[1], re.M)
    if not end or not value:
        raise Missing(f"{report}: the first path has no endpoint or slack")
    if Decimal(value[1]) != expected:
        raise Missing(f"{report}: the first path has {value[1]} ns, the log {expected} ns")
    return f"{start} to {end[1]}"


# The log names each session's work folder relative to the checkout that ran
# it, and that checkout's build folder holds this sign-off folder.
def flat_timing(folder):
    log = folder / "all" / "flat_timing.log"
    text = read_text(log)
    note = verdict_note(text, log, "FLAT TIMING")
    checkout = folder.parent.parent
    sessions = []
    for session in FLAT_SESSIONS:
        mode, corner = session.split()
        pattern = (rf"^{mode} +{corner} +setup +({NUMBER}) ns \(tns {NUMBER}\) +hold +({NUMBER}) ns \(tns {NUMBER}\) .*\n"
                   rf" +warnings: .*\(listed in (\S+)/warnings\.txt\)$")
        match = re.search(pattern, text, re.M)
        if not match:
            raise Missing(f"{log} has no figure line and work folder for {session}")
        work = Path(match[3]) if Path(match[3]).is_absolute() else checkout / match[3]
        sessions.append((session, Decimal(match[1]), Decimal(match[2]), work))

    figures = {}
    for kind, column in (("setup", 1), ("hold", 2)):
        session, *values, work = min(sessions, key=lambda entry: entry[column])
        worst = values[column - 1]
        path = first_path(work / f"{kind}.txt", worst)
        place = f"{session}, {path_text(path)}"
        figures[kind] = Figure(worst, "ns", f"{worst} ns, {place}{note}", place)
    return figures


def macro_slack(folder):
    log = folder / "all" / "macro_slack.log"
    text = read_text(log)
    note = verdict_note(text, log, "MACRO SLACK")
    rows = re.findall(r"^(\S+) +input +(\S+) ns \((\S+)\) +read +(\S+) ns \(to (\S+)\)$", text, re.M)
    if not rows:
        raise Missing(f"{log} has no macro line")
    worst = {}
    for macro, input_slack, input_pin, read_slack, read_end in rows:
        for kind, value, place in (("input", input_slack, literal(input_pin)),
                                   ("read", read_slack, f"{literal(macro)} to {literal(read_end)}")):
            if not re.fullmatch(NUMBER, value):
                raise Missing(f"{log}: {macro} has no {kind} path")
            if kind not in worst or Decimal(value) < worst[kind].number:
                worst[kind] = Figure(Decimal(value), "ns", f"{value} ns, {place}{note}", place)
    return worst, sorted(row[0] for row in rows)


# The chip's drop at each partition's pins adds to the drop inside it, and
# the sum is held to the specification's 3% per rail.
def ir_drop_sum(folder, net):
    log = folder / "all" / "targets.log"
    text = read_text(log)
    verdict_note(text, log, "TARGETS")
    pattern = (rf"^IR drop {net} sum +(\S+) cells +(PASS|FAIL) +({NUMBER})% at the pins \+ ({NUMBER})% inside"
               rf" = ({NUMBER})% on the workload, bound ({NUMBER})% on default activity")
    rows = re.findall(pattern, text, re.M)
    if not rows:
        raise Missing(f"{log} has no IR drop {net} sum line")
    instance, _, pins, inside, total, bound = max(rows, key=lambda row: Decimal(row[4]))
    failed = [literal(row[0]) for row in rows if row[1] == "FAIL"]
    note = f" (fails at {', '.join(failed)})" if failed else ""
    place = literal(instance)
    text = (f"{total} % on the workload at {place} ({pins} % at its pins and {inside} % inside), "
            f"{bound} % on default activity{note}")
    return Figure(Decimal(total), "%", text, place)


# SPARE CELLS
def spare_groups(cells_file):
    names = " ".join(line for line in read_text(cells_file).splitlines() if not line.startswith("#")).split()
    if not names:
        raise Missing(f"{cells_file} names no cell")
    groups = {}
    for name in names:
        match = re.fullmatch(r"(spare_(\d+))_(\w+)", name)
        if not match:
            raise Missing(f"{cells_file}: '{name}' is not a spare cell name")
        groups.setdefault((int(match[2]), match[1]), []).append(match[3])
    return [(group, kinds) for (_, group), kinds in sorted(groups.items())]


# ONE RELEASE
def release_figures(folder, problems, label):
    figures = {}

    def take(reader, *keys):
        try:
            values = reader()
        except Missing as error:
            problems.append(f"{label}: {error}")
            return
        if len(keys) == 1:
            figures[keys[0]] = values
        else:
            figures.update(zip(keys, values))

    sources = {}
    for level in LEVELS:
        try:
            sources[level] = load_report(folder, level)
        except Missing as error:
            problems.append(f"{label}: {error}")

    for level, source in sources.items():
        for kind in ("setup", "hold", "recovery", "removal", "output_setup", "output_hold"):
            take(lambda: slack(source, kind), (kind, level))
        take(lambda: port_skew(source), ("port_skew", level))
        take(lambda: clock_slew(source), ("clock_slew", level))
        for net in ("VDD", "VSS"):
            take(lambda: ir_drop(source, net), (f"ir_{net}", level))
        take(lambda: power(source), ("power", level))
        take(lambda: routing_figure(source, "wire_length_um", "um"), ("wire_length", level))
        take(lambda: routing_figure(source, "vias", "vias"), ("vias", level))
    if "kimbolton" in sources:
        take(lambda: frozen_figures(sources["kimbolton"]), "frozen")

    take(lambda: flat_timing(folder).values(), "flat_setup", "flat_hold")
    take(lambda: macro_slack(folder), "macro", "macro_names")
    for net in ("VDD", "VSS"):
        take(lambda: ir_drop_sum(folder, net), f"ir_sum_{net}")
    if "macro" in figures:
        figures["macro_input"] = figures["macro"]["input"]
        figures["macro_read"] = figures["macro"]["read"]
    return figures


# TABLE
def change(before, after):
    if before.number is None or after.number is None:
        return "not applicable"
    difference = after.number - before.number
    text = "0" if difference == 0 else f"{difference:+,f} {after.unit}"
    if before.place is not None and before.place != after.place:
        text += ", worst case moved"
    return text


def table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [("figure", "release 2.0 (before)", "release 2.1 (after)", "change")] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Release 2.1's figures against release 2.0's, as a table.")
    parser.add_argument("before", type=Path, help="build/signoff folder of release 2.0")
    parser.add_argument("after", type=Path, help="build/signoff folder of release 2.1")
    parser.add_argument("--cells", type=Path, help="the ECO's list of spare cells used")
    arguments = parser.parse_args()

    problems = []
    before = release_figures(arguments.before.absolute(), problems, "before")
    after = release_figures(arguments.after.absolute(), problems, "after")
    groups = None
    if arguments.cells:
        try:
            groups = spare_groups(arguments.cells)
        except Missing as error:
            problems.append(f"after: {error}")
    if "macro_names" in before and "macro_names" in after and before["macro_names"] != after["macro_names"]:
        problems.append("the two macro_slack.log files list other macros")
    if problems:
        for problem in dict.fromkeys(problems):
            print(f"ECO FIGURES FAIL {problem}")
        return 1

    # BOTH RELEASES
    rows = []
    labels = [("setup", "setup slack"), ("hold", "hold slack"), ("recovery", "recovery slack"),
              ("removal", "removal slack"), ("output_setup", "output setup slack"),
              ("output_hold", "output hold slack")]
    for key, label in labels:
        for level in LEVELS:
            rows.append((f"{label}, {level}", (key, level)))
    rows += [("flat setup slack, whole chip", "flat_setup"),
             ("flat hold slack, whole chip", "flat_hold"),
             ("macro input slack, whole chip", "macro_input"),
             ("macro read slack, whole chip", "macro_read")]
    labels = [("port_skew", "port skew"), ("clock_slew", "clock slew at register pins"),
              ("ir_VDD", "static IR drop VDD"), ("ir_VSS", "static IR drop VSS")]
    for key, label in labels:
        for level in LEVELS:
            rows.append((f"{label}, {level}", (key, level)))
    rows += [("static IR drop VDD, both levels summed", "ir_sum_VDD"),
             ("static IR drop VSS, both levels summed", "ir_sum_VSS")]
    labels = [("power", "power"), ("wire_length", "wire length"), ("vias", "vias")]
    for key, label in labels:
        for level in LEVELS:
            rows.append((f"{label}, {level}", (key, level)))
    cells = [(label, before[key].text, after[key].text, change(before[key], after[key])) for label, key in rows]

    # RELEASE 2.1 ONLY
    for name in FROZEN_FIGURES:
        label = name.replace("_", " ")
        cells.append((f"{label}, kimbolton", "not applicable", after["frozen"][name].text, "not applicable"))
    if groups is None:
        cells.append(("spare gates used", "not applicable", "not run (no list of cells given)", "not applicable"))
    else:
        count = sum(len(kinds) for _, kinds in groups)
        total = f"{count} in {len(groups)} group" + ("s" if len(groups) > 1 else "")
        cells.append(("spare gates used", "not applicable", total, "not applicable"))
        for group, kinds in groups:
            used = ", ".join(literal(kind) for kind in kinds)
            cells.append((f"spare gates used, {literal(group)}", "not applicable", used, "not applicable"))

    print(table(cells))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"ECO FIGURES FAIL {type(error).__name__}: {error}")
        sys.exit(1)
