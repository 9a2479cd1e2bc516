import argparse
import json
import math
import re
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


class Report:
    def __init__(self, path, title):
        self.path = Path(path)
        self.lines = [title, ""]
        self.failures = []
        self.not_applicable = None

    def add(self, *lines):
        self.lines.extend(lines)

    def table(self, header, rows):
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        for row in [header] + rows:
            self.lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        self.lines.append("")

    def judge(self, passed, reason):
        if not passed:
            self.failures.append(reason)

    def finish(self, cannot_run=None):
        if cannot_run:
            verdict = f"FAIL: cannot run, {cannot_run}"
        elif self.failures:
            verdict = "FAIL: " + "; ".join(self.failures[:4])
            if len(self.failures) > 4:
                verdict += f"; and {len(self.failures) - 4} more"
        elif self.not_applicable:
            verdict = f"N/A: {self.not_applicable}"
        else:
            verdict = "PASS"
        self.path.parent.mkdir(parents=True, exist_ok=True)
        self.path.write_text("\n".join(self.lines + [verdict]) + "\n")
        print(self.path.read_text(), end="")
        return 2 if cannot_run else (1 if self.failures else 0)


def text_of(path):
    if not Path(path).is_file():
        raise CannotRun(f"{path} is missing")
    return Path(path).read_text()


def num(value):
    return f"{value:.10g}"


def ps(value):
    return f"{value:.1f}" if math.isfinite(value) else str(value)


# FLAT SESSIONS
SESSION_KINDS = {
    "session": 5, "input": 3, "slack": 4, "unclocked": (2, 3), "clock": 2, "test_enable": 3, "latency": 5, "gate": 5,
    "enable": 4,
}


def read_session(stem, mode, corner):
    path = Path(f"{stem}.txt")
    if not path.is_file():
        raise CannotRun(f"{path} is missing (the session failed or did not run, see {stem}.log)")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{path} does not end with its 'end' line")
    session = {"inputs": {}, "slack": {}, "clocks": [], "test_enable": {}, "latency": {}, "gate": {}, "enable": {},
               "path": path}
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        kind = words[0] if words else ""
        counts = SESSION_KINDS.get(kind, ())
        if len(words) not in (counts if isinstance(counts, tuple) else (counts,)):
            raise CannotRun(f"{path}:{number}: unparsed line '{line[:100]}'")
        try:
            if kind == "session":
                session["mode"], session["corner"] = words[1], words[2]
                session["exceptions"] = int(words[4])
            elif kind == "input":
                session["inputs"][words[1]] = words[2]
            elif kind == "slack":
                session["slack"][words[1]] = (float(words[2]), float(words[3]))
            elif kind == "unclocked":
                session["unclocked"] = (int(words[1]), words[2] if len(words) == 3 else "")
            elif kind == "clock":
                session["clocks"].append(words[1])
            elif kind == "test_enable":
                if words[2] not in ("0", "1", "X", "U", "R", "F"):
                    raise ValueError(words[2])
                session["test_enable"][words[1]] = words[2]
            elif kind == "latency":
                session["latency"].setdefault(words[1], {})[words[2]] = (float(words[3]), float(words[4]))
            elif kind == "gate":
                session["gate"][words[1]] = (float(words[3]), float(words[4]))
            elif kind == "enable":
                session["enable"][words[1]] = (float(words[2]), float(words[3]))
        except ValueError:
            raise CannotRun(f"{path}:{number}: unparsed line '{line[:100]}'")
    if (session.get("mode"), session.get("corner")) != (mode, corner):
        raise CannotRun(f"{path} holds session {session.get('mode')} {session.get('corner')}, not {mode} {corner}")
    for name in ("top_netlist", "top_spef", "slice_netlist", "slice_spef"):
        if name not in session["inputs"]:
            raise CannotRun(f"{path} has no input line for {name}")
    for key in ("setup", "hold"):
        if key not in session["slack"]:
            raise CannotRun(f"{path} has no {key} slack")
    if "unclocked" not in session:
        raise CannotRun(f"{path} has no count of unclocked flops")
    return session


CORNERS = ("SS", "FF")


# Every session given must have read the same netlists and SPEF.
def sessions(arguments, modes):
    stems = {}
    for stem in arguments.sessions:
        words = Path(stem).name.split("_")
        if len(words) != 2:
            raise CannotRun(f"session {stem} is not named <mode>_<corner>")
        stems[tuple(words)] = stem
    found = []
    for mode in modes:
        for corner in CORNERS:
            if (mode, corner) not in stems:
                raise CannotRun(f"no {mode} {corner} session was given")
            found.append(read_session(stems[(mode, corner)], mode, corner))
    for session in found[1:]:
        if session["inputs"] != found[0]["inputs"]:
            raise CannotRun(f"{session['path']} read other netlists or SPEF than {found[0]['path']}")
    return found


def inputs_lines(report, session):
    report.add("Inputs of the flat sessions:")
    for name, path in sorted(session["inputs"].items()):
        report.add(f"  {name:14} {path}")
    report.add("")


def boundary_paths(stem, check):
    path = Path(f"{stem}_boundary_{check}.json")
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    lines = path.read_text().splitlines()
    notes = []
    while lines and not lines[0].startswith("{"):
        if not re.match(r"^Warning \d+: ", lines[0]):
            raise CannotRun(f"{path}: unparsed line '{lines[0][:100]}'")
        notes.append(lines.pop(0))
    try:
        checks = json.loads("\n".join(lines))["checks"]
        paths = [(float(item["slack"]) * 1e12, item["startpoint"], item["endpoint"],
                  item.get("source_clock", "-"), item.get("target_clock", "-")) for item in checks]
    except (ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"{path} is not a path report ({error})")
    return sorted(paths), notes


def flat_timing(arguments, report):
    found = sessions(arguments, ("func", "shift"))
    inputs_lines(report, found[0])
    rows = []
    for session in found:
        setup, hold = session["slack"]["setup"], session["slack"]["hold"]
        count, first = session["unclocked"]
        name = f"{session['mode']} {session['corner']}"
        rows.append([session["mode"], session["corner"], ps(setup[0]), ps(setup[1]), ps(hold[0]), ps(hold[1]),
                     count, session["exceptions"]])
        for check, (worst, _) in (("setup", setup), ("hold", hold)):
            report.judge(worst >= arguments.min_slack,
                         f"{check} {ps(worst)} ps at {name} (at least {num(arguments.min_slack)})")
        report.judge(count == 0, f"{count} flops unclocked at {name}, first {first}")
    report.add("Slack in ps over the whole design, with the slices' exceptions applied to every copy and every net that "
               "crosses a slice edge joined from both SPEFs:")
    report.table(["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "unclocked flops",
                  "slice exceptions"], rows)

    stems = {Path(stem).name: stem for stem in arguments.sessions}
    for session in found:
        stem = stems[f"{session['mode']}_{session['corner']}"]
        for check in ("setup", "hold"):
            paths, notes = boundary_paths(stem, check)
            report.add(f"Worst {check} paths across a slice boundary, {session['mode']} {session['corner']}:")
            report.table(["slack ps", "from", "to", "clocks"],
                         [[ps(slack), start, end, f"{source} to {target}"] for slack, start, end, source, target
                          in paths[:arguments.paths]])
            for note in sorted(set(notes)):
                report.add(f"  tool: {note}")
            if notes:
                report.add("")


# CLOCK LATENCY
LEVELS = ["top"] + [f"u_slice{index}" for index in range(8)]


def level_of(pin):
    match = re.match(r"^(u_slice\d+)/", pin)
    return match.group(1) if match else "top"


def latencies(session, clock):
    pins = session["latency"].get(clock, {})
    if not pins:
        raise CannotRun(f"{session['path']} lists no flop on {clock}")
    for pin, (late, early) in pins.items():
        if not (math.isfinite(late) and math.isfinite(early)):
            raise CannotRun(f"{pin} sees no edge of {clock} in {session['path']}")
    return pins


def shift_not_measured(shift, report, replaced, limits):
    for session in shift:
        if not session["clocks"]:
            raise CannotRun(f"{session['path']} lists no clock")
        others = [clock for clock in session["clocks"] if clock != "scan_clk"]
        if others:
            raise CannotRun(f"{session['path']} times {', '.join(others)} in shift mode, which this check does not "
                            "measure")
    report.add(f"Shift mode is not reported: its sessions at SS and FF time scan_clk alone, which the test muxes pass "
               f"in place of {replaced}, and the specification sets {limits}.", "")


def by_mode(found, mode):
    return [session for session in found if session["mode"] == mode]


def clock_insertion(arguments, report):
    found = sessions(arguments, ("func", "shift"))
    inputs_lines(report, found[0])
    report.add("Latency of clk_dsp in ps at every flop's clock pin from the clk_dsp port (late edge, with OCV), func "
               f"mode (insertion at most {num(arguments.insertion)}, skew at most {num(arguments.skew)}):")
    rows = []
    for session in by_mode(found, "func"):
        corner = session["corner"]
        pins = latencies(session, "clk_dsp")
        levels = {}
        for pin, (late, _) in pins.items():
            levels.setdefault(level_of(pin), []).append(late)
        missing = [name for name in LEVELS if name not in levels]
        if missing:
            raise CannotRun(f"no clk_dsp flop in {', '.join(missing)} at {corner} in {session['path']}")
        for name in LEVELS:
            values = levels[name]
            rows.append([corner, name, len(values), ps(min(values)), ps(sum(values) / len(values)), ps(max(values))])
            report.judge(max(values) <= arguments.insertion, f"insertion {ps(max(values))} ps in {name} at {corner} "
                         f"(at most {num(arguments.insertion)})")
        latest = max(pins, key=lambda pin: pins[pin][0])
        earliest = min(pins, key=lambda pin: pins[pin][0])
        insertion = pins[latest][0]
        skew = insertion - pins[earliest][0]
        rows.append([corner, "all", len(pins), ps(pins[earliest][0]), "", ps(insertion)])
        report.add(f"  {corner}: insertion {ps(insertion)} ps at {latest}")
        report.add(f"  {corner}: skew {ps(skew)} ps, earliest {ps(pins[earliest][0])} ps at {earliest}")
        report.judge(skew <= arguments.skew, f"skew {ps(skew)} ps at {corner} (at most {num(arguments.skew)})")
    report.add("")
    report.table(["corner", "level", "flops", "min", "mean", "max"], rows)
    shift_not_measured(by_mode(found, "shift"), report, "clk_dsp", "these limits for clk_dsp")


REGIONAL_GATES = [f"u_clocks.u_gate_{name}.u_icg"
                  for name in [f"slice{index}" for index in range(8)] + ["train", "acc"]]


def regional_gates(arguments, report):
    found = sessions(arguments, ("func", "shift"))
    func = by_mode(found, "func")
    inputs_lines(report, found[0])
    for session in func:
        listed = set(session["gate"])
        if listed != set(REGIONAL_GATES):
            missing = [gate for gate in REGIONAL_GATES if gate not in listed]
            detail = f"without {missing[0]}" if missing else f"with {sorted(listed - set(REGIONAL_GATES))[0]}"
            raise CannotRun(f"{session['path']} has {len(listed)} regional gates, not the ten ({detail})")
        for gate, (late, early) in session["gate"].items():
            if not (math.isfinite(late) and math.isfinite(early)):
                raise CannotRun(f"{gate} sees no clock edge in {session['path']}")

    rows = []
    for gate in REGIONAL_GATES:
        row = [gate]
        for session in func:
            late, early = session["gate"][gate]
            row += [ps(late), ps(early)]
            report.judge(late <= arguments.latency, f"{gate} at {ps(late)} ps at {session['corner']} "
                         f"(at most {num(arguments.latency)})")
        rows.append(row)
    spread_row = ["spread (late)"]
    for session in func:
        late = [session["gate"][gate][0] for gate in REGIONAL_GATES]
        spread = max(late) - min(late)
        spread_row += [ps(spread), ""]
        report.judge(spread <= arguments.spread, f"spread {ps(spread)} ps at {session['corner']} "
                     f"(at most {num(arguments.spread)})")
    report.add("Arrival of the rising edge in ps at each regional gate's output (GCLK) from the clk_dsp port, func "
               f"mode (late at most {num(arguments.latency)}, spread of the late arrivals at most "
               f"{num(arguments.spread)}):")
    header = ["gate"] + [f"{session['corner']} {edge}" for session in func for edge in ("late", "early")]
    report.table(header, rows + [spread_row])
    shift_not_measured(by_mode(found, "shift"), report, "clk_dsp", "these limits for clk_dsp")


def netlist_gates(path, module):
    text = text_of(path)
    modules = re.findall(r"^module\s+(\w+)", text, re.MULTILINE)
    if modules != [module]:
        raise CannotRun(f"{path} defines {', '.join(modules) or 'no module'}, not {module} alone")
    return len(re.findall(r"^\s*ICG\w*\s+\S+\s*\(", text, re.MULTILINE))


def gate_enables(arguments, report):
    found = sessions(arguments, ("func", "shift"))
    func, shift = by_mode(found, "func"), by_mode(found, "shift")
    inputs_lines(report, found[0])
    inputs = found[0]["inputs"]
    slice_gates = netlist_gates(inputs["slice_netlist"], "srx_slice")
    expected = {"top": netlist_gates(inputs["top_netlist"], "srx_top")}
    expected.update({level: slice_gates for level in LEVELS[1:]})
    total = sum(expected.values())

    # Every session lists the same gates, as many in each level as its netlist holds.
    names = sorted(func[0]["enable"], key=lambda name: (level_of(name) != "top", name))
    for session in found:
        listed = session["enable"] if session["mode"] == "func" else session["test_enable"]
        counts = {}
        for name in listed:
            counts[level_of(name)] = counts.get(level_of(name), 0) + 1
        for level in LEVELS:
            if counts.get(level, 0) != expected[level]:
                raise CannotRun(f"{session['path']} lists {counts.get(level, 0)} clock gates in {level}, not the "
                                f"{expected[level]} of its netlist")
        if sorted(listed) != sorted(names):
            raise CannotRun(f"{session['path']} lists other clock gates than {func[0]['path']}")
    for session in shift:
        for name, value in session["test_enable"].items():
            if value != "1":
                raise CannotRun(f"{name}/SE is at {value} in shift {session['corner']}, so the gate's enable would "
                                "gate there, and this check does not time it")

    report.add("Clock gates of each level, counted in its netlist and listed by every session:")
    report.table(["level", "clock gates"], [["srx_top" if level == "top" else level, expected[level]]
                                            for level in LEVELS] + [["total", total]])

    rows = []
    worst = {"setup": (math.inf, "-", "-"), "hold": (math.inf, "-", "-")}
    for name in names:
        row = [name]
        least = {"setup": math.inf, "hold": math.inf}
        for session in func:
            for check, slack in zip(("setup", "hold"), session["enable"][name]):
                row.append(ps(slack))
                where = f"{name}/ENA {check} at {session['corner']}"
                report.judge(math.isfinite(slack), f"{where} is untimed")
                report.judge(not math.isfinite(slack) or slack >= arguments.min_slack,
                             f"{where} {ps(slack)} ps (at least {num(arguments.min_slack)})")
                least[check] = min(least[check], slack)
                if slack < worst[check][0]:
                    worst[check] = (slack, name, session["corner"])
        rows.append(row + [ps(least["setup"]), ps(least["hold"])])
    report.add(f"Slack in ps at the enable (ENA) of each of the {total} clock gates, func mode "
               f"(at least {num(arguments.min_slack)}):")
    header = ["clock gate"] + [f"{session['corner']} {check}" for session in func for check in ("setup", "hold")]
    report.table(header + ["worst setup", "worst hold"], rows)
    for check in ("setup", "hold"):
        slack, name, corner = worst[check]
        report.add(f"  worst {check}: {ps(slack)} ps at {name} ({corner})")
    report.add("")
    report.add(f"Shift mode is not reported: scan_en holds the test enable (SE) of all {total} clock gates at 1 at SS "
               "and FF, so every gate is open whatever its enable.", "")


def adc_skew(arguments, report):
    found = sessions(arguments, ("func", "shift"))
    inputs_lines(report, found[0])
    rows = []
    for session in by_mode(found, "func"):
        for group in range(8):
            clock = f"clk_adc{group}"
            pins = latencies(session, clock)
            if not any(level_of(pin) == f"u_slice{group}" for pin in pins):
                raise CannotRun(f"no {clock} flop in u_slice{group} at {session['corner']} in {session['path']}")
            late = [value for value, _ in pins.values()]
            skew = max(late) - min(late)
            rows.append([session["corner"], clock, len(pins), ps(min(late)), ps(max(late)), ps(skew)])
            report.judge(skew <= arguments.skew, f"{clock} skew {ps(skew)} ps at {session['corner']} "
                         f"(at most {num(arguments.skew)})")
    report.add("Latency in ps of each converter clock at its flops' clock pins from its port (late edge), func mode "
               f"(skew at most {num(arguments.skew)}):")
    report.table(["corner", "clock", "flops", "min", "max", "skew"], rows)
    shift_not_measured(by_mode(found, "shift"), report, "every clk_adc", "the skew limit for clk_adc")


# FLOORPLAN CHECK OUTPUT
ITEM = re.compile(r"^(PASS|FAIL) (?P<name>[^:]+): (?P<figure>.*?)(?: \(limit (?P<limit>.*)\))?$")


def floorplan_items(path, names):
    text = text_of(path)
    database = re.search(r"^check (slice|top) on (\S+) \(stage (\S+)\)$", text, re.MULTILINE)
    if not database:
        raise CannotRun(f"{path} names no database")
    items = {}
    for line in text.splitlines():
        match = ITEM.match(line)
        if match and match.group("name") in names:
            if match.group("figure").startswith("cannot run"):
                raise CannotRun(f"{path}: {line}")
            items[match.group("name")] = match.group("figure")
    missing = [name for name in names if name not in items]
    if missing:
        raise CannotRun(f"{path} has no item {', '.join(missing)}")
    return database.group(2), database.group(3), items


def slvt_share(arguments, report):
    counts = {}
    for level, path in (("slice", arguments.slice_log), ("top", arguments.top_log)):
        database, stage, items = floorplan_items(path, ["SLVT share"])
        match = re.match(r"^[0-9.]+% \((\d+) of (\d+) cells\)$", items["SLVT share"])
        if not match:
            raise CannotRun(f"{path}: unparsed SLVT figure '{items['SLVT share']}'")
        counts[level] = (int(match.group(1)), int(match.group(2)), database, stage)
    slvt = counts["top"][0] + 8 * counts["slice"][0]
    cells = counts["top"][1] + 8 * counts["slice"][1]
    rows = []
    for name, (count, total) in (("srx_slice", counts["slice"][:2]), ("srx_top alone", counts["top"][:2]),
                                 ("die (top and eight slices)", (slvt, cells))):
        share = 100.0 * count / total
        rows.append([name, count, total, f"{share:.1f}%"])
        report.judge(share <= arguments.limit, f"{name} {share:.1f}% SLVT (at most {num(arguments.limit)}%)")
    report.add("SLVT cells among logic cells (taps, fill and macros aside), counted by the floorplan check on:")
    for level in ("slice", "top"):
        report.add(f"  {level:6} {counts[level][2]} (stage {counts[level][3]})")
    report.add("")
    report.table(["level", "SLVT cells", "cells", "share"], rows)


def utilization(arguments, report):
    database, stage, items = floorplan_items(arguments.slice_log, ["utilization"])
    match = re.match(r"^([0-9.]+)%$", items["utilization"])
    if not match:
        raise CannotRun(f"{arguments.slice_log}: unparsed utilization '{items['utilization']}'")
    percent = float(match.group(1))
    report.add(f"Slice utilization (standard cells with taps over the core) from {database} (stage {stage}):")
    report.add(f"  {percent:.2f}% (at most {num(arguments.utilization)}%)", "")
    report.judge(stage == "final", f"the slice database is from stage {stage}, not final")
    report.judge(percent <= arguments.utilization,
                 f"utilization {percent:.2f}% (at most {num(arguments.utilization)}%)")

    top_database, top_stage, items = floorplan_items(arguments.top_log, ["channels south", "channels north"])
    report.add(f"Channels between neighbouring slices in the top, from {top_database} (stage {top_stage}):")
    for row in ("south", "north"):
        figure = items[f"channels {row}"]
        widths = re.match(r"^([-0-9., ]+) um$", figure)
        if not widths:
            raise CannotRun(f"{arguments.top_log}: unparsed channel widths '{figure}'")
        values = [float(value) for value in widths.group(1).split(",")]
        if len(values) != 3:
            raise CannotRun(f"{arguments.top_log}: {len(values)} channels in the {row} row, not 3")
        listed = ", ".join(f"{value:.3f}" for value in values)
        report.add(f"  {row} row: {listed} um (at most {num(arguments.channel)})")
        report.judge(all(0 < value <= arguments.channel for value in values),
                     f"{row} channels {figure} (at most {num(arguments.channel)} um)")
    report.add("")


# IR DROP
def ir_level(folder, net):
    folder = Path(folder)
    path = folder / "report.json"
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    try:
        check = json.loads(path.read_text())["checks"]["ir"]
        items = {item["name"]: item for item in check["items"]}
    except (ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"{path} has no ir check ({error})")
    item = items.get(f"drop/{net}")
    # A failed check that signoff/pending lists is "open"; its items carry the same figures.
    if check["status"] not in ("pass", "fail", "open") or item is None:
        raise CannotRun(f"{path}: ir is '{check['status']}' with no drop/{net} item")
    match = re.match(r"^([0-9.]+) % \(at most ([0-9.]+)\)", item["text"])
    if not match:
        raise CannotRun(f"{path}: unparsed drop/{net} '{item['text'][:100]}'")
    return float(match.group(1)), float(match.group(2))


def supply_volts(folder):
    path = Path(folder) / "ir" / "VDD.log"
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    match = re.search(r"^Supply voltage\s*:\s*(\S+) V$", path.read_text(), re.MULTILINE)
    if not match:
        raise CannotRun(f"{path} gives no supply voltage")
    return float(match.group(1))


def drop_at_slices(folder, net, volts):
    path = Path(folder) / "ir" / f"{net}.voltage.csv"
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split(",") != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
        raise CannotRun(f"{path} has an unknown header")
    worst = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != 6:
            raise CannotRun(f"{path}:{number}: unparsed line '{line[:100]}'")
        if re.match(r"^u_slice\d+$", fields[0]):
            try:
                voltage = float(fields[5])
            except ValueError:
                raise CannotRun(f"{path}:{number}: unparsed voltage '{fields[5]}'")
            drop = 100.0 * ((volts - voltage) if net == "VDD" else voltage) / volts
            worst[fields[0]] = max(drop, worst.get(fields[0], drop))
    return worst


def ir_drop(arguments, report):
    report.add(f"Static IR drop in % of the supply, from the sign-off reports in {arguments.slice} (slice) and "
               f"{arguments.top} (top):")
    levels = {net: (ir_level(arguments.slice, net)[0], ir_level(arguments.top, net)[0]) for net in ("VDD", "VSS")}
    volts = supply_volts(arguments.top)
    rows = []
    for net, (slice_drop, top_drop) in levels.items():
        at_slices = drop_at_slices(arguments.top, net, volts)
        if at_slices:
            slice_name = max(at_slices, key=at_slices.get)
            top_part = at_slices[slice_name]
            basis = f"top at {slice_name}'s pins"
        else:
            top_part = top_drop
            basis = "top's worst (its voltage file has no slice pin)"
        total = slice_drop + top_part
        rows.append([net, f"{slice_drop:.3f}", f"{top_drop:.3f}", f"{top_part:.3f}", basis, f"{total:.3f}"])
        report.judge(total <= arguments.limit, f"{net} {total:.3f}% in all (at most {num(arguments.limit)}%)")
    report.table(["rail", "slice worst", "top worst", "top part", "top part from", "sum"], rows)
    report.add("The sum adds the slice's own worst drop to the top's drop where it feeds a slice, so it holds for "
               "every copy.", "")


# CLOCK SLEW LIMIT
def clock_slew(arguments, report):
    if not arguments.sdc:
        raise CannotRun("no constraint file was given")
    limits = []
    for name in arguments.sdc:
        path = Path(name)
        if not path.is_file():
            raise CannotRun(f"{path} is missing")
        text = re.sub(r"\\\n", " ", path.read_text())
        for number, line in enumerate(text.splitlines(), 1):
            code = line.split("#", 1)[0]
            if re.search(r"\bset_max_transition\b", code) and "-clock_path" in code:
                limits.append(f"{path}:{number}")
    report.add("Constraints searched for a clock-path slew limit (set_max_transition -clock_path):")
    report.add(*[f"  {name}" for name in arguments.sdc], "")
    if limits:
        raise CannotRun(f"{limits[0]} sets a clock-path slew limit, and this check does not measure clock-path slew")
    report.add("Sign-off judges the slew at every clock pin against its own limit.", "")
    report.not_applicable = "no constraint limits the slew on clock paths"


# BOUNDARY TIMING
BOUNDARY_CLASSES = {
    "to_spine_e6": "slice outputs to the E6 spine registers (u_gradient_reduce)",
    "to_gather": "slice outputs to the decision gather (u_decision_gather)",
    "to_other": "slice outputs to other top registers",
    "into_slice": "top registers and ports to slice inputs",
    "neighbour": "slice to slice (nbr_out to nbr_in)",
    "scan": "scan hops into and out of slices",
}
BOUNDARY_KINDS = {"session": 6, "input": 3, "reference": 3, "parasitics": 7, "slack": 5, "pin": 7, "pins": 2}


def boundary_value(text):
    return math.inf if text == "INF" else float(text)


def read_boundary(path, kind, mode, corner):
    if not path.is_file():
        raise CannotRun(f"{path} is missing (the session failed or did not run)")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{path} does not end with its 'end' line")
    data = {"path": path, "pins": {}, "inputs": {}, "references": {}}
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        key = words[0] if words else ""
        if len(words) != BOUNDARY_KINDS.get(key):
            raise CannotRun(f"{path}:{number}: unparsed line '{line[:100]}'")
        try:
            if key == "session":
                data["session"] = tuple(words[1:4])
            elif key == "input":
                data["inputs"][words[1]] = words[2]
            elif key == "reference":
                data["references"][words[1]] = words[2]
            elif key == "parasitics":
                data["parasitics"] = {words[1]: int(words[2]), words[3]: int(words[4]), words[5]: int(words[6])}
            elif key == "pin":
                data["pins"][words[1]] = (words[2], words[3], boundary_value(words[5]), boundary_value(words[6]))
            elif key == "slack":
                data["slack"] = (float(words[2]), float(words[4]))
            elif key == "pins":
                data["count"] = int(words[1])
        except ValueError:
            raise CannotRun(f"{path}:{number}: unparsed line '{line[:100]}'")
    if data.get("session") != (kind, mode, corner):
        raise CannotRun(f"{path} holds session {' '.join(data.get('session', ('none',)))}, not {kind} {mode} {corner}")
    for section in ("parasitics", "slack", "count"):
        if section not in data:
            raise CannotRun(f"{path} has no {section} line")
    if data["count"] != len(data["pins"]) or not data["pins"]:
        raise CannotRun(f"{path} lists {len(data['pins'])} slice pins, not the {data['count']} that it counts")
    return data


def boundary_timing(arguments, report):
    rows = {}
    summary = {}
    hold_margins = {}
    notes = []
    references = []
    whole = []
    if not arguments.sessions or arguments.tolerance is None:
        raise CannotRun("no session or no tolerance was given")
    for stem in arguments.sessions:
        stem = Path(stem)
        mode, corner = stem.name.split("_")
        views = read_boundary(stem.parent / f"views_{stem.name}.txt", "views", mode, corner)
        flat = read_boundary(stem.parent / f"flat_{stem.name}.txt", "flat", mode, corner)
        if set(views["pins"]) != set(flat["pins"]):
            missing = sorted(set(views["pins"]) ^ set(flat["pins"]))
            raise CannotRun(f"{stem.name}: the views and flat sessions list other slice pins ({missing[0]} and "
                            f"{len(missing) - 1} more)")
        # Both sessions must count the top's port budgets from top registers, as sign-off does, or a row measures
        # the constraints' reference and not the view. Registers near the mean can tie within a fraction of a ps,
        # so the two sessions may name different ones; the rows show any difference that this makes.
        for data, label in ((views, "views"), (flat, "flat")):
            if not data["references"]:
                raise CannotRun(f"{data['path']} names no port budget reference")
            inside = [pin for pin in data["references"].values() if pin.startswith("u_slice")]
            report.judge(not inside, f"{label} {mode} {corner}: port budget reference {', '.join(inside)} lies "
                         f"in a slice, where sign-off takes none")
        references.append(f"  {mode} {corner}: views "
                     f"{' '.join(f'{k} {v}' for k, v in sorted(views['references'].items()))}; flat "
                     f"{' '.join(f'{k} {v}' for k, v in sorted(flat['references'].items()))}")
        for data in (views, flat):
            if data["parasitics"]["partial"] != 0:
                raise CannotRun(f"{data['path']}: {data['parasitics']['partial']} drivers are partly annotated")
        joined = flat["parasitics"]["stitched"]
        if joined != len(flat["pins"]):
            raise CannotRun(f"{flat['path']}: {joined} of {len(flat['pins'])} slice pins joined in the boundary SPEF")
        notes.append(f"  {mode} {corner}: unannotated drivers {views['parasitics']['unannotated']} with views, "
                     f"{flat['parasitics']['unannotated']} flat, {joined} slice pins joined")
        whole.append([mode, corner, ps(views["slack"][0]), ps(flat["slack"][0]), ps(views["slack"][1]),
                      ps(flat["slack"][1])])

        classes = {}
        for pin, (direction, name, _, _) in views["pins"].items():
            if name == "clock":
                continue
            if name not in BOUNDARY_CLASSES:
                raise CannotRun(f"{views['path']}: {pin} has unknown class '{name}'")
            classes.setdefault(name, []).append(pin)
        missing = [name for name in BOUNDARY_CLASSES if name not in classes]
        if missing:
            raise CannotRun(f"{views['path']} has no pin of class {', '.join(missing)}")

        for name in BOUNDARY_CLASSES:
            pins = classes[name]
            for index, check in ((2, "setup"), (3, "hold")):
                differences = []
                one_sided = []
                for pin in pins:
                    view, real = views["pins"][pin][index], flat["pins"][pin][index]
                    if math.isinf(view) and math.isinf(real):
                        continue
                    if math.isinf(view) or math.isinf(real):
                        one_sided.append(pin)
                        continue
                    differences.append((view - real, pin, view, real))
                where = f"{name} {check} at {mode} {corner}"
                if not differences:
                    raise CannotRun(f"no pin of class {name} is timed for {check} at {mode} {corner}")
                report.judge(not one_sided, f"{where}: {len(one_sided)} pins timed in one session only, "
                             f"first {one_sided[0] if one_sided else ''}")
                worst = max(differences)
                least = min(differences)
                report.judge(worst[0] <= arguments.tolerance, f"{where}: views {ps(worst[0])} ps above flat at "
                             f"{worst[1]} (at most {num(arguments.tolerance)})")
                rows.setdefault((mode, corner), []).append(
                    [name, check, len(differences), len(one_sided), ps(min(item[2] for item in differences)),
                     ps(min(item[3] for item in differences)), ps(worst[0]), worst[1], ps(least[0])])
                summary.setdefault((name, check, mode), {})[corner] = worst[0]
                if check == "hold" and name in ("to_spine_e6", "to_gather", "to_other", "neighbour"):
                    hold_margins[name] = max(hold_margins.get(name, -math.inf), worst[0])

    report.add("Slack in ps at every slice pin, timed with the slices' views and flat (both netlists, and every net "
               "that crosses a slice edge joined from both SPEFs). The difference is views minus flat, so a positive "
               "one means that the views are optimistic.", "")
    for (mode, corner), table in rows.items():
        report.add(f"{mode} {corner}:")
        report.table(["class", "check", "pins", "one session", "worst views", "worst flat", "largest difference",
                      "at", "smallest difference"], table)
    corners = sorted({corner for _, corner in rows}, reverse=True)
    report.add(f"Largest difference in ps by class, check and corner (at most {num(arguments.tolerance)}):")
    report.table(["class", "check", "mode"] + corners,
                 [[name, check, mode] + [ps(values[corner]) if corner in values else "-" for corner in corners]
                  for (name, check, mode), values in summary.items()])
    report.add("Worst slack in ps over the whole design (flat includes the paths inside the slices):")
    report.table(["mode", "corner", "setup views", "setup flat", "hold views", "hold flat"], whole)
    report.add("Hold margin that covers the views' optimism at endpoints fed by slice outputs (largest hold "
               "difference over every mode and corner):")
    for name, value in hold_margins.items():
        report.add(f"  {name:12} {ps(max(value, 0.0))} ps")
    report.add("", "Classes:")
    for name, label in BOUNDARY_CLASSES.items():
        report.add(f"  {name:12} {label}")
    report.add("", "Parasitics:", *notes, "")
    report.add("Port budget references (the registers that the top's port delays count from):", *references, "")


# SHIFT-MODE D INPUTS
# A shift-mode false path to D inputs holds only where the flop cannot take D in that mode: its cell's next state
# must not depend on D while SE is high, and its SE pin must be on the scan_en port through buffers alone.
def verilog_instances(text):
    found = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        found[name.lstrip("\\")] = (cell, {pin: net.strip().lstrip("\\").strip() for pin, net in pins.items()})
    return found


def liberty_cells(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise CannotRun(f"{path} is missing")
        opener = __import__("gzip").open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            start = match.end()
            end = text.find("\n  cell", start)
            body = text[start:end if end > 0 else len(text)]
            outputs = set(re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output", body))
            state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", body)
            cells[match.group(1)] = (outputs, state.group(1) if state else None)
    return cells


def ignores_d(expression):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    if "SE" not in names or "D" not in names:
        return False
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    others = [name for name in names if name not in ("SE", "D")]
    for bits in range(2 ** len(others)):
        values = {name: bool(bits >> index & 1) for index, name in enumerate(others)}
        values["SE"] = True
        results = {eval(python, {}, dict(values, D=d)) for d in (False, True)}
        if len(results) > 1:
            return False
    return True


def sdc_d_patterns(path):
    text = re.sub(r"\\\n", " ", text_of(path))
    patterns = []
    for number, line in enumerate(text.splitlines(), 1):
        code = line.split("#", 1)[0]
        if not re.match(r"\s*set_false_path\b", code) or "-to" not in code:
            continue
        for words in re.findall(r"\[get_pins\s+([^\]]+)\]", code):
            for word in words.replace("{", " ").replace("}", " ").split():
                if not word.endswith("/D"):
                    raise CannotRun(f"{path}:{number}: '{word}' is not a D input, which this check does not judge")
                patterns.append((f"{path}:{number}", word[:-2]))
    return patterns


def glob_match(pattern, name):
    return re.fullmatch("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern), name)


def shift_d_inputs(arguments, report):
    if not arguments.sdc or len(arguments.sdc) != len(arguments.netlist):
        raise CannotRun(f"{len(arguments.sdc)} constraint files for {len(arguments.netlist)} netlists")
    levels = [(sdc, netlist, sdc_d_patterns(sdc)) for sdc, netlist in zip(arguments.sdc, arguments.netlist)]
    if not any(patterns for _, _, patterns in levels):
        report.not_applicable = f"{', '.join(arguments.sdc)} set no false path to a D input"
        return
    if not arguments.liberty:
        raise CannotRun("no Liberty file was given")
    cells = liberty_cells(arguments.liberty)
    for sdc, netlist, patterns in levels:
        instances = verilog_instances(text_of(netlist))
        if not instances:
            raise CannotRun(f"{netlist} holds no instance")
        drivers = {}
        for name, (cell, pins) in instances.items():
            outputs = cells.get(cell, (set(), None))[0]
            for pin, net in pins.items():
                if pin in outputs:
                    drivers[net] = (name, cell, pins)
        report.add(f"Constraints: {sdc}", f"Netlist: {netlist}", "")
        rows = []
        for site, pattern in patterns:
            matched = sorted(name for name in instances if glob_match(pattern, name))
            report.judge(bool(matched), f"{site}: {pattern}/D names no flop")
            for name in matched:
                cell, pins = instances[name]
                state = cells.get(cell, (set(), None))[1]
                ignored = bool(state) and ignores_d(state)
                function = f"{'ignores' if ignored else 'takes'} D: {state}"
                report.judge(ignored, f"{name}: {cell} takes D while SE is high ({state})")
                net, path, reached = pins.get("SE", ""), [], False
                for _ in range(1000):
                    if net == arguments.port:
                        reached = True
                        break
                    driver = drivers.get(net)
                    if driver is None or not re.match(r"(BUF|HB)", driver[1]) or "A" not in driver[2]:
                        break
                    path.append(driver[0])
                    net = driver[2]["A"]
                source = (f"{arguments.port} through {len(path)} buffers" if reached
                          else f"net '{net}' (no buffer chain to {arguments.port})")
                report.judge(reached, f"{name}: SE from {source}")
                rows.append([name, cell, function, source])
        report.table(["flop", "cell", "next state (Liberty)", "SE"], rows)
        report.add("")


CHECKS = {
    "flat-timing": ("Flat timing of srx_top with its eight slices", flat_timing),
    "clock-insertion": ("clk_dsp insertion and skew across both levels", clock_insertion),
    "regional-gates": ("Latency and spread at the ten regional clock gates", regional_gates),
    "gate-enables": ("Slack at every clock-gate enable", gate_enables),
    "adc-skew": ("clk_adc skew in each slice", adc_skew),
    "slvt-share": ("SLVT share of cells", slvt_share),
    "utilization": ("Slice utilization and channel widths", utilization),
    "ir-drop": ("Static IR drop of both levels together", ir_drop),
    "clock-slew": ("Clock-path slew limit", clock_slew),
    "boundary-timing": ("Slice boundary paths timed with the slices' views against flat timing", boundary_timing),
    "shift-d-inputs": ("Shift-mode false paths to D inputs: SE on scan_en, D ignored while SE is high", shift_d_inputs),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=CHECKS)
    parser.add_argument("report")
    parser.add_argument("--sessions", nargs="*", default=[])
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--min-slack", type=float)
    parser.add_argument("--insertion", type=float)
    parser.add_argument("--skew", type=float)
    parser.add_argument("--latency", type=float)
    parser.add_argument("--spread", type=float)
    parser.add_argument("--limit", type=float)
    parser.add_argument("--utilization", type=float)
    parser.add_argument("--channel", type=float)
    parser.add_argument("--slice-log")
    parser.add_argument("--top-log")
    parser.add_argument("--slice")
    parser.add_argument("--top")
    parser.add_argument("--sdc", nargs="*", default=[])
    parser.add_argument("--tolerance", type=float)
    parser.add_argument("--netlist", nargs="*", default=[])
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--port")
    arguments = parser.parse_args()
    title, function = CHECKS[arguments.check]
    report = Report(arguments.report, title)
    try:
        function(arguments, report)
    except CannotRun as error:
        return report.finish(str(error))
    except Exception as error:
        return report.finish(f"{type(error).__name__}: {error}")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
