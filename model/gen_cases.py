import argparse
import math
import random
import sys
from dataclasses import dataclass
import pathlib

import acq_model as model

CODE_SEED = 127
CODE_TRIALS = 64
LANES = 12
NOISE_SIGMA = 0.45

# Channel gain and phase error of each antenna, and the trims that correct it
CHANNEL = ((1.00, 0.00), (0.96, 0.12), (1.04, -0.09), (0.98, 0.06))


@dataclass
class Path:
    beam: float  # phase step per antenna pi * beam / 4
    sample_delay: int  # symbol boundary at this sample count, 2d for delay d
    amplitude: float
    phase: float


@dataclass
class Case:
    name: str
    summary: str
    paths: list
    groups: int  # -1 picks the smallest value that saturates the plateau
    nci_shift: int
    cfar_scale: int
    beam_mask: int = 0xFF
    antennas: int = 4
    zero_field: int = 0b00
    seed: int = 0
    noise: float = NOISE_SIGMA
    code: tuple = None  # a code of the case's own in place of the common one
    trims: tuple = None  # trims of the case's own in place of the channel correction
    samples: object = None  # a function that gives the case's samples in place of the paths


CASES = [
    Case("basic", "One path at beam 2, delay 137. The other two reports are the array sidelobes "
         "at beams 5 and 7.",
         [Path(2, 274, 4.5, 0.4)], groups=0, nci_shift=0, cfar_scale=44, seed=11),
    Case("multipath", "Three paths at beams 1, 5.5 and 6 and delays 60, 75 and 311. More than eight "
         "cells pass the threshold, so the eight strongest are reported. Zero chips are written as 10.",
         [Path(1, 120, 4.0, 0.3), Path(5.5, 150, 3.0, 2.1), Path(6, 622, 2.5, -1.2)],
         groups=1, nci_shift=1, cfar_scale=16, zero_field=0b10, seed=12),
    Case("plateau", "A strong path between beams 3 and 4 and between delays 200 and 201. GROUPS is the "
         "smallest value at which all four cells reach 65535, and the plateau gives one saturated report.",
         [Path(3.5, 401, 6.5, 0.9)], groups=-1, nci_shift=0, cfar_scale=32, seed=13),
    Case("equal_beams", "Antenna 0 alone (TRIM1 to TRIM3 are zero), so all eight beams are equal. "
         "One path at delay 250 gives one report at beam 0.",
         [Path(4, 500, 5.0, -0.5)], groups=1, nci_shift=2, cfar_scale=40, antennas=1, seed=14),
    Case("mask_one", "Only beam 6 is taken. Paths at beam 6, delay 90 and at beam 2, delay 400.",
         [Path(6, 180, 4.0, 1.7), Path(2, 800, 4.0, 0.2)], groups=1, nci_shift=1, cfar_scale=160,
         beam_mask=0x40, seed=15),
    Case("mask_all", "Every beam is masked, so the run gives one report with the none flag. "
         "One path at beam 1, delay 30.",
         [Path(1, 60, 4.5, 0.0)], groups=0, nci_shift=0, cfar_scale=24, beam_mask=0x00, seed=16),
    Case("wrap", "Paths at beam 2, delay 0 and at beam 5, delay 507. Zero chips are written as 10.",
         [Path(2, 0, 4.0, 0.6), Path(5, 1014, 4.0, -2.4)], groups=3, nci_shift=2, cfar_scale=48,
         zero_field=0b10, seed=17),
    # Twin paths share beam, amplitude and phase and sit alone in their delay residue modulo 4, where no other
    # path's chips fall. Without noise their correlations are then exactly equal, so their powers tie.
    Case("crowded", "Fifteen paths without noise, the strongest at beam 7.2, delay 430, and twins at beam 1, "
         "delays 225 and 240, which tie in power. 65 candidates. Delay 430 places its three candidates in the "
         "running top eight at once, the third in eighth place.",
         [Path(7.2, 860, 4.96, -2.95), Path(1, 480, 1.75, 0.72), Path(1, 450, 1.75, 0.72), Path(4, 454, 2.58, -2.85),
          Path(5.5, 814, 1.73, -0.57), Path(1, 860, 1.28, -2.33), Path(5, 268, 1.07, 2.02), Path(4, 430, 0.67, -2.52),
          Path(2, 884, 1.01, -2.1), Path(3, 700, 1.54, 2.64), Path(2.5, 500, 1.1, -1.9), Path(0.5, 260, 1.37, -1.59),
          Path(5, 398, 0.96, 1.86), Path(5, 324, 1.37, 0.52), Path(3, 406, 0.73, 0.63)],
         groups=1, nci_shift=0, cfar_scale=8, seed=18, noise=0.0),
    # Real twins at beam 0 give sidelobes at beams 3 and 5 that are complex conjugates, so they tie within a delay.
    Case("ties", "Ten paths without noise, with real twins at beam 0, delays 300 and 325. The twins tie in power, "
         "and their sidelobes at beams 3 and 5 tie within each delay and across both. The eighth report falls "
         "inside that four-way tie, so the sidelobes at delay 325 are left out. 80 candidates.",
         [Path(0, 600, 2.76, math.pi), Path(0, 650, 2.76, math.pi), Path(1, 428, 3.03, 1.57), Path(2, 228, 0.54, -2.1),
          Path(5, 580, 0.61, -1.55), Path(1, 204, 0.94, 2.58), Path(4.5, 134, 0.57, 1.14), Path(4.5, 980, 0.61, 0.31),
          Path(2, 4, 1.29, -1.18), Path(2.5, 252, 0.76, 0.12)],
         groups=2, nci_shift=0, cfar_scale=8, seed=19, noise=0.0),
    Case("trim_extreme", "Antenna 0 alone at -8 - 8j, in both samples of chip position 100 of every symbol, with "
         "every other sample 0. Unlike the other cases, TRIM0 is 0x8080 (gain -2 - 2j) and the code is chip 0 = +1 "
         "alone. The trim's exact Q is 2048, which saturates to +7, so the trimmed sample is 0 + 7j and delay 100 "
         "reads 56 (0x00380038) in every beam.",
         [], groups=0, nci_shift=0, cfar_scale=16, antennas=1, noise=0.0,
         code=(1,) + (0,) * (model.CODE_LENGTH - 1), trims=((-128, -128),) + ((0, 0),) * 3,
         samples=lambda: extreme_samples()),
]


# CFAR_FLOOR written after a case's own writes, with the number of candidates that the model must keep there
@dataclass
class Floor:
    case: str
    value: int
    summary: str
    kept: int


FLOORS = [
    Floor("basic", 2652, "Exactly the weakest report's power, so all three reports are kept.", 3),
    Floor("basic", 13279, "One above the strongest candidate, so the run gives the none report.", 0),
    Floor("equal_beams", 1845, "One above the only candidate, at beam 0, so the run gives the none report.", 0),
    Floor("multipath", 5000, "Between the third and the fourth report, so three are kept.", 3),
    Floor("crowded", 9330, "Exactly the twins' power, so both twins are kept, five reports in all.", 5),
    Floor("crowded", 9331, "One above the twins' power, so they are dropped and three are kept.", 3),
    Floor("plateau", 65535, "Exactly the saturated power, so the plateau report is kept.", 1),
    Floor("basic", 13278, "Exactly the strongest report's power, at beam 2, so it alone is kept.", 1),
    Floor("basic", 4101, "Exactly the power of the report at beam 5, so two are kept.", 2),
    Floor("equal_beams", 1844, "Exactly the power of the only candidate, at beam 0, so it is kept.", 1),
    Floor("multipath", 3224, "Exactly the power of the fourth report, at beam 4, so four are kept.", 4),
    Floor("multipath", 8070, "Exactly the power of the third report, at beam 6, so three are kept.", 3),
]


# CODE AND CHANNEL

def periodic_sidelobe(code):
    worst = 0
    for shift in range(1, model.CODE_LENGTH):
        total = sum(code[i] * code[(i + shift) % model.CODE_LENGTH] for i in range(model.CODE_LENGTH))
        worst = max(worst, abs(total))
    return worst


def make_code():
    """Best of a fixed set of pseudo-random ternary codes, about 2/3 nonzero, chip 126 nonzero."""
    generator = random.Random(CODE_SEED)
    best = None
    for _ in range(CODE_TRIALS):
        code = [generator.choice((-1, 0, 1)) for _ in range(model.CODE_LENGTH)]
        code[-1] = generator.choice((-1, 1))
        score = periodic_sidelobe(code)
        if best is None or score < best[0]:
            best = (score, code)
    return tuple(best[1])


def first_chip_zero(code):
    """The code rotated to its first zero chip, so that every pass starts on a zero chip."""
    rotation = code.index(0)
    return code[rotation:] + code[:rotation], rotation


def make_trims(antennas):
    trims = []
    for a, (gain, phase) in enumerate(CHANNEL):
        if a >= antennas:
            trims.append((0, 0))
            continue
        trims.append((round(64 / gain * math.cos(phase)), round(-64 / gain * math.sin(phase))))
    return tuple(trims)


# SIGNAL

def noise(generator, sigma):
    return (sum(generator.random() for _ in range(4)) - 2.0) * sigma * math.sqrt(3.0)


def quantize(value):
    return model.saturate(math.floor(value + 0.5), -8, 7)


# Antenna 0 at the most negative sample in both samples of one chip position of every symbol
EXTREME_POSITION = 100
EXTREME_SAMPLE = (-8, -8)


def extreme_samples():
    sample = model.pack_sample([EXTREME_SAMPLE] + [(0, 0)] * (model.ANTENNAS - 1))
    return [sample if (n // 2) % model.POSITIONS == EXTREME_POSITION else 0 for n in range(model.GROUP_SAMPLES)]


def make_samples(case, code):
    if case.samples is not None:
        return case.samples()
    generator = random.Random(case.seed)
    samples = []
    for n in range(model.GROUP_SAMPLES):
        antennas = []
        for a, (gain, channel_phase) in enumerate(CHANNEL):
            value_i = 0.0
            value_q = 0.0
            for path in case.paths:
                position = ((n - path.sample_delay) % model.SYMBOL_SAMPLES) // 2
                chip = code[position // model.SPREAD] if position % model.SPREAD == 0 else 0
                if chip:
                    angle = path.phase + math.pi * path.beam * a / 4 + channel_phase
                    value_i += chip * gain * path.amplitude * math.cos(angle)
                    value_q += chip * gain * path.amplitude * math.sin(angle)
            antennas.append((quantize(value_i + noise(generator, case.noise)),
                             quantize(value_q + noise(generator, case.noise))))
        samples.append(model.pack_sample(antennas))
    return samples


# INTENT

class IntentError(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise IntentError(message)


def found(result, beam, delay):
    return any(c.beam == beam and c.delay == delay for c in result.candidates)


def check_common(case, result):
    expect(1 <= len(result.reports) <= model.MAX_REPORTS, "report count out of range")
    fields = [model.unpack_report(word) for word in result.reports]
    expect([f["last"] for f in fields] == [0] * (len(fields) - 1) + [1], "last flag not on the final report only")
    expect([f["rank"] for f in fields] == list(range(len(fields))), "ranks not in order")
    for b in range(model.BEAMS):
        if not case.beam_mask >> b & 1:
            expect(all(result.power[d][b] == 0 for d in range(model.POSITIONS)), f"masked beam {b} not zero")


def check_basic(case, result):
    expect(2 <= len(result.candidates) <= 6, f"{len(result.candidates)} candidates, expected a few")
    top = result.candidates[0]
    expect((top.beam, top.delay) == (2, 137), "strongest candidate is not the path")
    expect(all(c.power < model.POWER_MAX for c in result.candidates), "saturated")


def check_multipath(case, result):
    passing = model.cfar(result.power, case.beam_mask, case.cfar_scale, limit=None)
    expect(len(passing) > model.MAX_REPORTS, f"only {len(passing)} cells pass the threshold")
    expect(len(result.reports) == model.MAX_REPORTS, "not eight reports")
    strongest = [(c.beam, c.delay) for c in result.candidates[:3]]
    expect(strongest in ([(1, 60), (5, 75), (6, 311)], [(1, 60), (6, 75), (6, 311)]), "paths are not the three strongest")
    expect(all(c.power < model.POWER_MAX for c in result.candidates), "saturated")


PLATEAU = [(3, 200), (4, 200), (3, 201), (4, 201)]


def plateau_saturated(power):
    return all(power[d][b] == model.POWER_MAX for b, d in PLATEAU)


def check_plateau(case, result):
    expect(plateau_saturated(result.power), "plateau not saturated")
    saturated = [c for c in result.candidates if c.power == model.POWER_MAX]
    expect(len(saturated) == 1, f"{len(saturated)} saturated candidates")
    expect((saturated[0].beam, saturated[0].delay) == (3, 200), "plateau candidate not at beam 3, delay 200")
    nearby = [c for c in result.candidates if abs(c.delay - 200) <= 3]
    expect(len(nearby) == 1, "more than one candidate near the plateau")
    fields = model.unpack_report(result.reports[0])
    expect(fields["saturated"] == 1 and fields["rank"] == 0, "plateau report not first with saturation flag")


def check_equal_beams(case, result):
    expect(all(len(set(row)) == 1 for row in result.power), "beams not equal")
    expect(len(result.candidates) == 1, f"{len(result.candidates)} candidates, expected one")
    expect((result.candidates[0].beam, result.candidates[0].delay) == (0, 250), "candidate not at beam 0, delay 250")


def check_mask_one(case, result):
    expect(all(c.beam == 6 for c in result.candidates), "candidate in a masked beam")
    expect(found(result, 6, 90), "path at beam 6, delay 90 missed")
    expect(result.candidates[0].delay == 90, "path not strongest")


def check_mask_all(case, result):
    expect(len(result.reports) == 1, "more than one report")
    fields = model.unpack_report(result.reports[0])
    expect(fields["none"] == 1 and fields["last"] == 1, "report without none flag")
    expect(all(word == 0 for word in result.surface), "surface not zero")


def check_wrap(case, result):
    expect(found(result, 2, 0), "path at delay 0 missed")
    expect(found(result, 5, 507), "path at delay 507 missed")


def running_top(case, result):
    """Every candidate, the top eight as it stands after each judged delay, and the moves of earlier entries.

    Returns the candidates, for each one that enters its place and the number of candidates of its own delay
    ahead of it, and the (old place, new place) of every entry that a later delay moves.
    """
    everything = model.cfar(result.power, case.beam_mask, case.cfar_scale, limit=None)
    order = lambda c: (-c.power, c.delay, c.beam)
    ranking = []
    entered = {}
    moves = []
    for delay in sorted({c.delay for c in everything}):
        cell = sorted((c for c in everything if c.delay == delay), key=order)
        before = ranking
        ranking = sorted(before + cell, key=order)[:model.MAX_REPORTS]
        for ahead, candidate in enumerate(cell):
            if candidate in ranking:
                entered[(candidate.beam, candidate.delay)] = (ranking.index(candidate), ahead)
        for place, entry in enumerate(before):
            if entry in ranking and ranking.index(entry) != place:
                moves.append((place, ranking.index(entry)))
    return everything, entered, moves


def check_crowded_common(case, result, everything):
    expect(len(everything) >= 4 * model.MAX_REPORTS, f"only {len(everything)} candidates")
    expect(len(result.reports) == model.MAX_REPORTS, "not eight reports")
    expect(all(c.power < model.POWER_MAX for c in result.candidates), "saturated")
    reported = result.candidates
    expect(any(a.power == b.power and a.delay < b.delay for a in reported for b in reported),
           "no equal powers at two delays among the reports")
    for bit in range(9):
        expect(len({c.delay >> bit & 1 for c in reported}) == 2, f"delay bit {bit} takes one value in every report")
    for bit in range(1, 9):
        expect(len({c.power >> bit & 1 for c in reported}) == 2, f"power bit {bit} takes one value in every report")


def check_crowded(case, result):
    everything, entered, moves = running_top(case, result)
    check_crowded_common(case, result, everything)
    last = result.candidates[-1]
    expect(entered[(last.beam, last.delay)] == (7, 2), "last report does not enter eighth behind two of its delay")
    expect((2, 4) in moves, "no delay moves the third entry down by two")


def check_ties(case, result):
    everything, entered, moves = running_top(case, result)
    check_crowded_common(case, result, everything)
    reported = result.candidates
    expect(any(a.power == b.power and a.delay == b.delay and a.beam < b.beam for a in reported for b in reported),
           "no equal powers within one delay among the reports")
    last = reported[-1]
    left_out = everything[model.MAX_REPORTS]
    expect(left_out.power == last.power and left_out.delay > last.delay, "the eighth report does not split a tie")
    expect(entered[(last.beam, last.delay)] == (6, 2), "last report does not enter seventh behind two of its delay")


def check_floor(case, result, floor, candidates):
    """The model's candidates at a floor, against the floor's stated intent and the release 1.0 reports."""
    name = f"{case.name} at floor {floor.value}"
    everything = model.cfar(result.power, case.beam_mask, case.cfar_scale, limit=None)
    kept = [c for c in result.candidates if c.power >= floor.value]
    expect(candidates == kept, f"{name}: not the release 1.0 candidates at or above the floor")
    expect(len(candidates) == floor.kept, f"{name}: {len(candidates)} candidates kept, expected {floor.kept}")
    expect(len(kept) < len(result.candidates) or floor.kept == len(result.candidates), f"{name}: drops nothing")
    powers = [c.power for c in everything]
    if floor.kept == 0:
        expect(max(powers) + 1 == floor.value, f"{name}: not one above the strongest candidate")
    elif floor.value in powers:
        expect(any(c.power == floor.value for c in candidates), f"{name}: a candidate at the floor is dropped")
    else:
        expect(0 < len(candidates) < len(result.candidates), f"{name}: does not fall between reports")


def check_trim_extreme(case, result):
    gain_i, gain_q = case.trims[0]
    sample_i, sample_q = EXTREME_SAMPLE
    expect(sample_i * gain_q + sample_q * gain_i == 2048, "exact Q of the trim is not 2048")
    expect(model.trim(sample_i, sample_q, gain_i, gain_q) == (0, 7), "trimmed sample is not 0 + 7j")
    expect(result.folded[EXTREME_POSITION][0] == (0, 112), "folded sum of antenna 0 is not 0 + 112j")
    words = result.surface[4 * EXTREME_POSITION:4 * EXTREME_POSITION + 4]
    expect(words == [0x00380038] * 4, "surface words at delay 100 are not 0x00380038")
    expect(sum(1 for word in result.surface if word) == 4, "surface not zero outside delay 100")
    expect([(c.beam, c.delay) for c in result.candidates] == [(0, EXTREME_POSITION)], "candidate not at beam 0, delay 100")


CHECKS = dict(basic=check_basic, multipath=check_multipath, plateau=check_plateau, equal_beams=check_equal_beams,
              mask_one=check_mask_one, mask_all=check_mask_all, wrap=check_wrap, crowded=check_crowded,
              ties=check_ties, trim_extreme=check_trim_extreme)


# BUILD

def make_config(case, code, groups):
    trims = case.trims if case.trims is not None else make_trims(case.antennas)
    return model.Config(groups=groups, nci_shift=case.nci_shift, cfar_scale=case.cfar_scale,
                        beam_mask=case.beam_mask, trims=trims, code=code)


def smallest_saturating_groups(samples, case, code):
    correlation = model.run(samples, make_config(case, code, 0)).correlation
    power = [[0] * model.BEAMS for _ in range(model.POSITIONS)]
    for groups in range(32):
        model.accumulate(power, correlation, case.nci_shift, case.beam_mask, groups == 0)
        if plateau_saturated(power):
            return groups
    raise IntentError("plateau never saturates")


def build(case, code, floor_list):
    if case.code is not None:
        code = case.code
    samples = make_samples(case, code)
    groups = smallest_saturating_groups(samples, case, code) if case.groups < 0 else case.groups
    config = make_config(case, code, groups)
    result = model.run(samples, config)
    scheduled = model.correlate_scheduled(result.symbol, code, LANES)
    expect(all(result.correlation[d] == scheduled[d] for d in range(model.POSITIONS)),
           "scheduled correlation differs from the direct one")
    check_common(case, result)
    CHECKS[case.name](case, result)
    floors = {}
    for floor in floor_list:
        if floor.case == case.name:
            candidates = model.cfar(result.power, case.beam_mask, case.cfar_scale, floor=floor.value)
            check_floor(case, result, floor, candidates)
            floors[floor.value] = candidates
    return samples, config, result, floors


def write_case(directory, case, samples, config, result, floors):
    directory.mkdir(parents=True, exist_ok=True)
    writes = model.config_writes(config, case.zero_field)
    model.write_hex(directory / "samples.hex", samples, 8)
    model.write_hex(directory / "regs.hex", [address << 32 | data for address, data in writes]
                    + [model.END_OF_WRITES], 11)
    model.write_hex(directory / "expect_reports.hex", result.reports + [model.END_OF_REPORTS], 16)
    model.write_hex(directory / "expect_surface.hex", result.surface, 8)
    for value, candidates in floors.items():
        model.write_hex(directory / model.floor_file(value), model.reports(candidates) + [model.END_OF_REPORTS], 16)


def describe(case, config, result):
    candidates = ", ".join(f"{c.beam}/{c.delay}" for c in result.candidates) or "none"
    return (f"{case.name}: GROUPS {config.groups}, NCI_SHIFT {config.nci_shift}, CFAR_SCALE {config.cfar_scale}, "
            f"BEAM_MASK 0x{config.beam_mask:02X}, reports {candidates}")


README_HEAD = """\
Test cases
==========

These files are generated by ``model/gen_cases.py`` from the reference model in
``model/acq_model.py``. Do not edit them by hand. To regenerate them, run::

    {command}

The generator uses fixed seeds and writes the same bytes on every run. It also
checks that each case shows what it is meant to show, and stops with an error
if one does not.

Each case directory holds the samples of one group (``samples.hex``), the
register writes that configure the run (``regs.hex``), the reports of one run
(``expect_reports.hex``) and the surface window after that run
(``expect_surface.hex``). Every case but ``trim_extreme`` uses the same ternary
code, and its trims correct a small gain and phase error on each antenna.
``trim_extreme`` has a code and trims of its own.

"""

ROTATION_HEAD = """\
The code is the code of ``tests/cases`` rotated by {rotation} chips, so that chip 0
is zero and every correlator pass starts on a zero chip. These cases hold no
reports at other floors.

"""

FLOOR_HEAD = """\
Some cases also hold the reports of the same run with CFAR_FLOOR written to F
after the case's writes (``expect_reports_floor_F.hex``). The generator checks
that each of them equals the case's own reports less those below F, with the
ranks and the last flag renumbered.

"""


def simple_table(table):
    widths = [max(len(row[k]) for row in table) for k in range(len(table[0]))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule]
    for index, row in enumerate(table):
        lines.append(" ".join(row[k].ljust(widths[k]) for k in range(len(widths))).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines) + "\n"


def readme(cases, rows, floor_rows, rotation):
    table = simple_table([("Case", "GROUPS", "NCI_SHIFT", "CFAR_SCALE", "BEAM_MASK", "Reports (beam/delay)")] + rows)
    signals = [f"- ``{case.name}``: {case.summary}" for case in cases]
    if rotation is not None:
        head = README_HEAD.format(command="python3 model/gen_cases.py --first-chip-zero --output DIRECTORY")
        return head + ROTATION_HEAD.format(rotation=rotation) + "\n".join(signals) + "\n\n" + table
    floors = [f"- ``{floor.case}`` at {floor.value}: {floor.summary}" for floor in FLOORS]
    floor_table = simple_table([("Case", "CFAR_FLOOR", "Reports (beam/delay)")] + floor_rows)
    return (README_HEAD.format(command="python3 model/gen_cases.py") + "\n".join(signals) + "\n\n" + table + "\n"
            + FLOOR_HEAD + "\n".join(floors) + "\n\n" + floor_table)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--output", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases")
    # Every case of tests/cases starts on a minus chip, so none of them has a pass that starts on a zero chip.
    parser.add_argument("--first-chip-zero", action="store_true",
                        help="rotate the code to its first zero chip and write no floors")
    arguments = parser.parse_args()
    code = make_code()
    rotation = None
    floor_list = FLOORS
    cases = CASES
    if arguments.first_chip_zero:
        code, rotation = first_chip_zero(code)
        floor_list = []
        # A case with a code of its own is not rotated, so it is left out.
        cases = [case for case in CASES if case.code is None]
    built = []
    for case in cases:
        try:
            built.append((case, *build(case, code, floor_list)))
        except IntentError as error:
            print(f"{case.name}: FAILED: {error}")
    if len(built) != len(cases):
        print(f"{len(cases) - len(built)} case(s) failed their checks, nothing written")
        return 1
    # A compare made P > F in one beam alone must change some floor's reports.
    tied = {c.beam for case, *_, floors in built for value, candidates in floors.items() for c in candidates
            if c.power == value}
    if floor_list and tied != set(range(model.BEAMS)):
        print(f"no floor at exactly a candidate's power at beams {sorted(set(range(model.BEAMS)) - tied)}, nothing written")
        return 1

    rows = []
    floor_rows = []
    for case, samples, config, result, floors in built:
        write_case(arguments.output / case.name, case, samples, config, result, floors)
        print(describe(case, config, result))
        rows.append((case.name, str(config.groups), str(config.nci_shift), str(config.cfar_scale),
                     f"0x{config.beam_mask:02X}",
                     ", ".join(f"{c.beam}/{c.delay}" for c in result.candidates) or "none"))
        for value, candidates in floors.items():
            print(f"{case.name}: CFAR_FLOOR {value}, reports {', '.join(f'{c.beam}/{c.delay}' for c in candidates) or 'none'}")
            floor_rows.append((case.name, str(value), ", ".join(f"{c.beam}/{c.delay}" for c in candidates) or "none"))
    (arguments.output / "README.rst").write_text(readme(cases, rows, floor_rows, rotation))
    return 0


if __name__ == "__main__":
    sys.exit(main())
