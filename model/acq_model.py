import sys
from collections import deque
from dataclasses import dataclass
from pathlib import Path

ANTENNAS = 4
BEAMS = 8
CODE_LENGTH = 127
SPREAD = 4
POSITIONS = CODE_LENGTH * SPREAD
SYMBOL_SAMPLES = 2 * POSITIONS
GROUP_SYMBOLS = 8
GROUP_SAMPLES = GROUP_SYMBOLS * SYMBOL_SAMPLES
FOLD_WORDS = CODE_LENGTH
POWER_MAX = 65535
MAX_REPORTS = 8
GUARD = 2
REFERENCE = 16
NOISE_DIVISOR = 2 * REFERENCE

TWIDDLE = ((256, 0), (181, -181), (0, -256), (-181, -181),
           (-256, 0), (-181, 181), (0, 256), (181, 181))

REG_STATUS = 0x002
REG_GROUPS = 0x003
REG_NCI_SHIFT = 0x004
REG_CFAR_SCALE = 0x005
REG_BEAM_MASK = 0x006
REG_CFAR_FLOOR = 0x007
REG_TRIM = 0x008
REG_CODE = 0x010
STATUS_SMP_RESET = 1 << 3
STATUS_SMP_GAP = 1 << 5
FLOOR_RESET = 1
END_OF_WRITES = 0xFFF00000000
END_OF_REPORTS = 0xFFFFFFFFFFFFFFFF

NOISE_OFFSETS = tuple(range(-GUARD - REFERENCE, -GUARD)) + tuple(range(GUARD + 1, GUARD + REFERENCE + 1))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return max(low, min(high, value))


# CONFIGURATION

@dataclass
class Config:
    groups: int = 0  # GROUPS register, a run folds groups + 1 groups
    nci_shift: int = 0
    cfar_scale: int = 0
    beam_mask: int = 0
    trims: tuple = ((0, 0),) * ANTENNAS  # (gain I, gain Q) per antenna, Q6
    code: tuple = (0,) * CODE_LENGTH  # chips in {-1, 0, +1}
    floor: int = FLOOR_RESET  # CFAR_FLOOR register


CHIP_FIELD = {0b00: 0, 0b01: 1, 0b11: -1, 0b10: 0}


def encode_code(code, zero_field=0b00):
    """CODE0..CODE7 words; zero chips are written as zero_field (00 or 10)."""
    words = [0] * 8
    for i, chip in enumerate(code):
        bits = {1: 0b01, -1: 0b11, 0: zero_field}[chip]
        words[i // 16] |= bits << (2 * (i % 16))
    return words


def decode_code(words):
    return tuple(CHIP_FIELD[(words[i // 16] >> (2 * (i % 16))) & 3] for i in range(CODE_LENGTH))


def config_writes(config, zero_field=0b00):
    """Register writes (address, data) that program config, SMP_RESET cleared first."""
    writes = [(REG_STATUS, STATUS_SMP_RESET),
              (REG_GROUPS, config.groups),
              (REG_NCI_SHIFT, config.nci_shift),
              (REG_CFAR_SCALE, config.cfar_scale),
              (REG_BEAM_MASK, config.beam_mask)]
    for a, (gain_i, gain_q) in enumerate(config.trims):
        writes.append((REG_TRIM + a, (gain_i & 0xFF) | (gain_q & 0xFF) << 8))
    for k, word in enumerate(encode_code(config.code, zero_field)):
        writes.append((REG_CODE + k, word))
    # The floor is written only when it differs from its reset value, so the writes of a configuration
    # without a floor are those of release 1.0.
    if config.floor != FLOOR_RESET:
        writes.append((REG_CFAR_FLOOR, config.floor))
    return writes


def config_from_writes(writes):
    """Configuration left by a sequence of register writes from reset."""
    registers = {}
    for address, data in writes:
        registers[address] = data
    trims = tuple((signed(registers.get(REG_TRIM + a, 0), 8), signed(registers.get(REG_TRIM + a, 0) >> 8, 8))
                  for a in range(ANTENNAS))
    code_words = [registers.get(REG_CODE + k, 0) for k in range(8)]
    return Config(groups=registers.get(REG_GROUPS, 0) & 0x1F,
                  nci_shift=registers.get(REG_NCI_SHIFT, 0) & 0xF,
                  cfar_scale=registers.get(REG_CFAR_SCALE, 0) & 0xFF,
                  beam_mask=registers.get(REG_BEAM_MASK, 0) & 0xFF,
                  trims=trims,
                  code=decode_code(code_words),
                  floor=registers.get(REG_CFAR_FLOOR, FLOOR_RESET) & 0xFFFF)


# INPUT AND FOLD

def unpack_sample(word):
    return [(signed(word >> (8 * a), 4), signed(word >> (8 * a + 4), 4)) for a in range(ANTENNAS)]


def pack_sample(antennas):
    word = 0
    for a, (i, q) in enumerate(antennas):
        word |= (i & 0xF) << (8 * a) | (q & 0xF) << (8 * a + 4)
    return word


def trim(sample_i, sample_q, gain_i, gain_q):
    """Complex gain, round half up, saturate to 4 bits."""
    product_i = sample_i * gain_i - sample_q * gain_q
    product_q = sample_i * gain_q + sample_q * gain_i
    return (saturate((product_i + 32) >> 6, -8, 7),
            saturate((product_q + 32) >> 6, -8, 7))


def fold(samples, trims):
    """Folded symbol F[p][a] = (I, Q) of one group; samples[0] has sample count 0."""
    assert len(samples) == GROUP_SAMPLES
    folded = [[[0, 0] for _ in range(ANTENNAS)] for _ in range(POSITIONS)]
    for n in range(0, GROUP_SAMPLES, 2):
        position = (n // 2) % POSITIONS
        even = unpack_sample(samples[n])
        odd = unpack_sample(samples[n + 1])
        for a in range(ANTENNAS):
            first = trim(*even[a], *trims[a])
            second = trim(*odd[a], *trims[a])
            folded[position][a][0] += first[0] + second[0]
            folded[position][a][1] += first[1] + second[1]
    for row in folded:
        for i, q in row:
            assert -128 <= i <= 127 and -128 <= q <= 127
    return [[tuple(value) for value in row] for row in folded]


# SPATIAL DFT

def dft(row):
    """Eight beams (I, Q) of one position's four antennas, zero-padded."""
    beams = []
    for k in range(BEAMS):
        real = 0
        imag = 0
        for n, (value_i, value_q) in enumerate(row):
            twiddle_re, twiddle_im = TWIDDLE[(n * k) % 8]
            real += value_i * twiddle_re - value_q * twiddle_im
            imag += value_i * twiddle_im + value_q * twiddle_re
        beams.append(((real + 256) >> 9, (imag + 256) >> 9))
    return beams


def beam_symbol(folded):
    return [dft(row) for row in folded]


# CORRELATION

def correlate(symbol, code):
    """Direct circular correlation y[d][b] = (I, Q) for d = 0..507."""
    chips = [(SPREAD * i, chip) for i, chip in enumerate(code) if chip]
    result = [[None] * BEAMS for _ in range(POSITIONS)]
    for b in range(BEAMS):
        column_i = [symbol[p][b][0] for p in range(POSITIONS)] * 2
        column_q = [symbol[p][b][1] for p in range(POSITIONS)] * 2
        for d in range(POSITIONS):
            total_i = 0
            total_q = 0
            for offset, chip in chips:
                total_i += chip * column_i[offset + d]
                total_q += chip * column_q[offset + d]
            result[d][b] = (total_i, total_q)
    return result


def pass_count(lanes):
    return -(-POSITIONS // lanes)


def window_words(first_slot, lanes):
    return (first_slot + lanes - 1) // SPREAD + 1


def pass_words(first_slot, lanes):
    return CODE_LENGTH + (first_slot + lanes - 1) // SPREAD


def correlate_scheduled(symbol, code, lanes, words_override=None):
    """Correlation computed pass by pass as the lane array schedules it.

    words_override replaces S(p) for every pass; words the pass does not read
    enter the window as zero.
    """
    words = [symbol[SPREAD * w:SPREAD * w + SPREAD] for w in range(FOLD_WORDS)]
    empty = [[(0, 0)] * BEAMS] * SPREAD
    result = [None] * POSITIONS
    for index in range(pass_count(lanes)):
        start_delay = index * lanes
        first_slot = start_delay % SPREAD
        start_word = start_delay // SPREAD
        size = window_words(first_slot, lanes)
        length = pass_words(first_slot, lanes) if words_override is None else words_override
        assert first_slot + lanes <= SPREAD * size
        window = deque(maxlen=size)
        sums = [[[0, 0] for _ in range(BEAMS)] for _ in range(lanes)]
        for cycle in range(size - 1 + CODE_LENGTH):
            window.append(words[(start_word + cycle) % FOLD_WORDS] if cycle < length else empty)
            step = cycle - (size - 1)
            if step < 0 or code[step] == 0:
                continue
            chip = code[step]
            for lane in range(lanes):
                slot = first_slot + lane
                beams = window[slot // SPREAD][slot % SPREAD]
                for b in range(BEAMS):
                    sums[lane][b][0] += chip * beams[b][0]
                    sums[lane][b][1] += chip * beams[b][1]
        for lane in range(lanes):
            delay = start_delay + lane
            if delay < POSITIONS:
                result[delay] = [tuple(value) for value in sums[lane]]
    return result


# POWER

def magnitude(value_i, value_q):
    a = abs(value_i)
    b = abs(value_q)
    return max(a, b) + (3 * min(a, b)) // 8


def accumulate(power, correlation, nci_shift, beam_mask, first):
    """One group's noncoherent update; the first group of a run writes."""
    for d in range(POSITIONS):
        for b in range(BEAMS):
            value = magnitude(*correlation[d][b]) >> nci_shift if beam_mask >> b & 1 else 0
            previous = 0 if first else power[d][b]
            power[d][b] = min(POWER_MAX, previous + value)


def surface_words(power):
    """Register window words 0x800 + 4d + k."""
    return [power[d][2 * k] | power[d][2 * k + 1] << 16 for d in range(POSITIONS) for k in range(BEAMS // 2)]


# CFAR

@dataclass
class Candidate:
    beam: int
    delay: int
    power: int
    noise: int  # noise mean, floor(N / 32)


def cfar(power, beam_mask, scale, limit=MAX_REPORTS, floor=FLOOR_RESET):
    """Ranked candidates, the strongest limit of them, none below the floor."""
    taken = [b for b in range(BEAMS) if beam_mask >> b & 1]
    masked = [[power[d][b] if beam_mask >> b & 1 else 0 for b in range(BEAMS)] for d in range(POSITIONS)]
    beam_total = [sum(row) for row in masked]
    candidates = []
    for d in range(POSITIONS):
        noise = sum(beam_total[(d + offset) % POSITIONS] for offset in NOISE_OFFSETS)
        row = masked[d]
        before = masked[(d - 1) % POSITIONS]
        after = masked[(d + 1) % POSITIONS]
        all_equal = all(value == row[0] for value in row)
        for b in taken:
            value = row[b]
            if value < 1 or value < floor or value * 512 <= scale * noise:
                continue
            if all_equal:
                beam_peak = b == 0
            else:
                beam_peak = value > row[(b - 1) % BEAMS] and value >= row[(b + 1) % BEAMS]
            if beam_peak and value > before[b] and value >= after[b]:
                candidates.append(Candidate(b, d, value, noise // NOISE_DIVISOR))
    candidates.sort(key=lambda c: (-c.power, c.delay, c.beam))
    return candidates[:limit]


# REPORTS

def pack_report(run, rank, last, none, saturated, beam, delay, power, noise):
    assert 0 <= noise < 1 << 19 and 0 <= power <= POWER_MAX and 0 <= delay < POSITIONS
    return ((run & 0xFF) << 56 | rank << 53 | last << 52 | none << 51 | saturated << 50
            | beam << 47 | delay << 38 | power << 22 | noise)


def unpack_report(word):
    return dict(run=word >> 56 & 0xFF, rank=word >> 53 & 7, last=word >> 52 & 1, none=word >> 51 & 1,
                saturated=word >> 50 & 1, beam=word >> 47 & 7, delay=word >> 38 & 0x1FF,
                power=word >> 22 & 0xFFFF, zero=word >> 19 & 7, noise=word & 0x7FFFF)


def reports(candidates, run=0):
    if not candidates:
        return [pack_report(run, 0, 1, 1, 0, 0, 0, 0, 0)]
    words = []
    for rank, candidate in enumerate(candidates):
        words.append(pack_report(run, rank, int(rank == len(candidates) - 1), 0,
                                 int(candidate.power == POWER_MAX), candidate.beam,
                                 candidate.delay, candidate.power, candidate.noise))
    return words


# ID AND SAMPLE GAP

ID_BLOCK = 0xDA0A
ID_REVISION = 0x02
SINGLE_STOP_EDGES = 4  # RUN falls at this edge after a SINGLE run's last sample


def id_value(lanes):
    return ID_BLOCK << 16 | ID_REVISION << 8 | lanes


def single_run_levels(write_edge, last_sample_edge, edges):
    """RUN after each clk_smp edge for one SINGLE run whose CTRL write is performed at write_edge."""
    fall = last_sample_edge + SINGLE_STOP_EDGES
    return [int(write_edge <= k < fall) for k in range(edges)]


def smp_gap_trace(run_levels, valid, clears=(), resets=()):
    """STATUS.SMP_GAP after each clk_smp edge.

    run_levels[k] is RUN after edge k and valid[k] is smp_valid at edge k. clears holds the edges at which a
    STATUS write with bit 5 = 1 is performed, resets the edges at which the clk_smp domain is in reset. A gap
    at edge k with RUN = 1 sets the flag at edge k + 1, and a set wins over a clear at the same edge. A clk_reg
    reset does not act on the flag, so it has no input here.
    """
    assert len(run_levels) == len(valid)
    clears = set(clears)
    resets = set(resets)
    flag = 0
    gap = 0
    trace = []
    for k, (level, sample) in enumerate(zip(run_levels, valid)):
        if k in resets:
            flag = 0
            gap = 0
        else:
            flag = int(gap or (flag and k not in clears))
            gap = int(level and not sample)
        trace.append(flag)
    return trace


# RUN

@dataclass
class Result:
    folded: list
    symbol: list
    correlation: list
    power: list
    candidates: list
    reports: list
    surface: list


def run(samples, config, lanes=None, run_number=0):
    """One run of config.groups + 1 groups, every group folding the same 8128 samples.

    With lanes given, the correlation is computed by the pass schedule.
    """
    folded = fold(samples, config.trims)
    symbol = beam_symbol(folded)
    if lanes is None:
        correlation = correlate(symbol, config.code)
    else:
        correlation = correlate_scheduled(symbol, config.code, lanes)
    power = [[0] * BEAMS for _ in range(POSITIONS)]
    for group in range(config.groups + 1):
        accumulate(power, correlation, config.nci_shift, config.beam_mask, group == 0)
    candidates = cfar(power, config.beam_mask, config.cfar_scale, floor=config.floor)
    return Result(folded, symbol, correlation, power, candidates,
                  reports(candidates, run_number), surface_words(power))


# CASE FILES

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line:
            values.append(int(line, 16))
    return values


def write_hex(path, values, digits):
    Path(path).write_text("".join(f"{value:0{digits}X}\n" for value in values))


def read_writes(path):
    writes = []
    for value in read_hex(path):
        if value == END_OF_WRITES:
            return writes
        writes.append((value >> 32, value & 0xFFFFFFFF))
    raise ValueError(f"{path}: no end marker")


def floor_file(floor):
    """Name of a case's reports with CFAR_FLOOR written to floor after its other writes."""
    return f"expect_reports_floor_{floor}.hex"


def floor_files(directory):
    """{floor: path} of a case directory's reports at other floors."""
    found = {}
    for path in Path(directory).glob("expect_reports_floor_*.hex"):
        found[int(path.stem.rsplit("_", 1)[1])] = path
    return dict(sorted(found.items()))


def check_case(directory):
    """Recompute a case directory's expected files from its samples and writes."""
    directory = Path(directory)
    config = config_from_writes(read_writes(directory / "regs.hex"))
    result = run(read_hex(directory / "samples.hex"), config)
    expected_reports = read_hex(directory / "expect_reports.hex")
    expected_surface = read_hex(directory / "expect_surface.hex")
    errors = []
    if expected_reports != result.reports + [END_OF_REPORTS]:
        errors.append("reports differ")
    if expected_surface != result.surface:
        errors.append("surface differs")
    for floor, path in floor_files(directory).items():
        candidates = cfar(result.power, config.beam_mask, config.cfar_scale, floor=floor)
        if read_hex(path) != reports(candidates) + [END_OF_REPORTS]:
            errors.append(f"reports at floor {floor} differ")
    return result, errors


def main(arguments):
    if not arguments:
        print("usage: acq_model.py CASE_DIRECTORY...", file=sys.stderr)
        return 2
    failed = 0
    for directory in arguments:
        result, errors = check_case(directory)
        for word in result.reports:
            fields = unpack_report(word)
            print(f"{directory}: {word:016X} rank {fields['rank']} beam {fields['beam']} delay {fields['delay']}"
                  f" power {fields['power']} noise {fields['noise']} last {fields['last']}"
                  f" none {fields['none']} saturated {fields['saturated']}")
        for error in errors:
            print(f"{directory}: MISMATCH {error}")
        failed += bool(errors)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
