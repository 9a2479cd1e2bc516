import os
import re
import sys

MODES = ("func", "shift")
LIBERTIES = (("edited", "resolved"), ("kit", "kit"))
CORNERS = (("SS", "0.63 V, 100 C, setup and hold"), ("TT", "0.7 V, 25 C, power and IR drop"),
           ("FF", "0.77 V, 0 C, hold"))

LEVELS = {
    "srx_slice": {
        "level": "slice",
        "opening": "srx_slice is the slice of Mansfield-SRX, placed eight times in srx_top "
                   "(u_slice0 to u_slice7).",
        "layout": "final.gds, the routed layout streamed by KLayout with the kit's cell layouts",
        "liberty": "timing model of the final layout and its SPEF, write_timing_model in flow/slice/views.tcl",
        "notes": [],
    },
    "srx_top": {
        "level": "top",
        "opening": "srx_top is the top level of Mansfield-SRX. It holds the eight slices (srx_slice), four "
                   "fakeregfile_128x64 SRAMs and the logic that they share.",
        "layout": "final.gds, the routed layout streamed by KLayout with the kit's cell layouts and the slice's "
                  "GDS. The SRAM cells are empty, because the kit has no layout for them",
        "liberty": "timing model of both levels flat (the final netlists and SPEF of the top and of the slice in "
                   "each copy), write_timing_model in flow/top/flat_liberty.tcl",
        "early": "the same model with the early clock-to-output arcs, the min library of the corner",
        "notes": [
            "The netlist and the SPEF stop at the slice instances, whose own netlist, SPEF and Liberty come with "
            "the slice's hand-off. The timing figures below read the slice through its Liberty view at each "
            "corner and the SRAM through the kit's one typical view, which the constraints derate by 10%.",
            "The Liberty models of srx_top were written from flat timing of both levels, so they stand alone and "
            "need no slice view. Their setup and hold values at the inputs include the constraints' 5% derates "
            "and the BUFx4 drivers' edges, less the drivers' own delays, which the chip's session adds at the "
            "model's pins. Each corner's model comes as two libraries that differ only in their clock-to-output "
            "arcs: srx_top_<corner>.lib with the late ones and srx_top_<corner>_early.lib with the early ones. "
            "A chip reads the early one as the min library of the corner (read_liberty -min in OpenSTA), or hold "
            "at the outputs is timed with the late arcs and is optimistic. The chip's derates move both.",
        ],
    },
}


def read_summary(path):
    clocks = []
    findings = []
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "clock":
                clocks.append((words[1], f"{float(words[3]):g}", words[8]))
            elif words[0] == "check_setup":
                findings.append(line.split(None, 1)[1].strip())
            elif words[0] == "worst":
                figures[words[1]] = float(words[2])
    return clocks, findings, figures


def wrap(text, width=100):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    lines.append(line)
    return "\n".join(lines)


def heading(title):
    return f"{title}\n{'-' * len(title)}"


def main():
    design, folder, sessions = sys.argv[1:4]
    level = LEVELS[design]
    views = f"flow/{level['level']}/views.tcl"

    rows = [
        (f"{design}.gds", "all", "both", level["layout"]),
        (f"{design}.lef", "all", "both", f"abstract of the final layout, write_abstract_lef in {views}"),
    ]
    for corner, _ in CORNERS:
        rows.append((f"{design}_{corner.lower()}.lib", corner, "func", level["liberty"]))
        if "early" in level:
            rows.append((f"{design}_{corner.lower()}_early.lib", corner, "func", level["early"]))
    rows.append((f"{design}.v", "all", "both", "final.v, the netlist of the final layout"))
    rows.append((f"{design}.spef", "SS, TT, FF", "both", "final.spef, extracted by OpenROAD from the final layout"))
    for mode in MODES:
        for corner, _ in CORNERS:
            rows.append((f"{design}.{mode}.{corner.lower()}.sdc", corner, mode,
                         f"constraints/{design}.{mode}.sdc with constraints/{design}.common.sdc, resolved on the "
                         "final layout by flow/handoff/sdc_session.tcl"))
    rows.append(("readme.txt", "", "", "this list, written by flow/handoff/readme.py"))
    missing = [row[0] for row in rows[:-1] if not os.path.isfile(os.path.join(folder, row[0]))]
    if missing:
        raise SystemExit(f"{folder}: missing {', '.join(missing)}")

    clocks = {}
    timing = []
    for mode in MODES:
        for corner, _ in CORNERS:
            found = {}
            for liberty, suffix in LIBERTIES:
                summary = os.path.join(sessions, f"{design}.{mode}.{corner.lower()}.{suffix}")
                mode_clocks, findings, figures = read_summary(summary)
                found[liberty] = (mode_clocks, f"{figures['setup']:.3f}", f"{figures['hold']:.3f}",
                                  " ".join(findings) if findings else "clean")
                timing.append((mode, corner, liberty) + found[liberty][1:])
            clocks[mode] = found["edited"][0]
            # The text below says that the edit changes nothing in func mode.
            if mode == "func" and found["edited"] != found["kit"]:
                raise SystemExit(f"{design} func {corner}: the edited and the kit's Liberty give different clocks, "
                                 "slacks or findings")

    # Unconstrained endpoints in shift mode
    unconstrained = {liberty: set() for liberty, _ in LIBERTIES}
    for mode, corner, liberty, setup, hold, findings in timing:
        if mode == "shift":
            match = re.search(r"There (?:are|is) (\d+) unconstrained endpoints?\.", findings)
            unconstrained[liberty].add(int(match.group(1)) if match else 0)
    if min(unconstrained["kit"]) <= max(unconstrained["edited"]):
        raise SystemExit(f"{design} shift: the kit's Liberty leaves no more endpoints unconstrained than the edited")
    counts = {liberty: " or ".join(str(count) for count in sorted(values)) for liberty, values in unconstrained.items()}

    out = [f"{design} hand-off", "=" * len(f"{design} hand-off"), ""]
    out.append(wrap(f"{level['opening']} These files were written by make from its final layout, and this "
                    "readme lists every one of them. They are used with the ASAP7 kit's standard-cell Liberty of "
                    "the same corner and the kit's LEF and GDS."))
    out += ["", heading("Files"), ""]
    width = max(len(row[0]) for row in rows)
    out.append(f"{'file':{width}}  {'corner':10}  {'mode':5}  made from")
    for name, corner, mode, source in rows:
        out.append(f"{name:{width}}  {corner:10}  {mode:5}  {source}")
    out += ["", heading("Corners and parasitics"), ""]
    for corner, text in CORNERS:
        out.append(f"{corner}  {text}")
    out.append("")
    out.append(wrap("The kit has one set of extraction rules, so the layout was extracted once, and the one SPEF "
                    "serves SS, TT and FF alike. Each corner reads it with its own Liberty. There is no separate "
                    "slow or fast extraction."))
    out += ["", heading("Constraints"), ""]
    out.append(wrap("Each SDC stands alone: clocks, uncertainties, case analysis, exceptions, port delays, "
                    "driving cells, loads and derates, with no source command, proc or file path. It has been read "
                    "back in OpenSTA only. Times are in ps and capacitances in fF. The project's constraints count the "
                    "port delays from the clock's arrival at one register near the mean latency of that clock. "
                    "The resolved files add that arrival to each port delay as a number, so that every delay "
                    "counts from the clock's edge at its port. The figure holds at the file's own corner only, "
                    "and every corner has its own SDC. The register was chosen with the SPEF read, among every flop "
                    "of the clock including those behind clock gates, so the arrivals were timed with the edited "
                    "Liberty that is described under Timing at hand-off. The Liberty views were written in func "
                    "mode."))
    for note in level["notes"]:
        out += ["", wrap(note)]
    out += ["", heading("Clocks"), ""]
    out.append(f"{'mode':6} {'clock':10} {'period':>7}  source")
    for mode in MODES:
        for name, period, sources in clocks[mode]:
            out.append(f"{mode:6} {name:10} {period:>7}  {sources.replace(',', ', ')}")
    out += ["", heading("Timing at hand-off"), ""]
    out.append(wrap("Worst slack in ps of the final layout with its SPEF and the resolved SDC, in OpenROAD. The "
                    "rows marked edited read the kit's Liberty with the one edit given below, and those marked kit "
                    "read the kit's files as they stand. The edited rows time every flop and are the hand-off's "
                    "figures. With the edited files, the project's own constraints gave the same clocks, case "
                    "analysis, exceptions and slacks (at the worst path and at every port) to within 0.002 ps. The "
                    "last column is what OpenSTA's check_setup reported."))
    out.append("")
    out.append(f"{'mode':6} {'corner':6} {'Liberty':7} {'setup':>10} {'hold':>10}  check_setup")
    for mode, corner, liberty, setup, hold, findings in timing:
        out.append(f"{mode:6} {corner:6} {liberty:7} {setup:>10} {hold:>10}  {findings}")
    out.append("")
    out.append(wrap("In shift mode scan_en holds the test enable (SE) of every clock gate at 1. In the kit's "
                    "sequential Liberty each clock gate (ICG cells) has a falling arc from CLK to GCLK with the "
                    "condition below, which is then always true. OpenSTA disables a cell's unconditional arcs while "
                    "a conditional arc between the same pins is true. The gate's only rising arc from CLK to GCLK "
                    "is unconditional, so no rising clock edge passes a clock gate."))
    out.append("")
    out.append('    when : "(ENA) + (!ENA * SE)";')
    out.append("")
    out.append(wrap("With the kit's files as they stand, the flops behind the clock gates are therefore unclocked "
                    f"in shift mode. OpenSTA's check_setup reports {counts['kit']} unconstrained endpoints in the "
                    f"kit rows for shift mode, against {counts['edited']} in the edited rows, and the kit rows' "
                    "slacks leave out every path to or from those flops. The edited rows time them with the same "
                    "SDC."))
    out.append("")
    out.append(wrap("The edited files are copies of the three sequential files of the corner "
                    "(asap7sc7p5t_SEQ_LVT, _RVT and _SLVT, each _<corner>_nldm_220123.lib) with that line deleted "
                    "from every timing group of type combinational_fall that holds it. Nothing else is changed, "
                    "and the kit's other files are read as they are. In func mode SE is held at 0, the condition "
                    "is not constant, and both give the same figures."))
    with open(os.path.join(folder, "readme.txt"), "w") as handle:
        handle.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
