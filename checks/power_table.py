#!/usr/bin/env python3
"""Power of a sign-off run by unit and by kind, from its power/instances.tsv, held to its report.json.

Every line of the table is read: a missing or wrong header, an empty file, a row with the wrong number
of fields, a field that is not a plain number, a total that is not the sum of its parts, a duplicate
instance or a file that does not end with a newline makes it fail. The kind totals it sums (clock,
sequential, combinational, macro), the Liberty parts (internal, switching, leakage), the grand total and
the counts of registers and placed cells are then held to the sign-off's own figures of the same run,
each within --tolerance-mw; any one off fails.

Kinds, each instance in the first that takes it:
  macro          a cell named by --macro-mw: its Liberty power plus the specification's IR figure per
                 macro, which the sign-off adds to the macro and the table does not carry;
  clock          the cells that drive a clock net: the integrated clock gates (ICG*) and the clock
                 tree's buffers, named clkbuf_* and clkload* (the memories' clkbuf_macro_* among them);
  sequential     flip-flops and latches (ASAP7 DFF*, SDF*, ASYNC_DFF*, DHL*, DLL*);
  combinational  every other cell, fill and tap cells included.
Rows are the units, the first component of the instance name (u_beam[3] and u_dft0 count as u_beam and
u_dft unless --split), and rows of their own for the clock tree's buffers, the memories' clock buffers,
the cells whose names carry no unit (repair, hold and port buffers: hold*, rebuffer*, input*, output*,
load_slew*, remap*, _NNNN_), the spare cells (spare_*, whose flops are counted apart from the registers,
since the sign-off does not count a flop that drives nothing) and fill and tap cells. Exit 0 on pass, 1 on any failure with the reasons,
2 when it cannot start (arguments).
"""

import argparse
import json
import math
import os
import re
import sys
import textwrap

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
NUMBER = re.compile(r"^[+-]?(?:\d+\.?\d*|\.\d+)(?:[eE][+-]?\d+)?$")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
KINDS = ["clock", "sequential", "combinational", "macro"]
# The units in the order of the design's data path, then the rows without a unit.
UNITS = ["u_input", "u_fold", "u_dft", "u_seq", "u_beam", "u_power", "u_cfar", "u_regs", "u_regport",
         "u_rst_smp", "u_rst_reg"]
TREE, MEMORY_CLOCK, NO_UNIT, SPARE, FILL = ("clock tree buffers", "memory clock buffers",
                                            "no unit: repair, hold, port", "spare cells", "fill and tap cells")
OWN_ROWS = [TREE, MEMORY_CLOCK, NO_UNIT, SPARE, FILL]
REPORT_KINDS = {"clock": "clock_power_mw", "sequential": "sequential_power_mw",
                "combinational": "combinational_power_mw", "macro": "macro_power_mw"}
REPORT_PARTS = {"internal": "internal_power_mw", "switching": "switching_power_mw",
                "leakage": "leakage_power_mw"}
MAX_SHOWN = 12


class Failure(Exception):
    pass


def row_of(instance, cell, split):
    """The table row of one instance: its unit, or one of the rows without a unit."""
    if PHYSICAL.match(cell):
        return FILL
    if instance.startswith("spare_"):
        return SPARE
    if instance.startswith("clkbuf_macro_"):
        return MEMORY_CLOCK
    if instance.startswith("clkbuf_") or instance.startswith("clkload"):
        return TREE
    first = instance.split(".", 1)[0]
    if "." in instance and first.startswith("u_"):
        if split:
            return first
        return re.sub(r"\d+$", "", re.sub(r"(\[\d+\])+$", "", first))
    return NO_UNIT


def kind_of(instance, cell, row, macro_mw):
    if cell in macro_mw:
        return "macro"
    if CLOCK_GATE.match(cell) or row in (TREE, MEMORY_CLOCK):
        return "clock"
    if SEQUENTIAL.match(cell):
        return "sequential"
    return "combinational"


class Run:
    """One run's table, read line by line; problems are collected, and the caller fails on any."""

    def __init__(self, label, instances, report, macro_mw, split, taken=()):
        self.label = label
        self.taken = set(taken)
        self.instances_path = instances
        self.report_path = report
        self.problems = []
        self.rows = {}          # row -> kind -> [cells, mW]
        self.parts = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
        self.liberty_mw = 0.0
        self.ir_mw = 0.0
        self.macros = []        # (instance, row, cell, internal, switching, leakage, ir) in mW
        self.largest = []       # (mW, instance, cell, row, kind), macros aside
        self.count = 0
        self.counts = {"sequential": 0, "spare_sequential": 0, "placed": 0, "fill": 0, "macro": 0}
        self.figures = {}
        self.read_report(report)
        self.read_table(instances, macro_mw, split)

    def problem(self, text):
        self.problems.append(text)

    def read_report(self, path):
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            self.problem("%s: cannot read the report: %s" % (path, error))
            return
        figures = report.get("figures") if isinstance(report, dict) else None
        if not isinstance(figures, dict):
            self.problem("%s: no \"figures\" object" % path)
            return
        for key in ["power_mw", "pad_power_mw"] + list(REPORT_KINDS.values()) + list(REPORT_PARTS.values()):
            value = figures.get(key)
            if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
                self.problem("%s: figure %s is missing or not a number (%r)" % (path, key, value))
            else:
                self.figures[key] = float(value)
        for key in ("registers", "placed_cells"):
            if isinstance(figures.get(key), (int, float)):
                self.figures[key] = figures[key]

    def read_table(self, path, macro_mw, split):
        try:
            handle = open(path, newline="")
        except OSError as error:
            self.problem("%s: cannot read: %s" % (path, error))
            return
        seen = {}
        last = None
        with handle:
            for number, line in enumerate(handle, 1):
                last = line
                if not line.endswith("\n"):
                    self.problem("%s:%d: the last line has no newline: the file is cut off" % (path, number))
                    line += "\n"
                fields = line[:-1].split("\t")
                if number == 1:
                    if fields != HEADER:
                        self.problem("%s:1: header is %r, expected %r" % (path, "\t".join(fields), "\t".join(HEADER)))
                        if len(fields) == len(HEADER) and all(NUMBER.match(f) for f in fields[2:]):
                            self.read_row(path, number, fields, seen, macro_mw, split)
                    continue
                self.read_row(path, number, fields, seen, macro_mw, split)
        if last is None:
            self.problem("%s: the file is empty (no header, no rows)" % path)
        elif self.count == 0:
            self.problem("%s: no instance rows after the header" % path)

    def read_row(self, path, number, fields, seen, macro_mw, split):
        where = "%s:%d" % (path, number)
        if len(fields) != len(HEADER):
            self.problem("%s: %d fields, expected %d: %r" % (where, len(fields), len(HEADER), "\t".join(fields)[:120]))
            return
        instance, cell = fields[0], fields[1]
        if not instance or not cell or instance != instance.strip() or cell != cell.strip():
            self.problem("%s: empty or padded instance or cell name: %r" % (where, "\t".join(fields[:2])))
            return
        values = []
        for name, text in zip(HEADER[2:], fields[2:]):
            if not NUMBER.match(text):
                self.problem("%s: %s of %s is not a number: %r" % (where, name, instance, text))
                return
            values.append(float(text))
        internal, switching, leakage, total = values
        if not all(math.isfinite(v) for v in values):
            self.problem("%s: %s has a power out of range: %r" % (where, instance, fields[2:]))
            return
        # The sign-off's timer adds the parts in single precision: 1e-7 of the total apart at most in 1.2.
        if abs(total - (internal + switching + leakage)) > 1e-6 * abs(total) + 1e-15:
            self.problem("%s: total_w %s of %s is not internal + switching + leakage (%.9g)" %
                         (where, fields[5], instance, internal + switching + leakage))
            return
        if instance in seen:
            self.problem("%s: instance %s is listed again (first on line %d)" % (where, instance, seen[instance]))
            return
        seen[instance] = number
        if not KIT_CELL.match(cell) and cell not in macro_mw:
            self.problem("%s: cell %s of %s is no ASAP7 kit cell and has no --macro-mw figure" % (where, cell, instance))
            return
        self.count += 1
        row = row_of(instance, cell, split)
        kind = kind_of(instance, cell, row, macro_mw)
        mw = total * 1e3
        self.liberty_mw += mw
        self.parts["internal"] += internal * 1e3
        self.parts["switching"] += switching * 1e3
        self.parts["leakage"] += leakage * 1e3
        if kind == "macro":
            ir = macro_mw[cell]
            self.ir_mw += ir
            self.macros.append((instance, row, cell, internal * 1e3, switching * 1e3, leakage * 1e3, ir))
            mw += ir
            self.counts["macro"] += 1
        else:
            self.largest.append((mw, instance, cell, row, kind))
            if len(self.largest) > 200:
                self.largest.sort(reverse=True)
                del self.largest[10:]
            if row == FILL:
                self.counts["fill"] += 1
            else:
                self.counts["placed"] += 1
        if kind == "sequential" and row == SPARE and instance not in self.taken:
            self.counts["spare_sequential"] += 1
        elif kind == "sequential":
            self.counts["sequential"] += 1
        cell_sum = self.rows.setdefault(row, {}).setdefault(kind, [0, 0.0])
        cell_sum[0] += 1
        cell_sum[1] += mw

    def kind_total(self, kind):
        return sum(kinds.get(kind, [0, 0.0])[1] for kinds in self.rows.values())

    def row_total(self, row):
        return sum(value[1] for value in self.rows.get(row, {}).values())

    def row_cells(self, row):
        return sum(value[0] for value in self.rows.get(row, {}).values())

    def total(self):
        return self.liberty_mw + self.ir_mw

    def ordered_rows(self):
        units = sorted((row for row in self.rows if row not in OWN_ROWS), key=unit_order)
        return units + [row for row in OWN_ROWS if row in self.rows]


def unit_order(row):
    """The design's order of units, u_beam[2] and u_dft1 of --split beside their unit, unknown units last."""
    base = re.sub(r"\d+$", "", re.sub(r"(\[\d+\])+$", "", row))
    index = re.findall(r"\d+", row[len(base):])
    return (UNITS.index(base) if base in UNITS else len(UNITS), base, [int(i) for i in index], row)


def ordered_union(runs):
    rows = set(row for run in runs for row in run.rows)
    return sorted((row for row in rows if row not in OWN_ROWS), key=unit_order) + \
        [row for row in OWN_ROWS if row in rows]


def table(run, out):
    out.append("Power by unit and kind, mW (%s; Liberty power from %s, the macros' IR figures added; "
               "cells counts every instance, the macros in their unit)" % (run.label, run.instances_path))
    head = "%-30s %8s %9s %10s %13s %9s %9s %6s" % ("unit", "cells", "clock", "sequential", "combinational",
                                                      "macro", "total", "share")
    out.append(head)
    out.append("-" * len(head))
    grand = run.total()
    for row in run.ordered_rows():
        kinds = run.rows[row]
        values = ["%9.3f" % kinds[k][1] if k in kinds else "%9s" % "-" for k in KINDS]
        out.append("%-30s %8d %9s %10s %13s %9s %9.3f %5.1f%%" % (
            row, run.row_cells(row), values[0], values[1], values[2], values[3], run.row_total(row),
            100.0 * run.row_total(row) / grand if grand else 0.0))
    out.append("-" * len(head))
    out.append("%-30s %8d %9.3f %10.3f %13.3f %9.3f %9.3f %5.1f%%" % (
        "total", run.count, *[run.kind_total(k) for k in KINDS], grand, 100.0))
    signoff = [run.figures.get(REPORT_KINDS[k]) for k in KINDS] + [run.figures.get("power_mw")]
    out.append("%-30s %8s %9s %10s %13s %9s %9s" % (
        "sign-off (report.json)", "", *["%.3f" % v if v is not None else "?" for v in signoff]))


def verify(run, tolerance, out):
    """The kinds, parts, total and counts beside the sign-off's figures; failing lines are problems."""
    out.append("")
    out.append("%s beside the sign-off's figures of the same run (%s), tolerance %.3f mW" %
               (run.label, run.report_path, tolerance))
    head = "%-34s %12s %12s %11s  %s" % ("figure", "this script", "sign-off", "difference", "verdict")
    out.append(head)
    out.append("-" * len(head))

    def line(name, ours, key, note=""):
        theirs = run.figures.get(key)
        if theirs is None:
            out.append("%-34s %12.4f %12s %11s  %s" % (name, ours, "?", "", "FAIL (no %s)" % key))
            return
        difference = ours - theirs
        if abs(difference) < 5e-5:
            difference = 0.0
        verdict = "ok" if abs(difference) <= tolerance else "FAIL"
        out.append("%-34s %12.4f %12.4f %+11.4f  %s%s" % (name, ours, theirs, difference, verdict, note))
        if verdict != "ok":
            run.problem("%s %.4f mW differs from the sign-off's %s %.4f mW by %+.4f mW (tolerance %.3f)" %
                        (name, ours, key, theirs, difference, tolerance))

    for kind in KINDS:
        note = ""
        if kind == "macro":
            note = "  (Liberty %.4f + IR %.4f for %d macros)" % (run.kind_total("macro") - run.ir_mw, run.ir_mw,
                                                                 len(run.macros))
        line("%s_power_mw" % kind, run.kind_total(kind), REPORT_KINDS[kind], note)
    line("pad_power_mw", 0.0, "pad_power_mw", "  (no pad cells in the block; no kind of this table)")
    line("power_mw (grand total)", run.total(), "power_mw")
    for part in ("internal", "switching", "leakage"):
        line("%s_power_mw (Liberty, tsv)" % part, run.parts[part], REPORT_PARTS[part])
    # Spare flops drive nothing, so they are not among the sign-off's registers; they are counted apart.
    out.append("%-34s %12d %12s %11s  %s" % ("spare flops (not registers)", run.counts["spare_sequential"], "-", "",
                                             "counted apart, in the row '%s'" % SPARE))
    counts = [("registers (sequential cells)", run.counts["sequential"], "registers"),
              ("placed_cells (no fill, tap, macro)", run.counts["placed"], "placed_cells")]
    for name, ours, key in counts:
        theirs = run.figures.get(key)
        if theirs is None:
            out.append("%-34s %12d %12s %11s  %s" % (name, ours, "-", "", "not in the report, not held"))
        elif ours == theirs:
            out.append("%-34s %12d %12d %+11d  ok" % (name, ours, theirs, 0))
        else:
            out.append("%-34s %12d %12d %+11d  FAIL" % (name, ours, theirs, ours - theirs))
            run.problem("%s: %d in the table, %d in the sign-off's %s" % (name, ours, theirs, key))


def macros(run, out):
    out.append("")
    out.extend(textwrap.wrap("Macros of %s, mW: Liberty internal (the clock pin's energy per edge, and the small "
                             "energies of the other pins), switching, leakage, and the IR figure added per macro"
                             % run.label, width=110))
    head = "%-44s %-16s %9s %9s %9s %9s %9s" % ("macro", "cell", "internal", "switching", "leakage", "IR", "total")
    out.append(head)
    out.append("-" * len(head))
    sums = [0.0] * 4
    for instance, row, cell, internal, switching, leakage, ir in sorted(run.macros):
        out.append("%-44s %-16s %9.3f %9.3f %9.3f %9.3f %9.3f" % (instance, cell, internal, switching, leakage, ir,
                                                                    internal + switching + leakage + ir))
        for i, value in enumerate((internal, switching, leakage, ir)):
            sums[i] += value
    out.append("%-44s %-16s %9.3f %9.3f %9.3f %9.3f %9.3f" % ("total, %d macros" % len(run.macros), "", *sums,
                                                                sum(sums)))


def largest(run, out):
    out.append("")
    out.append("The ten largest instances of %s other than the macros, uW" % run.label)
    head = "%-52s %-24s %-28s %-13s %9s" % ("instance", "cell", "row", "kind", "total")
    out.append(head)
    out.append("-" * len(head))
    for mw, instance, cell, row, kind in sorted(run.largest, reverse=True)[:10]:
        out.append("%-52s %-24s %-28s %-13s %9.2f" % (instance, cell, row, kind, mw * 1e3))
    out.append("")
    out.append("The five largest (unit, kind) cells of %s other than the macros, mW" % run.label)
    cells = [(value[1], row, kind, value[0]) for row, kinds in run.rows.items() for kind, value in kinds.items()
             if kind != "macro"]
    grand = run.total()
    for mw, row, kind, count in sorted(cells, reverse=True)[:5]:
        out.append("  %-30s %-14s %9.3f mW %5.1f%% of the total, %d cells" % (row, kind, mw, 100.0 * mw / grand, count))


def compare(base, run, out):
    out.append("")
    out.append("%s against %s, mW (change = %s - %s)" % (run.label, base.label, run.label, base.label))
    head = "%-30s %10s %10s %10s %10s %9s %9s %10s %13s %9s" % (
        "unit", "n " + base.label[:8], "n " + run.label[:8], base.label[:10], run.label[:10], "change",
        "clock", "sequential", "combinational", "macro")
    out.append(head)
    out.append("-" * len(head))
    for row in ordered_union([base, run]) + ["total"]:
        if row == "total":
            out.append("-" * len(head))
            b, r = base.total(), run.total()
            bc, rc = base.count, run.count
            deltas = [run.kind_total(k) - base.kind_total(k) for k in KINDS]
        else:
            b, r = base.row_total(row), run.row_total(row)
            bc, rc = base.row_cells(row), run.row_cells(row)
            deltas = [run.rows.get(row, {}).get(k, [0, 0.0])[1] - base.rows.get(row, {}).get(k, [0, 0.0])[1]
                      for k in KINDS]
        changes = [round(value, 3) + 0.0 for value in [r - b] + deltas]   # no -0.000
        out.append("%-30s %10d %10d %10.3f %10.3f %+9.3f %+9.3f %+10.3f %+13.3f %+9.3f" % (row, bc, rc, b, r, *changes))


def run_paths(folder, instances, report, what):
    if folder:
        if instances or report:
            raise Failure("give either a folder (%s) or the tsv and the report, not both" % what)
        return os.path.join(folder, "power", "instances.tsv"), os.path.join(folder, "report.json")
    return instances, report




def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", metavar="DIR", help="a sign-off run folder: DIR/power/instances.tsv, DIR/report.json")
    parser.add_argument("--instances", metavar="TSV", help="the run's power/instances.tsv")
    parser.add_argument("--report", metavar="JSON", help="the same run's report.json")
    parser.add_argument("--macro-mw", metavar="CELL=MW", action="append", default=[], required=True,
                        help="the IR figure per macro of CELL that the sign-off adds (signoff/*.limits.toml [power])")
    parser.add_argument("--baseline", "--compare", metavar="DIR", dest="baseline",
                        help="a baseline sign-off run folder, to print beside the run with the change")
    parser.add_argument("--baseline-instances", metavar="TSV")
    parser.add_argument("--baseline-report", metavar="JSON")
    parser.add_argument("--label", default=None, help="the run's name in the table (default: its folder)")
    parser.add_argument("--baseline-label", default=None)
    parser.add_argument("--taken", metavar="INSTANCE", action="append", default=[],
                        help="a spare flop that a metal-only change made a register, counted with the registers")
    parser.add_argument("--baseline-taken", metavar="INSTANCE", action="append", default=[],
                        help="the same for the baseline run")
    parser.add_argument("--tolerance-mw", type=float, default=0.01,
                        help="how far a sum may be from the sign-off's figure (default 0.01 mW)")
    parser.add_argument("--split", action="store_true", help="a row per u_beam[N] and u_dftN")
    parser.add_argument("-o", "--output", metavar="FILE", help="write the table here too")
    args = parser.parse_args()

    out = []
    try:
        macro_mw = {}
        for item in args.macro_mw:
            cell, _, value = item.partition("=")
            if not cell or not NUMBER.match(value):
                raise Failure("--macro-mw %r: expected CELL=MW" % item)
            macro_mw[cell] = float(value)
        instances, report = run_paths(args.run, args.instances, args.report, "run")
        if not instances or not report:
            raise Failure("give --run DIR, or --instances and --report")
        base_instances, base_report = run_paths(args.baseline, args.baseline_instances, args.baseline_report,
                                                "baseline")
        if bool(base_instances) != bool(base_report):
            raise Failure("give both --baseline-instances and --baseline-report")
    except Failure as error:
        print("power_table: cannot run: %s" % error, file=sys.stderr)
        sys.exit(2)

    def label(given, path):
        if given:
            return given
        folder = os.path.dirname(os.path.abspath(path))
        if os.path.basename(folder) == "power":
            return os.path.basename(os.path.dirname(folder))
        return os.path.splitext(os.path.basename(path))[0]

    runs = [Run(label(args.label, instances), instances, report, macro_mw, args.split, args.taken)]
    if base_instances:
        base_label = label(args.baseline_label, base_instances)
        if base_label == runs[0].label:
            base_label += " (baseline)"
        runs.append(Run(base_label, base_instances, base_report, macro_mw, args.split, args.baseline_taken))
    for run in runs:
        if run.problems:
            continue
        table(run, out)
        verify(run, args.tolerance_mw, out)
    if not any(run.problems for run in runs):
        run = runs[0]
        out.append("")
        out.extend(textwrap.wrap("Kinds: macro = the cells named by --macro-mw (%s), Liberty power plus the IR figure per macro; "
                   "clock = integrated clock gates (ICG*) and the tree's buffers named clkbuf_*, clkload* "
                   "(clkbuf_macro_* the memories'), i.e. the cells whose output drives a clock net; sequential = "
                   "DFF*, SDF*, ASYNC_DFF*, DHL*, DLL*; combinational = the rest, fill and tap cells included. "
                   "Each cell in the first kind that takes it." % ", ".join("%s %g mW" % item
                                                                         for item in sorted(macro_mw.items())),
                                 width=110))
        macros(run, out)
        largest(run, out)
        if len(runs) == 2:
            compare(runs[1], runs[0], out)
    problems = [(run, text) for run in runs for text in run.problems]
    if out:
        out.append("")
    for run, text in problems[:MAX_SHOWN]:
        out.append("power_table: FAIL: %s: %s" % (run.label, text))
    if len(problems) > MAX_SHOWN:
        out.append("power_table: FAIL: ... and %d more problems" % (len(problems) - MAX_SHOWN))
    out.append("power_table: %s" % ("pass" if not problems else "fail (%d problem%s)" %
                                     (len(problems), "" if len(problems) == 1 else "s")))
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if args.output:
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, "w") as handle:
            handle.write(text)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
