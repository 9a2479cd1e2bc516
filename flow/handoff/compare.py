import math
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


if __name__ == "__main__":
    sys.exit(main())
