#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
import tkinter
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class BudgetError(Exception):
    pass


# PORTS
def top_ports(level):
    design_file = os.path.join(ROOT, "design.json" if level == "kimbolton" else f"designs/{level}.json")
    with open(design_file) as handle:
        design = json.load(handle)
    top = design["top"]
    for name in design["files"]:
        text = open(os.path.join(ROOT, name)).read()
        match = re.search(r"\bmodule\s+%s\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);" % re.escape(top), text, re.S)
        if match:
            break
    else:
        raise BudgetError(f"no module {top} in the files of {design_file}")
    header = re.sub(r"//[^\n]*|/\*.*?\*/", "", match.group(1), flags=re.S)
    ports = []
    direction = None
    width = None
    for item in header.split(","):
        words = item.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            direction = words[0]
            bus = re.search(r"\[(\d+):(\d+)\]", item)
            width = (int(bus.group(1)), int(bus.group(2))) if bus else None
        name = words[-1]
        if width is None:
            ports.append((name, direction))
        else:
            high, low = width
            for bit in range(low, high + 1):
                ports.append((f"{name}[{bit}]", direction))
    return ports


# SDC
# The SDC of each mode is run in a Tcl interpreter whose timing commands only
# record what they are given, so the table follows the SDC's own logic.
class Recorder:
    def __init__(self, ports, mode):
        self.ports = dict(ports)
        self.mode = mode
        self.clocks = {}
        self.delays = []
        self.drivers = {}
        self.loads = {}
        self.bounds = []
        self.cases = {}
        self.tcl = tkinter.Tcl()
        for command in ("get_ports", "all_inputs", "all_outputs", "get_clocks", "all_clocks", "get_cells",
                        "get_pins", "get_name", "create_clock", "create_generated_clock", "set_input_delay",
                        "set_output_delay", "set_driving_cell", "set_load", "set_max_delay", "set_false_path",
                        "set_multicycle_path", "set_case_analysis", "set_clock_uncertainty", "set_timing_derate",
                        "at_mean_arrival"):
            self.tcl.createcommand(command, getattr(self, command))
        self.tcl.eval("rename source tcl_source")
        self.tcl.createcommand("source", self.source)

    def words(self, args):
        out = []
        for arg in args:
            out.extend(self.tcl.splitlist(arg))
        return out

    def options(self, args, flags, values):
        found = {}
        rest = []
        index = 0
        while index < len(args):
            arg = args[index]
            if arg in flags:
                found[arg] = True
            elif arg in values:
                found[arg] = args[index + 1]
                index += 1
            elif arg.startswith("-") and not re.match(r"-?\d", arg):
                raise BudgetError(f"{self.mode}: option {arg} is not read by the budget table")
            else:
                rest.append(arg)
            index += 1
        return found, rest

    def match(self, patterns, names):
        out = []
        for pattern in self.words(patterns):
            expression = "^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$"
            hits = [name for name in names if re.match(expression, name)]
            if not hits:
                raise BudgetError(f"{self.mode}: {pattern} matches no port or clock")
            out.extend(hits)
        return out

    # The partition SDC reads the sign-off command's helper for the mean clock
    # arrival. Only the clock it names matters here, so a stand-in returns it.
    def source(self, path):
        if path.startswith("/opt/signoff/"):
            return ""
        return self.tcl.call("tcl_source", path)

    def at_mean_arrival(self, clock):
        return f"-clock {clock}"

    def get_ports(self, *args):
        found, rest = self.options(list(args), {"-quiet"}, set())
        return self.tcl_list(self.match(rest, self.ports))

    def all_inputs(self):
        return self.tcl_list([name for name, direction in self.ports.items() if direction == "input"])

    def all_outputs(self):
        return self.tcl_list([name for name, direction in self.ports.items() if direction == "output"])

    def get_clocks(self, *args):
        return self.tcl_list(self.match(args, self.clocks))

    def all_clocks(self):
        return self.tcl_list(list(self.clocks))

    def get_cells(self, *args):
        found, rest = self.options(list(args), {"-hierarchical", "-quiet"}, set())
        return self.tcl_list(rest)

    def get_pins(self, *args):
        found, rest = self.options(list(args), set(), {"-of_objects", "-filter"})
        return self.tcl_list([f"{cell}/(output)" for cell in self.words([found["-of_objects"]])])

    def get_name(self, name):
        return name

    def tcl_list(self, items):
        return self.tcl.call("list", *items) if items else ""

    def create_clock(self, *args):
        found, rest = self.options(list(args), set(), {"-name", "-period", "-waveform"})
        sources = self.words(rest)
        name = found.get("-name", sources[0] if sources else None)
        self.clocks[name] = {"period": float(found["-period"]), "sources": sources, "generated": False}
        return ""

    def create_generated_clock(self, *args):
        found, rest = self.options(list(args), {"-combinational", "-invert"},
                                   {"-name", "-source", "-master_clock", "-divide_by", "-multiply_by"})
        master = found.get("-master_clock")
        source = self.words([found["-source"]])[0]
        if master is None:
            master = next(name for name, clock in self.clocks.items() if source in clock["sources"])
        period = self.clocks[master]["period"] * int(found.get("-divide_by", 1)) / int(found.get("-multiply_by", 1))
        self.clocks[found["-name"]] = {"period": period, "sources": self.words(rest), "generated": True,
                                       "master": master}
        return ""

    def port_delay(self, kind, args):
        found, rest = self.options(list(args), {"-max", "-min", "-add_delay", "-clock_fall", "-network_latency_included",
                                                "-source_latency_included"}, {"-clock", "-reference_pin"})
        value = float(rest[0])
        for port in self.words(rest[1:]):
            if port not in self.ports:
                raise BudgetError(f"{self.mode}: {kind} delay on {port}, which is not a port")
            ends = [end for end in ("-min", "-max") if end in found] or ["-min", "-max"]
            for end in ends:
                self.delays.append((kind, port, found["-clock"], end[1:], value, "-clock_fall" in found))
        return ""

    def set_input_delay(self, *args):
        return self.port_delay("input", args)

    def set_output_delay(self, *args):
        return self.port_delay("output", args)

    def set_driving_cell(self, *args):
        found, rest = self.options(list(args), set(), {"-lib_cell", "-pin"})
        for port in self.words(rest):
            self.drivers[port] = found["-lib_cell"]
        return ""

    def set_load(self, *args):
        found, rest = self.options(list(args), {"-pin_load", "-wire_load"}, set())
        for port in self.words(rest[1:]):
            self.loads[port] = float(rest[0])
        return ""

    def bound(self, kind, args, flags, values):
        found, rest = self.options(list(args), flags, values)
        self.bounds.append({"kind": kind, "value": rest[0] if rest else None,
                            "from": self.words([found["-from"]]) if "-from" in found else [],
                            "to": self.words([found["-to"]]) if "-to" in found else [],
                            "hold": "-hold" in found, "setup": "-setup" in found})
        return ""

    def set_max_delay(self, *args):
        return self.bound("max_delay", args, {"-ignore_clock_latency"}, {"-from", "-to"})

    def set_false_path(self, *args):
        return self.bound("false_path", args, {"-hold", "-setup"}, {"-from", "-to"})

    def set_multicycle_path(self, *args):
        return self.bound("multicycle", args, {"-hold", "-setup", "-start", "-end"}, {"-from", "-to"})

    def set_case_analysis(self, value, ports):
        for port in self.words([ports]):
            self.cases[port] = value
        return ""

    def set_clock_uncertainty(self, *args):
        return ""

    def set_timing_derate(self, *args):
        return ""


def read_modes(level):
    with open(os.path.join(ROOT, "signoff", f"{level}.toml"), "rb") as handle:
        configuration = tomllib.load(handle)
    modes = configuration.get("mode")
    if not modes:
        raise BudgetError(f"signoff/{level}.toml names no mode")
    return [(mode["name"], mode["sdc"]) for mode in modes]


def evaluate_sdc(level, ports):
    constraints = {}
    for mode, files in read_modes(level):
        recorder = Recorder(ports, mode)
        os.environ["SIGNOFF_MODE"] = mode
        saved = os.getcwd()
        os.chdir(ROOT)
        try:
            for name in files:
                recorder.tcl.eval(f"source {{{os.path.join(ROOT, name)}}}")
        except tkinter.TclError as error:
            raise BudgetError(f"{mode}: {error}")
        finally:
            os.chdir(saved)
        constraints[mode] = recorder
    return constraints


# PORT ROWS
def classify(recorder, port, direction):
    clocks = {name: clock for name, clock in recorder.clocks.items() if port in clock["sources"]}
    delays = [delay for delay in recorder.delays if delay[1] == port]
    bounds = [bound for bound in recorder.bounds if bound["kind"] == "max_delay"
              and (port in bound["from"] or port in bound["to"])]
    if port in recorder.cases:
        return "none", f"held at {recorder.cases[port]} by case analysis", delays
    if clocks:
        name, clock = next(iter(clocks.items()))
        if clock["generated"]:
            return name, f"forwarded clock, {clock['period']:g} ns", delays
        return name, f"clock pin, {clock['period']:g} ns", delays
    if delays:
        return ", ".join(sorted({delay[2] for delay in delays})), "", delays
    if bounds:
        return "none", f"asynchronous, set_max_delay {bounds[0]['value']} ns without a hold check", delays
    raise BudgetError(f"{recorder.mode}: port {port} has no clock, delay, bound or case analysis")


def delay_text(delays):
    if not delays:
        return "-"
    values = {delay[3]: delay[4] for delay in delays}
    kind = delays[0][0]
    return f"{kind} {values.get('min', 0):g}, {values.get('max', 0):g}"


# SIGN-OFF RUN
# Each mode and corner leaves sta.tsv. Its slack rows give the worst path of
# every endpoint (kind, check, flag, slack, endpoint, startpoint), and its sdc
# rows the port constraints as the timer read them.
SETUP_CHECKS = {"setup", "recovery", "output setup", "path delay", "max delay", "clock gating setup",
                "data check setup", "latch setup"}
HOLD_CHECKS = {"hold", "removal", "output hold", "min delay", "clock gating hold", "data check hold",
               "latch hold"}
CORNER_ORDER = ("slow", "typ", "fast")


def corner_key(name):
    prefix = name.split("_")[0]
    return (CORNER_ORDER.index(prefix) if prefix in CORNER_ORDER else len(CORNER_ORDER), name)


def read_table(path):
    slack = {}
    constraints = {"input": {}, "output": {}, "load": {}, "driver": {}}
    ports = set()
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                ports.add(fields[1])
            elif fields[0] == "slack":
                kind, check, value, endpoint, startpoint = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
                if check in SETUP_CHECKS:
                    side = "setup"
                elif check in HOLD_CHECKS:
                    side = "hold"
                else:
                    raise BudgetError(f"{path}: slack row of unknown check {check}")
                for port in (endpoint, startpoint):
                    key = (port, side)
                    if key not in slack or value < slack[key]:
                        slack[key] = value
            elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                kind = fields[1].split("_")[1]
                value = float(fields[2])
                clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
                end = "min" if "-min" in fields else "max"
                port = fields[-1].removeprefix("ports:")
                constraints[kind].setdefault(port, {})[end] = (clock, value)
            elif fields[0] == "sdc" and fields[1] == "set_load":
                constraints["load"][fields[-1].removeprefix("ports:")] = float(fields[-2]) / 1000.0
            elif fields[0] == "sdc" and fields[1] == "set_driving_cell":
                constraints["driver"][fields[-1].removeprefix("ports:")] = fields[fields.index("-lib_cell") + 1]
    if not ports:
        raise BudgetError(f"{path} lists no port")
    return slack, constraints, ports


def read_run(run, modes):
    report_file = os.path.join(run, "report.json")
    if not os.path.isfile(report_file):
        raise BudgetError(f"no report {report_file}")
    with open(report_file) as handle:
        report = json.load(handle)
    tables = {}
    for mode in modes:
        folder = os.path.join(run, "timing", mode)
        if not os.path.isdir(folder):
            raise BudgetError(f"the run has no timing of mode {mode} ({folder})")
        corners = sorted(os.listdir(folder), key=corner_key)
        if not corners:
            raise BudgetError(f"{folder} holds no corner")
        for corner in corners:
            table = os.path.join(folder, corner, "sta.tsv")
            if not os.path.isfile(table):
                raise BudgetError(f"no timing report {table}")
            tables[(mode, corner)] = read_table(table)
    return report, tables


# CROSS-CHECK
# The run must have timed the SDC that this script reads, port by port.
def compare(recorder, constraints, corner):
    where = f"{recorder.mode}/{corner}"
    expected = {"input": {}, "output": {}}
    for kind, port, clock, end, value, fall in recorder.delays:
        expected[kind].setdefault(port, {})[end] = (clock, value)
    for kind in ("input", "output"):
        for port in set(expected[kind]) | set(constraints[kind]):
            mine = expected[kind].get(port, {})
            theirs = constraints[kind].get(port, {})
            for end in set(mine) | set(theirs):
                if end not in mine or end not in theirs or mine[end][0] != theirs[end][0] \
                        or abs(mine[end][1] - theirs[end][1]) > 1e-4:
                    raise BudgetError(f"{where}: {kind} delay -{end} of {port} is {theirs.get(end)} in the run "
                                      f"and {mine.get(end)} in the SDC")
    for port, load in recorder.loads.items():
        if abs(constraints["load"].get(port, -1) - load) > 1e-6:
            raise BudgetError(f"{where}: load of {port} is {constraints['load'].get(port)} pF in the run, "
                              f"{load} pF in the SDC")
    for port, cell in recorder.drivers.items():
        if constraints["driver"].get(port) != cell:
            raise BudgetError(f"{where}: driver of {port} is {constraints['driver'].get(port)} in the run, "
                              f"{cell} in the SDC")


# TABLE
def hold_waived(recorder, port):
    return any(bound["kind"] == "false_path" and bound["hold"] and (port in bound["from"] or port in bound["to"])
               for bound in recorder.bounds)


def slack_text(values):
    return " / ".join("-" if value is None else f"{value:.3f}" for value in values)


def build_rows(level, ports, recorders, tables):
    rows = []
    clock_pins = {source for recorder in recorders.values() for clock in recorder.clocks.values()
                  if not clock["generated"] for source in clock["sources"]}
    for port, direction in ports:
        for mode, recorder in recorders.items():
            clock, reason, delays = classify(recorder, port, direction)
            corners = sorted((corner for table_mode, corner in tables if table_mode == mode), key=corner_key)
            timed = reason == "" or reason.startswith("asynchronous")

            # A clock pin of the functional modes meets only its clock mux in
            # scan, where case analysis selects clk, so no path starts there.
            unreached = all((port, side) not in tables[(mode, corner)][0]
                            for corner in corners for side in ("setup", "hold"))
            if timed and unreached and port in clock_pins:
                timed = False
                reason = "no data path, its clock mux selects clk"
            setup = []
            hold = []
            for corner in corners:
                slack, constraints, run_ports = tables[(mode, corner)]
                if port not in run_ports:
                    raise BudgetError(f"{mode}/{corner}: port {port} is not in the run")
                for side, values in (("setup", setup), ("hold", hold)):
                    value = slack.get((port, side))
                    needed = timed and not (side == "hold" and hold_waived(recorder, port))
                    if needed and value is None:
                        raise BudgetError(f"{mode}/{corner}: no {side} path found at port {port}")
                    values.append(value if needed else None)
            if direction == "input":
                electrical = recorder.drivers.get(port, "-")
            else:
                load = recorder.loads.get(port)
                electrical = "-" if load is None else f"{load * 1000:g} fF" if load < 1 else f"{load:g} pF"
            clock_text = f"{clock} ({reason})" if reason and clock == "none" else clock
            if reason and clock != "none":
                clock_text = f"{clock}, {reason}"
            rows.append([f"``{port}``", direction[:3] if direction == "output" else "in", mode, clock_text,
                         delay_text(delays), electrical, slack_text(setup), slack_text(hold)])
    return rows, corners


def not_passed(report):
    checks = report.get("checks", {})
    names = [name for name, check in checks.items()
             if isinstance(check, dict) and check.get("status") not in ("pass", "n/a")]
    if not names:
        return ""
    return ", with " + ", ".join(f"{name} {checks[name]['status']}" for name in names)


def render(level, label, report, rows, corners):
    corner_names = " / ".join(corner.split("_")[0] for corner in corners)
    lines = [
        f".. Generated by scripts/io_budget.py from {label}. Rerun the script rather than editing this file.",
        "",
        "I/O budgets",
        "===========",
        "",
        f"Every port of ``{level}`` in each sign-off mode, with the clock that times it, its input or output",
        "delay, the board's driver or load, and the worst slack that the sign-off run measured on a path",
        "that starts or ends at the port. Setup slack covers setup, recovery and output setup checks, hold",
        f"slack the matching hold checks. Each corner ({corner_names}) is timed in a session of its own. A",
        "dash marks a port that carries no such check: a clock pin, a pin held by case analysis, or the",
        "hold side of an asynchronous pin. The budgets are derived in the timing constraints.",
        "",
        f"The run's verdict was {report.get('verdict', 'not given')}{not_passed(report)}.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    header = ["port", "dir", "mode", "clock", "delay min, max (ns)", "driver or load",
              f"setup slack, {corner_names} (ns)", f"hold slack, {corner_names} (ns)"]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def run_label(run, report):
    odb = next((digest for name, digest in report.get("inputs", {}).items() if name.endswith(".odb")), None)
    folder = os.path.relpath(os.path.abspath(run), ROOT)
    if folder.startswith(".."):
        folder = os.path.abspath(run)
    return f"the sign-off run in {folder}" + (f", database sha256 {odb[:12]}" if odb else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="kimbolton")
    parser.add_argument("--run", help="sign-off output folder, build/signoff/LEVEL by default")
    parser.add_argument("--label", help="name of the run for the file's first line")
    parser.add_argument("--output", help="doc/io_budget.rst by default")
    arguments = parser.parse_args()
    run = arguments.run or os.path.join(ROOT, "build", "signoff", arguments.level)
    output = arguments.output or os.path.join(ROOT, "doc", "io_budget.rst")
    try:
        ports = top_ports(arguments.level)
        recorders = evaluate_sdc(arguments.level, ports)
        report, tables = read_run(run, list(recorders))
        for (mode, corner), (slack, constraints, run_ports) in tables.items():
            compare(recorders[mode], constraints, corner)
            missing = [name for name, _ in ports if name not in run_ports]
            if missing:
                raise BudgetError(f"{mode}/{corner}: ports {' '.join(missing)} are not in the run")
        rows, corners = build_rows(arguments.level, ports, recorders, tables)
        label = arguments.label or run_label(run, report)
        text = render(arguments.level, label, report, rows, corners)
    except (BudgetError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"IO BUDGET FAIL {error}", file=sys.stderr)
        return 1
    with open(output, "w") as handle:
        handle.write(text)
    print(f"IO BUDGET wrote {output}: {len(rows)} rows, {len(corners)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
