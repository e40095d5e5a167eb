#!/usr/bin/env python3
import argparse
import importlib.util
import math
import re
import sys
from fractions import Fraction
from pathlib import Path

BEAMS = 8
KINDS = ("u_accumulator_gate", "u_drain_gate")
CODE_LENGTH = 127
SET_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
NUMBER = re.compile(r"^[+-]?(?:\d+\.?\d*|\.\d+)(?:[eE][+-]?\d+)?$")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
TEST_TASK = re.compile(r"^\s*task automatic test_(\w+)\(\);\s*$")
CASE_CALL = re.compile(r'\b(?:load_case|single_run)\("(\w+)"')
SIM_TILE = re.compile(r"^GATE TILE (\S+) edges (\d+) open (\d+) unexpected (\d+) "
                      r"masked_cycles (\d+) shut_cycles (\d+)$")
SIM_QUAD = re.compile(r"^GATE QUAD (\S+) edges (\d+) open (\d+) shut (\d+) masked (\d+)$")
SIM_END = re.compile(r"^GATE END lanes (\d+) cycles (\d+) at ")
MAX_SHOWN = 12

# A tile whose gate clocks at less than this part of the busiest tile gate's rate is taken as masked: on a run it
# clocks only in the reset cycles, in which every gate is open by design.
IDLE_PART = 0.01
# Rates in the sign-off's file carry six digits, so two equal counts can differ by this much.
RATE_DIGITS = 1e-5


class Failure(Exception):
    pass


def tile_gate(beam):
    return "u_beam[%d].u_clock_gate" % beam


def quad_gate(beam, quad, kind):
    return "u_beam[%d].u_quad[%d].%s" % (beam, quad, kind)


def number(text, where):
    if not NUMBER.match(text) or not math.isfinite(float(text)):
        raise Failure("%s: '%s' is not a number" % (where, text))
    return float(text)


def fraction(text):
    try:
        value = float(Fraction(text))
    except (ValueError, ZeroDivisionError):
        raise argparse.ArgumentTypeError("'%s' is not a number or a fraction" % text)
    if not 0 < value <= 1:
        raise argparse.ArgumentTypeError("share %s is not in (0, 1]" % text)
    return value


# SIGN-OFF FILES
def read_activity(path):
    """Every line of the activity file: the name of each pin with its toggle rate per second and duty."""
    activity = {}
    lines = Path(path).read_text().split("\n")
    if lines[-1] != "":
        raise Failure("%s does not end with a newline" % path)
    lines.pop()
    index = 0
    while index < len(lines) and lines[index].startswith("set "):
        where = "%s:%d" % (path, index + 1)
        match = SET_LINE.match(lines[index])
        if not match:
            raise Failure("%s: cannot parse '%s'" % (where, lines[index][:120]))
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        rate = number(match.group(2), where)
        duty = number(match.group(3), where)
        if rate < 0 or not 0 <= duty <= 1:
            raise Failure("%s: rate %s or duty %s out of range" % (where, match.group(2), match.group(3)))
        if name in activity:
            raise Failure("%s: %s a second time" % (where, name))
        activity[name] = (rate, duty)
        index += 1
    if not activity:
        raise Failure("%s holds no activity" % path)

    # The rest is the loop that applies the values, one block whose braces close at the end of the file.
    rest = lines[index:]
    if not rest or not rest[0].startswith("foreach "):
        raise Failure("%s:%d: cannot parse '%s'" % (path, index + 1, rest[0][:120] if rest else "end of file"))
    depth = 0
    for offset, line in enumerate(rest):
        depth += line.count("{") - line.count("}")
        if depth < 0 or (depth == 0 and offset != len(rest) - 1) or line.startswith("set \"::so::"):
            raise Failure("%s:%d: cannot parse '%s'" % (path, index + offset + 1, line[:120]))
    if depth != 0:
        raise Failure("%s: the loop at line %d does not close" % (path, index + 1))
    return activity


def read_instances(path):
    """Every row of the power table: the cell and total power of each instance."""
    instances = {}
    with open(path) as handle:
        text = handle.read()
    if not text.endswith("\n"):
        raise Failure("%s does not end with a newline" % path)
    lines = text.split("\n")[:-1]
    if not lines or lines[0].split("\t") != HEADER:
        raise Failure("%s:1: header is not %s" % (path, " ".join(HEADER)))
    for number_of_line, line in enumerate(lines[1:], start=2):
        where = "%s:%d" % (path, number_of_line)
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise Failure("%s: %d fields, expected %d" % (where, len(fields), len(HEADER)))
        powers = [number(field, where) for field in fields[2:]]
        if fields[0] in instances:
            raise Failure("%s: %s a second time" % (where, fields[0]))
        instances[fields[0]] = (fields[1], powers[3])
    return instances


def similar(names, kind):
    found = sorted(name for name in names if kind in name)
    return ", ".join(found[:4]) if found else "none"


def signoff_counts(activity, instances, quads):
    """GCLK rates of the tile and lane quad gates, each gate also in the power table as an ICG cell."""
    rates = {}
    cells = {}
    missing = []
    for beam in range(BEAMS):
        gates = [tile_gate(beam)] + [quad_gate(beam, quad, kind) for quad in range(quads) for kind in KINDS]
        for gate in gates:
            pin = gate + ".u_icg.GCLK"
            instance = gate + ".u_icg"
            if pin not in activity:
                missing.append("%s not in the activity file" % pin)
            else:
                rates[gate] = activity[pin][0]
            if instance not in instances:
                missing.append("%s not in the power table" % instance)
            elif not CLOCK_GATE.match(instances[instance][0]):
                missing.append("%s is a %s, not a clock gate" % (instance, instances[instance][0]))
            else:
                cells[gate] = instances[instance]
    if missing:
        quad_pins = [quad_gate(beam, quad, kind) + ".u_icg.GCLK" for beam in range(BEAMS) for quad in range(quads)
                     for kind in KINDS]
        hints = ("; names with u_quad in the activity file: %s" % similar(activity, ".u_quad[")
                 if not any(pin in activity for pin in quad_pins) else "")
        raise Failure("gates missing (%d of %d GCLK pins and instances of the %d gates): %s%s" % (
            len(missing), 2 * BEAMS * (1 + 2 * quads), BEAMS * (1 + 2 * quads), "; ".join(missing[:MAX_SHOWN]), hints))
    return rates, cells


# SIMULATION LOG
def sim_counts(path, quads, lanes):
    """Edge counts of the wrapper bench's log, with the bench's own verdict."""
    text = Path(path).read_text()
    tiles = {}
    gates = {}
    ends = []
    problems = []
    for line in text.split("\n"):
        if line.startswith("GATE TILE "):
            match = SIM_TILE.match(line)
            if not match or match.group(1) in tiles:
                raise Failure("%s: cannot parse '%s'" % (path, line))
            tiles[match.group(1)] = [int(value) for value in match.groups()[1:]]
        elif line.startswith("GATE QUAD "):
            match = SIM_QUAD.match(line)
            if not match or match.group(1) in gates:
                raise Failure("%s: cannot parse '%s'" % (path, line))
            gates[match.group(1)] = [int(value) for value in match.groups()[1:]]
        elif line.startswith("GATE END "):
            match = SIM_END.match(line)
            if not match:
                raise Failure("%s: cannot parse '%s'" % (path, line))
            ends.append(int(match.group(1)))
        elif line.startswith("GATE FAIL") or line.startswith("BENCH FAIL") or line.startswith("%Error"):
            problems.append(line)
    if len(ends) != 1 or ends[0] != lanes:
        raise Failure("%s: no single GATE END line for LANES = %d, so the run did not end" % (path, lanes))
    if "BENCH PASS" not in text.split("\n"):
        problems.append("no BENCH PASS line")
    expected_tiles = {tile_gate(beam) for beam in range(BEAMS)}
    expected_gates = {quad_gate(beam, quad, kind) for beam in range(BEAMS) for quad in range(quads) for kind in KINDS}
    if set(tiles) != expected_tiles or set(gates) != expected_gates:
        absent = sorted((expected_tiles - set(tiles)) | (expected_gates - set(gates)))
        extra = sorted((set(tiles) - expected_tiles) | (set(gates) - expected_gates))
        raise Failure("%s: gates missing %s, unexpected %s" % (path, absent[:MAX_SHOWN] or "none",
                                                                extra[:MAX_SHOWN] or "none"))
    return tiles, gates, problems


# WORKLOAD
def bench_cases(bench, test):
    """The cases that the bench's task for TEST loads, in their order."""
    lines = Path(bench).read_text().split("\n")
    for index, line in enumerate(lines):
        match = TEST_TASK.match(line)
        if match and match.group(1) == test:
            names = []
            for body in lines[index + 1:]:
                if body.strip() == "endtask":
                    break
                names += [name for name in CASE_CALL.findall(body) if name not in names]
            if names:
                return names
            break
    raise Failure("%s: no case found in the task test_%s" % (bench, test))


def case_configs(model_path, cases, names):
    spec = importlib.util.spec_from_file_location("acq_model", model_path)
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)
    configs = {}
    for name in names:
        regs = Path(cases) / name / "regs.hex"
        if not regs.is_file():
            raise Failure("%s is missing" % regs)
        configs[name] = model.config_from_writes(model.read_writes(regs))
    return configs


def expected_shares(args, test, pass_cycles):
    """The expected share of each quad gate kind and the tiles that the test's cases mask, each with its reason."""
    names = bench_cases(args.bench, test)
    configs = case_configs(args.model, args.cases, names)
    enabled = 0
    for config in configs.values():
        enabled |= config.beam_mask
    masked_by_cases = [beam for beam in range(BEAMS) if not enabled >> beam & 1]

    drain_share = args.drain_share or (args.lanes + 1) / pass_cycles
    drain_text = "given" if args.drain_share else "%d/%d" % (args.lanes + 1, pass_cycles)
    codes = {config.code for config in configs.values()}
    if args.accumulator_share:
        accumulator_share = args.accumulator_share
        accumulator_text = "given"
    elif len(codes) != 1:
        raise Failure("the cases of test %s (%s) differ in their code; give --accumulator-share"
                      % (test, ", ".join(names)))
    else:
        code = codes.pop()
        if len(code) != CODE_LENGTH:
            raise Failure("the code of case %s has %d chips, expected %d" % (names[0], len(code), CODE_LENGTH))
        # The gate opens at pass_start and on every nonzero chip, and pass_start falls on chip 0.
        nonzero = sum(1 for chip in code if chip)
        opened = nonzero + (0 if code[0] else 1)
        accumulator_share = opened / pass_cycles
        accumulator_text = "%d/%d, %d nonzero chips of %d in case %s, chip 0 %s" % (
            opened, pass_cycles, nonzero, CODE_LENGTH, names[0],
            "nonzero, so pass_start opens no further cycle" if code[0] else "zero, so pass_start adds a cycle")

    print("expected share of the tile gate's: drain %.5f (%s), accumulator %.5f (%s), within %g%%%s" % (
        drain_share, drain_text, accumulator_share, accumulator_text, 100 * args.tolerance,
        "" if test == "workload" else "; shares are shown, not judged, on a run other than the workload"))
    print("BEAM_MASK of test %s's cases (%s): %s" % (
        test, ", ".join("%s 0x%02X" % (name, configs[name].beam_mask) for name in names),
        "u_beam %s masked throughout" % ", ".join(str(beam) for beam in masked_by_cases) if masked_by_cases else
        "the run masks no tile (beam_enable is low only until the case is written), so the masked-tile rule has "
        "nothing to judge in it"))
    return {"u_accumulator_gate": accumulator_share, "u_drain_gate": drain_share}, masked_by_cases


def judge_gates(rates, cells, gates, expected, masked, quads, judge_shares, tolerance, unit, failures):
    """The table of every gate, with the failures added; returns the number of shares judged."""
    print("%-40s %12s %9s %9s %9s %9s  %s" % ("gate", unit, "share", "expected", "deviation", "power_uW", "verdict"))
    judged = 0
    for beam in range(BEAMS):
        tile = tile_gate(beam)
        tile_rate = rates[tile]
        power = "%9.3f" % (cells[tile][1] * 1e6) if cells else "%9s" % "-"
        print("%-40s %12.6g %9s %9s %9s %s  %s" % (tile, tile_rate, "-", "-", "-", power,
                                                   "masked" if beam in masked else "tile gate"))
        for quad in range(quads):
            for kind in KINDS:
                gate = quad_gate(beam, quad, kind)
                rate = rates[gate]
                share = rate / tile_rate if tile_rate > 0 else (0.0 if rate == 0 else math.inf)
                deviation = share / expected[kind] - 1
                power = "%9.3f" % (cells[gate][1] * 1e6) if cells else "%9s" % "-"
                verdict = "pass masked" if beam in masked else "pass" if judge_shares else "shown"

                # Every lane quad enable holds the tile gate's, so a quad gate can clock only with its tile gate,
                # and in a masked tile only in the reset cycles.
                if rate > tile_rate * (1 + RATE_DIGITS):
                    verdict = "FAIL"
                    failures.append("%s clocks at %.6g against its %s tile gate's %.6g, so it clocks while %s" % (
                        gate, rate, "masked" if beam in masked else "running", tile_rate,
                        "the tile is masked" if beam in masked else "the tile gate is shut"))
                if beam not in masked and judge_shares:
                    judged += 1
                    if abs(deviation) > tolerance:
                        verdict = "FAIL"
                        failures.append("%s share %.5f of its tile gate's, expected %.5f within %g%%" % (
                            gate, share, expected[kind], 100 * tolerance))
                if gates is not None and gates[gate][2]:
                    verdict = "FAIL"
                    failures.append("%s clocks in %d cycles in which its tile gate is shut, %d of them with the beam "
                                    "masked" % (gate, gates[gate][2], gates[gate][3]))

                if beam in masked:
                    print("%-40s %12.6g %9s %9s %9s %s  %s" % (gate, rate, "-", "-", "-", power, verdict))
                else:
                    print("%-40s %12.6g %9.5f %9.5f %+8.2f%% %s  %s" % (gate, rate, share, expected[kind],
                                                                      100 * deviation, power, verdict))
    return judged


def sim_tables(tiles, gates, quads, masked_by_cases, failures):
    """Each tile's cycles and the quad gates' edges outside reset, from the simulation."""
    print("%-40s %9s %9s %9s %13s %11s" % ("tile gate", "edges", "in reset", "off step", "masked cycles",
                                           "shut cycles"))
    for beam in range(BEAMS):
        edges, opened, unexpected, masked_cycles, shut_cycles = tiles[tile_gate(beam)]
        print("%-40s %9d %9d %9d %13d %11d" % (tile_gate(beam), edges, opened, unexpected, masked_cycles, shut_cycles))
        if unexpected:
            failures.append("%s clocked in %d cycles with its enable sampled low, so the wrapper's sampling is out "
                            "of step" % (tile_gate(beam), unexpected))
        if beam in masked_by_cases and not masked_cycles:
            failures.append("%s has no masked cycle outside reset, so the masked-tile rule judged nothing there"
                            % tile_gate(beam))
    print("quad gate edges outside reset, with their share of the tile gate's edges outside reset:")
    for beam in range(BEAMS):
        tile_edges = tiles[tile_gate(beam)][0] - tiles[tile_gate(beam)][1]
        row = []
        for quad in range(quads):
            for kind in KINDS:
                edges, opened, shut, masked_edges = gates[quad_gate(beam, quad, kind)]
                share = (edges - opened) / tile_edges if tile_edges else 0.0
                row.append("q%d %s %d (%.5f) shut %d masked %d" % (
                    quad, "accumulator" if kind == KINDS[0] else "drain", edges - opened, share, shut, masked_edges))
        print("u_beam[%d] tile %d: %s" % (beam, tile_edges, "; ".join(row)))


def verdict_line(failures, parts):
    if failures:
        more = " (and %d more above)" % (len(failures) - 1) if len(failures) > 1 else ""
        return "gate activity: FAIL %s%s" % (failures[0], more)
    return "gate activity: PASS %s" % "; ".join(parts)


def main():
    parser = argparse.ArgumentParser(
        description="Activity of each lane quad clock gate against its tile gate's, on a sign-off run or on the "
                    "log of tests/gate_activity_tb.sv.")
    parser.add_argument("--run", help="sign-off run folder (activity/activity.tcl, power/instances.tsv)")
    parser.add_argument("--activity", help="activity file in place of the run's")
    parser.add_argument("--instances", help="power table in place of the run's")
    parser.add_argument("--sim-log", help="log of tests/gate_activity_tb.sv in place of a sign-off run")
    parser.add_argument("--test", help="bench test of the simulation log (the sign-off's is read from its command)")
    parser.add_argument("--lanes", type=int, default=10)
    parser.add_argument("--drain-share", type=fraction, help="default (LANES + 1) / pass cycles")
    parser.add_argument("--accumulator-share", type=fraction, help="default from the workload case's code")
    # Relative. On the workload the shares differ from a pass's by the tile's cycles outside passes (about 17 of
    # each group's 6,600, -0.3%) and by the reset cycles, which open every gate (45 of 39,621 tile edges, +0.9% on
    # a drain gate in all); a drain window one cycle off moves its share by 9%, an enable stuck open by 48% or more.
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--bench", default="tb/danube_acq_tb.sv")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--model", default="model/acq_model.py")
    args = parser.parse_args()
    if args.sim_log:
        if args.run or args.activity or args.instances or not args.test:
            parser.error("--sim-log takes --test and no sign-off files")
    elif not args.run and not (args.activity and args.instances):
        parser.error("give --run, or --activity and --instances, or --sim-log")

    quads = (args.lanes + 3) // 4
    # A pass reads 126 + QUADS words, one per cycle, back to back (acq_seq PASS_LAST).
    pass_cycles = 126 + quads
    failures = []
    try:
        # RUN
        if args.sim_log:
            test = args.test
            tiles, gates, problems = sim_counts(args.sim_log, quads, args.lanes)
            failures += ["the bench run: %s" % line for line in problems]
            rates = {name: values[0] for name, values in list(tiles.items()) + list(gates.items())}
            cells = {}
            unit = "edges"
            print("gate activity: simulation log %s, LANES %d, %d lane quads a tile"
                  % (args.sim_log, args.lanes, quads))
        else:
            activity_path = args.activity or str(Path(args.run) / "activity" / "activity.tcl")
            instances_path = args.instances or str(Path(args.run) / "power" / "instances.tsv")
            command_path = Path(activity_path).parent / "run.log.cmd"
            if not command_path.is_file():
                raise Failure("%s is missing, so the bench run of the activity is unknown" % command_path)
            tests = re.findall(r"\+test=(\S+)", command_path.read_text())
            if len(tests) != 1 or "," in tests[0]:
                raise Failure("%s: no single bench test in the command" % command_path)
            test = tests[0]
            rates, cells = signoff_counts(read_activity(activity_path), read_instances(instances_path), quads)
            tiles = gates = None
            unit = "GCLK rate/s"
            print("gate activity: sign-off run %s (%s, %s, bench +test=%s), LANES %d, %d lane quads a tile" % (
                args.run or "files", activity_path, instances_path, test, args.lanes, quads))

        # EXPECTED
        expected, masked_by_cases = expected_shares(args, test, pass_cycles)
        judge_shares = test == "workload"

        # TILES
        busiest = max(rates[tile_gate(beam)] for beam in range(BEAMS))
        if busiest <= 0:
            raise Failure("no tile gate clocks in the run")
        masked = [beam for beam in range(BEAMS) if rates[tile_gate(beam)] < IDLE_PART * busiest]
        running = [beam for beam in range(BEAMS) if beam not in masked]
        for beam in range(BEAMS):
            if (beam in masked) != (beam in masked_by_cases):
                failures.append("%s %s although the cases of test %s %s beam %d" % (
                    tile_gate(beam), "is idle" if beam in masked else "runs", test,
                    "mask" if beam in masked_by_cases else "enable", beam))

        # GATES
        judged = judge_gates(rates, cells, gates, expected, masked, quads, judge_shares, args.tolerance, unit,
                             failures)
        if tiles is not None:
            sim_tables(tiles, gates, quads, masked_by_cases, failures)

        # VERDICT
        for failure in failures:
            print("FAIL: %s" % failure)
        parts = ["%d lane quad gates within %g%% of their share in %d running tiles"
                 % (judged, 100 * args.tolerance, len(running)) if judge_shares else
                 "shares not judged on test %s, %d running tiles" % (test, len(running))]
        if tiles is not None:
            parts.append("no quad gate clocks while its tile gate is shut")
        parts.append("no quad gate clocks beyond its tile gate in the %d masked tiles (u_beam %s)"
                     % (len(masked), ", ".join(str(beam) for beam in masked)) if masked else
                     "the run masks no tile, so the masked-tile rule judged nothing")
        print(verdict_line(failures, parts))
    except (Failure, OSError, UnicodeDecodeError) as error:
        print("gate activity: FAIL cannot run: %s" % error)
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
