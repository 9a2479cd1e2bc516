import math
import os
import sys

# Slacks agree when they differ by at most this (ps). OpenSTA keeps times in single precision, which at the
# shift mode's 6 ns is a step of about 0.0005 ps, and the resolved port delays are written to 0.0001 ps.
TOLERANCE_PS = 0.002


def read_summary(path):
    sections = {"clock": set(), "case": set(), "exception": set(), "disable": set(), "check_setup": set()}
    commands = {}
    figures = {}
    ports = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind in sections:
                sections[kind].add(line.strip())
            elif kind == "commands":
                commands[words[1]] = int(words[2])
            elif kind in ("worst", "total"):
                figures[f"{kind} {words[1]}"] = float(words[2])
            elif kind in ("input", "output"):
                ports[f"{kind} {words[1]}"] = (float(words[3]), float(words[5]))
            else:
                raise SystemExit(f"{path}: unparsed line: {line.strip()}")
    for key in ("worst setup", "worst hold"):
        if key not in figures:
            raise SystemExit(f"{path}: no {key} figure")
    return sections, commands, figures, ports


def differ(first, second):
    if math.isinf(first) or math.isinf(second):
        return first != second
    return abs(first - second) > TOLERANCE_PS


def main():
    label, source_path, resolved_path = sys.argv[1:4]
    source = read_summary(source_path)
    resolved = read_summary(resolved_path)
    misses = []
    print(label)

    # Clocks, case analysis and exceptions, object by object
    for kind, title in (("clock", "clocks"), ("case", "case analysis"), ("exception", "exceptions"),
                        ("disable", "disabled arcs"), ("check_setup", "check_setup findings")):
        before = source[0][kind]
        after = resolved[0][kind]
        verdict = "same" if before == after else "DIFFERENT"
        print(f"  {title:22} {len(before):6} in the source, {len(after):6} resolved: {verdict}")
        if before != after:
            misses.append(title)
            for line in sorted(before - after)[:5]:
                print(f"    only in the source: {line}")
            for line in sorted(after - before)[:5]:
                print(f"    only resolved: {line}")
    source_commands = sum(count for name, count in source[1].items() if name != "set_case_analysis")
    resolved_commands = sum(count for name, count in resolved[1].items() if name != "set_case_analysis")
    print(f"  {'exception commands':22} {source_commands:6} in the source, {resolved_commands:6} resolved "
          "(OpenSTA merges those that share an end)")

    # Worst and total slack
    for key in ("worst setup", "worst hold", "total setup", "total hold"):
        before = source[2].get(key, math.nan)
        after = resolved[2].get(key, math.nan)
        verdict = "same" if not differ(before, after) else "DIFFERENT"
        print(f"  {key:22} {before:12.3f} ps in the source, {after:12.3f} ps resolved: {verdict}")
        if differ(before, after) or math.isnan(before):
            misses.append(key)

    # Slack at every port
    before = source[3]
    after = resolved[3]
    if set(before) != set(after):
        misses.append("port list")
        print(f"  ports differ: {sorted(set(before) ^ set(after))[:5]}")
    largest = 0.0
    worst_port = ""
    for port in sorted(set(before) & set(after)):
        for first, second in zip(before[port], after[port]):
            if math.isinf(first) and first == second:
                continue
            gap = abs(first - second) if not (math.isinf(first) or math.isinf(second)) else math.inf
            if gap > largest:
                largest, worst_port = gap, port
    verdict = "same" if largest <= TOLERANCE_PS else "DIFFERENT"
    print(f"  {'port slack':22} {len(before):6} ports, largest difference {largest:.4f} ps {worst_port}: {verdict}")
    if largest > TOLERANCE_PS:
        misses.append("port slack")

    if misses:
        print(f"FAIL: {', '.join(misses)}")
        return 1
    print("PASS")
    return 0


# PORTS OF THE TOP'S LIBERTY
# Slack at each port with the written Liberty against flat timing of both levels, under the same hand-off
# constraints. The difference is Liberty minus flat, so a positive one means that the Liberty is optimistic.
PORT_GROUPS = {
    "samples": "adc_data, into the slices",
    "fec": "fec_data and fec_valid",
    "freeze": "fec_freeze",
    "ahb": "AHB inputs and outputs, hresetn and irq",
    "scan": "scan_in and scan_out, on the clock of each chain",
}
PORT_KINDS = {"session": 4, "input": 2, "constraints": 7, "port": 6, "ports": 2}


class MissingData(Exception):
    pass


def port_value(text):
    return math.inf if text == "INF" else float(text)


def read_ports(path, kind, corner):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        raise MissingData(f"{path} is missing (the session failed or did not run)")
    if not lines or lines[-1] != "end":
        raise MissingData(f"{path} does not end with its 'end' line")
    data = {"ports": {}}
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        key = words[0] if words else ""
        if len(words) != PORT_KINDS.get(key):
            raise MissingData(f"{path}:{number}: unparsed line '{line[:100]}'")
        try:
            if key == "session":
                data["session"] = tuple(words[1:4])
            elif key == "constraints":
                data["constraints"] = " ".join(words[1:])
            elif key == "port":
                data["ports"][words[1]] = (words[2], port_value(words[4]), port_value(words[5]))
            elif key == "ports":
                data["count"] = int(words[1])
        except ValueError:
            raise MissingData(f"{path}:{number}: unparsed line '{line[:100]}'")
    if data.get("session") != (kind, "func", corner):
        raise MissingData(f"{path} holds session {' '.join(data.get('session', ('none',)))}, not {kind} func {corner}")
    if data.get("count") != len(data["ports"]) or not data["ports"]:
        raise MissingData(f"{path} lists {len(data['ports'])} ports, not the {data.get('count')} that it counts")
    return data


def compare_ports(tolerance, folder, corners):
    misses = []
    summary = {}
    if not corners:
        raise MissingData("no corner was given")
    print(f"Slack in ps at the top's ports, timed with srx_top's Liberty and flat, at {' and '.join(corners)}. The "
          "difference is Liberty minus flat, so a positive one means that the Liberty is optimistic "
          f"(at most {tolerance:g} ps).")
    for corner in corners:
        liberty = read_ports(os.path.join(folder, f"liberty_{corner}.txt"), "liberty", corner)
        flat = read_ports(os.path.join(folder, f"flat_{corner}.txt"), "flat", corner)
        if set(liberty["ports"]) != set(flat["ports"]):
            odd = sorted(set(liberty["ports"]) ^ set(flat["ports"]))
            raise MissingData(f"{corner}: the Liberty and flat sessions list other ports ({odd[0]} and "
                              f"{len(odd) - 1} more)")
        print(f"  {corner}: constraints with the Liberty {liberty['constraints']}, flat {flat['constraints']}")
        groups = {}
        for port, (group, _, _) in liberty["ports"].items():
            if group not in PORT_GROUPS or flat["ports"][port][0] != group:
                raise MissingData(f"{corner}: {port} has group '{group}' with the Liberty and "
                                  f"'{flat['ports'][port][0]}' flat")
            groups.setdefault(group, []).append(port)
        for group in PORT_GROUPS:
            if group not in groups:
                raise MissingData(f"{corner}: no port of group {group}")
            for index, check in ((1, "setup"), (2, "hold")):
                differences = []
                one_sided = []
                for port in groups[group]:
                    model, real = liberty["ports"][port][index], flat["ports"][port][index]
                    if math.isinf(model) and math.isinf(real):
                        continue
                    if math.isinf(model) or math.isinf(real):
                        one_sided.append(port)
                        continue
                    differences.append((model - real, port, model, real))
                where = f"{group} {check} at {corner}"
                if not differences:
                    raise MissingData(f"no port of group {group} is timed for {check} at {corner}")
                if one_sided:
                    misses.append(f"{where}: {len(one_sided)} ports timed in one session only, first {one_sided[0]}")
                worst = max(differences)
                if worst[0] > tolerance:
                    misses.append(f"{where}: Liberty {worst[0]:.1f} ps above flat at {worst[1]}")
                summary[(group, check, corner)] = (len(differences), len(one_sided), worst,
                                                   min(item[2] for item in differences),
                                                   min(item[3] for item in differences))
    header = ("group", "check", "corner", "ports", "one session", "worst Liberty", "worst flat", "largest difference",
              "at")
    rows = [header] + [(group, check, corner, str(count), str(one_sided), f"{least_model:.1f}", f"{least_real:.1f}",
                        f"{worst[0]:.1f}", worst[1])
                       for (group, check, corner), (count, one_sided, worst, least_model, least_real) in summary.items()]
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    for row in rows:
        print("  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    for group, label in PORT_GROUPS.items():
        print(f"  {group:8} {label}")
    return misses


def ports_main(arguments):
    tolerance, folder = float(arguments[0]), arguments[1]
    try:
        misses = compare_ports(tolerance, folder, arguments[2:])
    except MissingData as error:
        print(f"FAIL: cannot run, {error}")
        return 2
    if misses:
        print("FAIL: " + "; ".join(misses[:4]) + (f"; and {len(misses) - 4} more" if len(misses) > 4 else ""))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    if sys.argv[1:2] == ["ports"]:
        sys.exit(ports_main(sys.argv[2:]))
    sys.exit(main())
