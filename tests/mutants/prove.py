#!/usr/bin/env python3
"""Proves a surviving mutant of the sign-off draw equivalent to the design with SBY, from a start of zeros."""
import argparse
import pathlib
import re
import subprocess
import sys
import time

import make_mutant

ROOT = make_mutant.ROOT


def sby_text(mutant, miter, mutant_file):
    files = [ROOT / path for path in miter["files"]]
    read = " ".join(path.name for path in files)
    lines = ["[options]", "mode prove"]
    if mutant.get("multiclock", False):
        lines.append("multiclock on")
    lines += ["", "[engines]", mutant["engine"], "", "[script]"]

    # The design's own assertions assume its surroundings, so only the miter's are proved. The reader
    # flattens the miter, which leaves the design's checks named after their instances.
    miter_file = make_mutant.HERE / f"{mutant['miter']}.sv"
    checks = len(re.findall(r"\b(assert|assume) \(", miter_file.read_text()))
    lines += [f"read_slang --top {mutant['miter']} {read} mutant_{mutant_file.name} {miter_file.name}",
              f"prep -top {mutant['miter']}",
              "chformal -remove c:*.*",
              f"select -assert-count {checks} t:$check",
              "memory_map",
              "opt_clean",
              "setundef -zero -init",
              "", "[files]"]
    lines += [str(path) for path in files]
    lines.append(f"mutant_{mutant_file.name} {mutant_file}")
    lines.append(str(miter_file))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("out_dir", type=pathlib.Path)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds before the proof counts as undecided")
    args = parser.parse_args()

    table = make_mutant.load()
    mutant = make_mutant.find_mutant(table, args.name)
    miter = table["miter"][mutant["miter"]]
    work = args.out_dir.resolve() / mutant["name"]
    mutant_file = make_mutant.write_mutant(mutant, work, rename=True)
    sby_file = work / f"{mutant['name']}.sby"
    sby_file.write_text(sby_text(mutant, miter, mutant_file))

    began = time.monotonic()
    try:
        run = subprocess.run(["sby", "-f", sby_file.name], cwd=work, capture_output=True, text=True,
                             timeout=args.timeout)
        log = run.stdout + run.stderr
    except subprocess.TimeoutExpired as expired:
        log = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        log += f"\nprove.py: no verdict within {args.timeout} s\n"
    seconds = time.monotonic() - began
    (work / "sby.log").write_text(log)

    # Only the DONE line with PASS counts; a failure, an error or an undecided proof fails.
    done = [line for line in log.splitlines() if " DONE (" in line]
    verdict = done[-1].split(" DONE (", 1)[1].split(",")[0] if done else "UNDECIDED"
    expect = mutant.get("expect", "PASS")
    outcome = "as expected" if verdict == expect else f"EXPECTED {expect}"
    print(f"{mutant['name']:26s} {verdict:9s} {outcome:13s} {seconds:7.1f} s  {mutant['engine']}  {mutant['draw']}")
    sys.exit(0 if verdict == expect else 1)


if __name__ == "__main__":
    main()
