import argparse
import random
import sys

import acq_model as model

LANES_RANGE = range(10, 17)
GROUP_CYCLES = model.GROUP_SAMPLES

# Fixed latency per group, estimated ahead of the RTL: fold read 1, DFT 3, code and window tree 4,
# lane 1, drain of the last pass up to 16, magnitude and power update 7.
PIPELINE_ALLOWANCE = 32


def random_code(generator):
    code = [generator.choice((-1, 0, 1)) for _ in range(model.CODE_LENGTH)]
    code[-1] = generator.choice((-1, 1))
    return code


def random_symbol(generator):
    folded = [[(generator.randint(-128, 112), generator.randint(-128, 112)) for _ in range(model.ANTENNAS)]
              for _ in range(model.POSITIONS)]
    return model.beam_symbol(folded)


def schedule_words(lanes):
    return [model.pass_words((index * lanes) % model.SPREAD, lanes) for index in range(model.pass_count(lanes))]


def main():
    parser = argparse.ArgumentParser(
        description="Check the correlation pass schedule against a direct correlation for LANES 10 to 16.")
    parser.add_argument("--trials", type=int, default=2, help="random data sets per LANES")
    parser.add_argument("--seed", type=int, default=2031)
    parser.add_argument("--words-per-pass-bug", action="store_true",
                        help="read 129 words in every pass, as the first plan did")
    arguments = parser.parse_args()
    override = 129 if arguments.words_per_pass_bug else None
    generator = random.Random(arguments.seed)

    print(f"pipeline allowance {PIPELINE_ALLOWANCE} cycles, group period {GROUP_CYCLES} cycles")
    print(f"{'LANES':>5} {'passes':>6} {'words/pass':>10} {'words':>6} {'cycles':>6} {'slack':>6} {'mismatches':>10}  result")
    failures = 0
    for lanes in LANES_RANGE:
        words = schedule_words(lanes)
        if override is not None:
            words = [override] * len(words)
        mismatches = 0
        for _ in range(arguments.trials):
            code = random_code(generator)
            symbol = random_symbol(generator)
            direct = model.correlate(symbol, code)
            scheduled = model.correlate_scheduled(symbol, code, lanes, override)
            mismatches += sum(direct[d][b] != tuple(scheduled[d][b])
                              for d in range(model.POSITIONS) for b in range(model.BEAMS))
        cycles = sum(words) + PIPELINE_ALLOWANCE
        spread = f"{min(words)}-{max(words)}" if min(words) != max(words) else f"{words[0]}"
        result = "PASS" if mismatches == 0 else "FAIL"
        failures += mismatches != 0
        print(f"{lanes:>5} {len(words):>6} {spread:>10} {sum(words):>6} {cycles:>6} {GROUP_CYCLES - cycles:>6}"
              f" {mismatches:>10}  {result}")
        if cycles > GROUP_CYCLES:
            print(f"LANES {lanes}: correlation takes longer than the group period")
            failures += 1
    print("schedule check", "FAILED" if failures else "passed", f"({failures} of {len(LANES_RANGE)} LANES values failing)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
