import cmath
import itertools
import math
import pathlib
import random
import sys

import acq_model as model

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def flat_surface(value):
    return [[value] * model.BEAMS for _ in range(model.POSITIONS)]


def cells(candidates):
    return [(c.beam, c.delay) for c in candidates]


# NUMBERS

def test_twiddle_table():
    for m in range(8):
        exact = 256 * cmath.exp(-2j * math.pi * m / 8)
        assert model.TWIDDLE[m] == (round(exact.real), round(exact.imag)), m


def test_trim_rounding():
    assert model.trim(1, 0, 32, 0) == (1, 0)  # +0.5 rounds up
    assert model.trim(-1, 0, 32, 0) == (0, 0)  # -0.5 rounds up to 0
    assert model.trim(1, 0, 31, 0) == (0, 0)
    assert model.trim(-1, 0, 33, 0) == (-1, 0)
    assert model.trim(3, 0, 32, 0) == (2, 0)  # 1.5
    assert model.trim(-3, 0, 32, 0) == (-1, 0)  # -1.5
    assert model.trim(0, 1, 0, 32) == (0, 0)  # I = -0.5
    assert model.trim(0, 1, 0, 33) == (-1, 0)
    assert model.trim(7, 0, 127, 0) == (7, 0)
    assert model.trim(-8, 0, 127, 0) == (-8, 0)
    assert model.trim(-8, -8, -128, -128) == (0, 7)
    assert model.trim(-8, -8, -128, 127) == (7, 0)
    assert model.trim(5, 3, 64, 6) == (5, 3)


def test_trim_unity():
    for i, q in itertools.product(range(-8, 8), repeat=2):
        assert model.trim(i, q, 64, 0) == (i, q)
        assert model.trim(i, q, 0, 64) == (model.saturate(-q, -8, 7), i)


def test_sample_packing():
    antennas = [(-8, 7), (0, -1), (3, -4), (-5, 2)]
    assert model.unpack_sample(model.pack_sample(antennas)) == antennas
    assert model.unpack_sample(0x000000F8) == [(-8, -1), (0, 0), (0, 0), (0, 0)]


def test_fold_range():
    unity = ((64, 0),) * model.ANTENNAS
    lowest = model.fold([model.pack_sample([(-8, -8)] * 4)] * model.GROUP_SAMPLES, unity)
    highest = model.fold([model.pack_sample([(7, 7)] * 4)] * model.GROUP_SAMPLES, unity)
    assert all(value == (-128, -128) for row in lowest for value in row)
    assert all(value == (112, 112) for row in highest for value in row)
    generator = random.Random(5)
    samples = [generator.getrandbits(32) for _ in range(model.GROUP_SAMPLES)]
    trims = [(generator.randint(-128, 127), generator.randint(-128, 127)) for _ in range(model.ANTENNAS)]
    folded = model.fold(samples, trims)
    assert all(-128 <= v <= 112 for row in folded for value in row for v in value)


def test_fold_positions():
    samples = [0] * model.GROUP_SAMPLES
    for symbol in range(model.GROUP_SYMBOLS):
        samples[symbol * model.SYMBOL_SAMPLES + 2 * 300 + 1] = model.pack_sample([(1, 0), (0, 1), (0, 0), (-1, 0)])
    folded = model.fold(samples, ((64, 0),) * 4)
    assert folded[300] == [(8, 0), (0, 8), (0, 0), (-8, 0)]
    assert all(value == (0, 0) for p, row in enumerate(folded) if p != 300 for value in row)


def test_dft_range():
    largest = 0
    for values in itertools.product((-128, 112), repeat=2 * model.ANTENNAS):
        row = [(values[2 * a], values[2 * a + 1]) for a in range(model.ANTENNAS)]
        for i, q in model.dft(row):
            largest = max(largest, abs(i), abs(q))
            assert math.hypot(i, q) <= 363
    assert largest <= 362
    assert model.dft([(112, 0)] * 4)[0] == (224, 0)


def test_dft_rounding():
    assert model.dft([(1, 0), (0, 0), (0, 0), (0, 0)]) == [(1, 0)] * 8  # +0.5 rounds up
    assert model.dft([(-1, 0), (0, 0), (0, 0), (0, 0)]) == [(0, 0)] * 8  # -0.5 rounds up
    beams = model.dft([(100, 0), (0, 0), (0, 0), (0, 0)])
    assert beams == [(50, 0)] * 8


def test_dft_direction():
    for k in range(model.BEAMS):
        row = [(round(100 * math.cos(math.pi * k * n / 4)), round(100 * math.sin(math.pi * k * n / 4)))
               for n in range(model.ANTENNAS)]
        power = [math.hypot(*beam) for beam in model.dft(row)]
        assert max(range(model.BEAMS), key=power.__getitem__) == k


def test_magnitude():
    assert model.magnitude(0, 0) == 0
    assert model.magnitude(8, 0) == 8
    assert model.magnitude(0, -8) == 8
    assert model.magnitude(8, 8) == 11
    assert model.magnitude(-5, 3) == 6
    assert model.magnitude(3, -5) == 6
    assert model.magnitude(39243, -39243) == 53959


def test_accumulate_saturates():
    correlation = [[(40000, 0)] * model.BEAMS for _ in range(model.POSITIONS)]
    power = flat_surface(7)
    model.accumulate(power, correlation, 0, 0xFF, True)
    assert power[0][0] == 40000
    model.accumulate(power, correlation, 0, 0x7F, False)
    assert power[0][0] == model.POWER_MAX and power[0][7] == 40000
    model.accumulate(power, correlation, 3, 0xFF, True)
    assert power[5][5] == 5000


# CORRELATION

def test_schedule_matches_direct():
    generator = random.Random(9)
    code = [generator.choice((-1, 0, 1)) for _ in range(model.CODE_LENGTH - 1)] + [-1]
    folded = [[(generator.randint(-128, 112), generator.randint(-128, 112)) for _ in range(4)]
              for _ in range(model.POSITIONS)]
    symbol = model.beam_symbol(folded)
    direct = model.correlate(symbol, code)
    for lanes in (11, 12):
        scheduled = model.correlate_scheduled(symbol, code, lanes)
        assert all(direct[d] == scheduled[d] for d in range(model.POSITIONS))


def test_correlation_peak():
    code = [0] * model.CODE_LENGTH
    code[0] = 1
    code[126] = -1
    symbol = [[(0, 0)] * model.BEAMS for _ in range(model.POSITIONS)]
    symbol[10] = [(3, -2)] * model.BEAMS
    result = model.correlate(symbol, code)
    assert result[10][0] == (3, -2)
    assert result[(10 - 504) % model.POSITIONS][0] == (-3, 2)


# CFAR

def test_cfar_flat_surface():
    assert model.cfar(flat_surface(10), 0xFF, 0) == []
    assert model.cfar(flat_surface(0), 0xFF, 0) == []


def test_cfar_plateau():
    power = flat_surface(10)
    for b, d in ((3, 100), (4, 100), (3, 101), (4, 101)):
        power[d][b] = model.POWER_MAX
    candidates = model.cfar(power, 0xFF, 16)
    assert cells(candidates) == [(3, 100)]
    fields = model.unpack_report(model.reports(candidates)[0])
    assert fields["saturated"] == 1 and fields["last"] == 1


def test_cfar_all_beams_equal():
    power = flat_surface(10)
    power[200] = [5000] * model.BEAMS
    assert cells(model.cfar(power, 0xFF, 16)) == [(0, 200)]


def test_cfar_masked_beams():
    power = flat_surface(0)
    power[300][5] = 9000
    power[300][4] = 4000
    assert cells(model.cfar(power, 0xFF, 16)) == [(5, 300)]
    assert cells(model.cfar(power, 0xFF & ~(1 << 5), 16)) == [(4, 300)]
    assert model.cfar(power, 0x00, 0) == []
    power = flat_surface(0)
    power[40] = [700] * model.BEAMS
    assert cells(model.cfar(power, 0x0C, 0)) == [(2, 40)]


def test_cfar_delay_wrap():
    power = flat_surface(0)
    power[0][2] = 5000
    power[507][6] = 5000
    assert cells(model.cfar(power, 0xFF, 16)) == [(2, 0), (6, 507)]
    power[0][4] = 7000
    power[507][4] = 7000
    assert cells(model.cfar(power, 0xFF, 16)) == [(4, 507), (2, 0), (6, 507)]


def test_cfar_noise_window():
    power = flat_surface(0)
    power[0][0] = 100
    for delay in (490, 505, 3, 18):
        power[delay][7] = 1
    candidates = model.cfar(power, 0xFF, 0)
    assert candidates[0].delay == 0 and candidates[0].noise == 0
    noise = [c for c in model.cfar(power, 0xFF, 0, limit=None) if c.delay == 0][0]
    power[489][3] = 64
    power[506][3] = 64
    power[2][3] = 64
    power[19][3] = 64
    assert [c for c in model.cfar(power, 0xFF, 0, limit=None) if c.delay == 0][0].noise == noise.noise
    power[490][3] = 64
    assert [c for c in model.cfar(power, 0xFF, 0, limit=None) if c.delay == 0][0].noise == 2


def test_cfar_threshold():
    power = flat_surface(0)
    power[103][0] = 32
    power[100][0] = 1
    assert (0, 100) not in cells(model.cfar(power, 0xFF, 16, limit=None))  # 512 > 16 * 32 fails
    power[100][0] = 2
    assert (0, 100) in cells(model.cfar(power, 0xFF, 16, limit=None))


def test_cfar_ranking():
    power = flat_surface(0)
    peaks = {(1, 50): 900, (5, 50): 900, (3, 20): 900, (6, 400): 1200}
    for extra in range(8):
        peaks[(extra % 8, 100 + 20 * extra)] = 100 + extra
    for (b, d), value in peaks.items():
        power[d][b] = value
    candidates = model.cfar(power, 0xFF, 0)
    assert cells(candidates) == [(6, 400), (3, 20), (1, 50), (5, 50), (7, 240), (6, 220), (5, 200), (4, 180)]
    assert len(model.cfar(power, 0xFF, 0, limit=None)) == 12


def test_cfar_floor():
    power = flat_surface(0)
    peaks = {(1, 50): 900, (5, 50): 900, (3, 20): 901, (6, 400): 1200, (2, 300): 1, (7, 30): 65535}
    for (b, d), value in peaks.items():
        power[d][b] = value
    everything = cells(model.cfar(power, 0xFF, 0, limit=None))
    assert everything == [(7, 30), (6, 400), (3, 20), (1, 50), (5, 50), (2, 300)]
    for floor in (0, 1):
        assert cells(model.cfar(power, 0xFF, 0, limit=None, floor=floor)) == everything
    assert cells(model.cfar(power, 0xFF, 0, floor=2)) == everything[:5]
    assert cells(model.cfar(power, 0xFF, 0, floor=900)) == everything[:5]
    assert cells(model.cfar(power, 0xFF, 0, floor=901)) == everything[:3]
    assert cells(model.cfar(power, 0xFF, 0, floor=902)) == everything[:2]
    assert cells(model.cfar(power, 0xFF, 0, floor=65535)) == [(7, 30)]
    power[30][7] = 65534
    assert model.cfar(power, 0xFF, 0, floor=65535) == []
    assert model.reports(model.cfar(power, 0xFF, 0, floor=65535)) == model.reports([])


def test_floor_keeps_the_noise():
    # Cells below the floor still count in the noise sums of their neighbours.
    power = flat_surface(10)
    power[200][2] = 5000
    before = model.cfar(power, 0xFF, 16)
    assert cells(before) == [(2, 200)] and before[0].noise == 80
    assert model.cfar(power, 0xFF, 16, floor=11) == before
    assert model.cfar(power, 0xFF, 16, floor=5000) == before
    assert model.cfar(power, 0xFF, 16, floor=5001) == []


def test_floor_filters_case_reports():
    # On every case, the reports at a floor are the release 1.0 reports less those below it, renumbered.
    directories = sorted(path for path in CASES.iterdir() if path.is_dir()) if CASES.is_dir() else []
    assert directories, "no case files"
    for directory in directories:
        config = model.config_from_writes(model.read_writes(directory / "regs.hex"))
        assert config.floor == model.FLOOR_RESET
        result = model.run(model.read_hex(directory / "samples.hex"), config)
        powers = {c.power for c in model.cfar(result.power, config.beam_mask, config.cfar_scale, limit=None)}
        floors = {0, 1, 2, model.POWER_MAX} | powers | {p - 1 for p in powers} | {min(p + 1, model.POWER_MAX) for p in powers}
        for floor in sorted(floors):
            kept = [c for c in result.candidates if c.power >= floor]
            at_floor = model.cfar(result.power, config.beam_mask, config.cfar_scale, floor=floor)
            assert at_floor == kept, (directory.name, floor)
            assert model.reports(at_floor) == model.reports(kept)
        for floor in (0, 1):
            at_floor = model.cfar(result.power, config.beam_mask, config.cfar_scale, floor=floor)
            assert model.reports(at_floor) == result.reports, (directory.name, floor)


def test_floor_at_a_candidate_in_every_beam():
    # Some committed floor equals a reported candidate's power at each beam, so P > F in any one beam shows.
    tied = set()
    for directory in sorted(path for path in CASES.iterdir() if path.is_dir()):
        config = model.config_from_writes(model.read_writes(directory / "regs.hex"))
        result = model.run(model.read_hex(directory / "samples.hex"), config)
        for floor in model.floor_files(directory):
            candidates = model.cfar(result.power, config.beam_mask, config.cfar_scale, floor=floor)
            tied |= {c.beam for c in candidates if c.power == floor}
    assert tied == set(range(model.BEAMS)), sorted(tied)


# REPORTS AND REGISTERS

def test_report_round_trip():
    generator = random.Random(3)
    for _ in range(200):
        fields = dict(run=generator.randrange(256), rank=generator.randrange(8), last=generator.randrange(2),
                      none=generator.randrange(2), saturated=generator.randrange(2), beam=generator.randrange(8),
                      delay=generator.randrange(508), power=generator.randrange(65536),
                      noise=generator.randrange(1 << 19))
        word = model.pack_report(**fields)
        assert model.unpack_report(word) == dict(fields, zero=0)
    assert model.pack_report(0xA5, 7, 1, 0, 1, 7, 507, 65535, (1 << 19) - 1) == 0xA5F7FEFFFFC7FFFF


def test_none_report():
    assert model.reports([], run=3) == [0x0318000000000000]


def test_code_encoding():
    generator = random.Random(4)
    code = tuple(generator.choice((-1, 0, 1)) for _ in range(model.CODE_LENGTH))
    for zero_field in (0b00, 0b10):
        words = model.encode_code(code, zero_field)
        assert model.decode_code(words) == code
        assert words[7] >> 30 == 0
    assert model.decode_code([0b10_11_01_00] + [0] * 7)[:4] == (0, 1, -1, 0)


def test_config_writes():
    config = model.Config(groups=31, nci_shift=15, cfar_scale=255, beam_mask=0x5A,
                          trims=((64, 0), (-128, 127), (0, -1), (66, -8)),
                          code=tuple([1, -1, 0] * 42 + [1]))
    assert model.config_from_writes(model.config_writes(config, 0b10)) == config
    assert model.REG_CFAR_FLOOR not in [address for address, _ in model.config_writes(config)]
    for floor in (0, 2, 9330, 65535):
        floored = model.Config(**dict(config.__dict__, floor=floor))
        writes = model.config_writes(floored)
        assert writes[-1] == (model.REG_CFAR_FLOOR, floor)
        assert model.config_from_writes(writes) == floored
    assert model.config_from_writes([(model.REG_CFAR_FLOOR, 0xFFFF_5A3C)]).floor == 0x5A3C


def test_floor_files():
    files = {(directory.name, floor) for directory in CASES.iterdir() if directory.is_dir()
             for floor in model.floor_files(directory)}
    assert files == {("basic", 2652), ("basic", 13279), ("equal_beams", 1845), ("multipath", 5000), ("crowded", 9330), ("crowded", 9331), ("plateau", 65535),
                     ("basic", 13278), ("basic", 4101), ("equal_beams", 1844), ("multipath", 3224), ("multipath", 8070)}
    assert model.floor_file(9330) == "expect_reports_floor_9330.hex"


def test_id_revision():
    assert model.id_value(10) == 0xDA0A020A
    assert model.id_value(16) == 0xDA0A0210
    assert model.id_value(12) >> 8 & 0xFF == 0x02


def test_case_files():
    directories = sorted(path for path in CASES.iterdir() if path.is_dir()) if CASES.is_dir() else []
    assert directories, "no case files"
    for directory in directories:
        assert len(model.read_hex(directory / "samples.hex")) == model.GROUP_SAMPLES
        assert len(model.read_hex(directory / "expect_surface.hex")) == 4 * model.POSITIONS
        result, errors = model.check_case(directory)
        assert not errors, f"{directory.name}: {errors}"


# SAMPLE GAP

def gaps_at(edges, *gap_edges):
    valid = [1] * edges
    for edge in gap_edges:
        valid[edge] = 0
    return valid


def test_gap_latency():
    trace = model.smp_gap_trace([1] * 20, gaps_at(20, 7))
    assert trace.index(1) == 8 and all(trace[8:])
    assert model.smp_gap_trace([1] * 20, [1] * 20) == [0] * 20


def test_gap_needs_run():
    # No gap counts while RUN is 0, whatever BUSY is.
    assert model.smp_gap_trace([0] * 20, [0] * 20) == [0] * 20
    # RUN as the edge leaves it: set by a write at edge 5, cleared at edge 15.
    run = [0] * 5 + [1] * 10 + [0] * 5
    assert model.smp_gap_trace(run, gaps_at(20, 5)).index(1) == 6
    assert not any(model.smp_gap_trace(run, gaps_at(20, 4)))
    assert model.smp_gap_trace(run, gaps_at(20, 14)).index(1) == 15
    assert not any(model.smp_gap_trace(run, gaps_at(20, 15)))
    assert not any(model.smp_gap_trace(run, [0] * 5 + [1] * 10 + [0] * 5))


def test_gap_after_single_run():
    last = 100
    edges = 120
    run = model.single_run_levels(10, last, edges)
    assert run[last + 3] == 1 and run[last + 4] == 0 and run[9] == 0 and run[10] == 1
    for offset, expected in ((1, 1), (2, 1), (3, 1), (4, 0), (5, 0), (19, 0)):
        trace = model.smp_gap_trace(run, gaps_at(edges, last + offset))
        assert trace[-1] == expected, offset
        if expected:
            assert trace.index(1) == last + offset + 1
    assert not any(model.smp_gap_trace(run, [1] * (last + 4) + [0] * (edges - last - 4)))
    assert model.smp_gap_trace(run, gaps_at(edges, last - 1))[-1] == 1
    # Before the CTRL write the front end may be idle.
    assert not any(model.smp_gap_trace(run, [0] * 10 + [1] * (edges - 10)))


def test_gap_clear():
    run = [1] * 30
    valid = gaps_at(30, 5)
    trace = model.smp_gap_trace(run, valid, clears=[10])
    assert trace[6:10] == [1] * 4 and not any(trace[10:])
    # A set and a clear at one edge leave the flag set.
    assert all(model.smp_gap_trace(run, valid, clears=[6])[6:])
    assert model.smp_gap_trace(run, valid, clears=[7])[6:8] == [1, 0]
    assert all(model.smp_gap_trace(run, valid, clears=[5])[6:])
    # While gaps go on, a clear holds for no edge.
    assert all(model.smp_gap_trace(run, [0] * 30, clears=[10, 11])[1:])


def test_gap_reset():
    # A clk_smp reset at edges 10 to 13 clears RUN, which a write sets again at edge 16.
    run = [1] * 10 + [0] * 6 + [1] * 14
    trace = model.smp_gap_trace(run, gaps_at(30, 3), resets=range(10, 14))
    assert trace[4:10] == [1] * 6 and not any(trace[10:])
    assert not any(model.smp_gap_trace(run, gaps_at(30, 9, 10, 11, 12, 13, 14, 15), resets=range(10, 14))[10:])
    assert model.smp_gap_trace(run, gaps_at(30, 16), resets=range(10, 14)).index(1) == 17
    assert model.STATUS_SMP_GAP == 0x20 and not model.STATUS_SMP_RESET & model.STATUS_SMP_GAP


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            print(f"ok   {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
