import argparse
import math
from pathlib import Path

from qap_model import (
    ACCEPT_CYCLES,
    NOISE_TABLE,
    REJECT_CYCLES,
    SIZE,
    Config,
    Result,
    Tile,
    load_beats,
    parse_load,
    run,
    seed_state,
    xorshift32,
)

CASE_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Bench cost in clk cycles, used only for the summary
LOAD_CYCLES = 1032
BUILD_CYCLES = 8500


# PROBLEM DATA

class Source:
    def __init__(self, seed):
        self.state = seed_state(seed)

    def below(self, limit):
        self.state = xorshift32(self.state)
        return (self.state * limit) >> 32

    def shuffled(self, count):
        values = list(range(count))
        for i in range(count - 1, 0, -1):
            j = self.below(i + 1)
            values[i], values[j] = values[j], values[i]
        return values


def symmetric_matrix(source, limit, diagonal_limit=0):
    matrix = [[0] * SIZE for _ in range(SIZE)]
    for i in range(SIZE):
        for j in range(i):
            matrix[i][j] = source.below(limit)
            matrix[j][i] = matrix[i][j]
        if diagonal_limit:
            matrix[i][i] = source.below(diagonal_limit)
    return matrix


def grid_distance():
    matrix = [[0] * SIZE for _ in range(SIZE)]
    for i in range(SIZE):
        for j in range(SIZE):
            matrix[i][j] = abs(i % 8 - j % 8) + abs(i // 8 - j // 8)
    return matrix


def sparse_flow(source):
    matrix = [[0] * SIZE for _ in range(SIZE)]
    for i in range(SIZE):
        for j in range(i):
            if source.below(4) == 0:
                matrix[i][j] = 1 + source.below(9)
                matrix[j][i] = matrix[i][j]
    return matrix


def paired_flow(source, limit):
    # Facilities i and i + 32 have equal flows, so exchanging them costs zero
    half = SIZE // 2
    base = symmetric_matrix(source, limit)
    matrix = [[0] * SIZE for _ in range(SIZE)]
    for i in range(SIZE):
        for j in range(SIZE):
            if i % half != j % half:
                matrix[i][j] = base[i % half][j % half]
    for i in range(half):
        matrix[i][i + half] = source.below(limit)
        matrix[i + half][i] = matrix[i][i + half]
    return matrix


def unit_pair_flow():
    matrix = [[0] * SIZE for _ in range(SIZE)]
    for i in range(SIZE // 2):
        matrix[i][i + SIZE // 2] = 1
        matrix[i + SIZE // 2][i] = 1
    return matrix


def with_high_bits(source, permutation):
    return [location | source.below(4) << 6 for location in permutation]


def descend(flow, distance, permutation):
    # Pairwise exchange until no delta is negative, so that T = 0 rejects all
    tile = Tile(parse_load(load_beats(flow, distance, permutation)))
    tile.build()
    improved = True
    while improved:
        improved = False
        for a in range(SIZE):
            la = tile.permutation[a]
            deltas = tile.deltas(a, la, la)
            best_delta, best_location = min((deltas[k], k) for k in range(SIZE) if k != la)
            if best_delta < 0:
                tile.exchange(a, best_location)
                improved = True
    return list(tile.permutation)


def first_facility(seed_pick):
    return xorshift32(seed_state(seed_pick)) >> 26


# CASE FILES

def trace_lines(result):
    lines = []
    for record in result.records:
        fields = [
            record.trial,
            record.a,
            record.la,
            record.temperature,
            record.winner,
            record.b,
            record.delta,
            record.cost,
            record.best_cost,
            record.next_a,
            record.next_la,
        ]
        lines.append(" ".join("-" if value is None else str(value) for value in fields))
    return lines


def info_lines(problem, result):
    if result is None:
        result = Result(0, 0, 0, 0, 0, [], [])
    values = {
        "trials": result.trials,
        "accepts": result.accepts,
        "next_is_a": result.next_is_a,
        "next_is_b": result.next_is_b,
    }
    for partition in range(4):
        values[f"accepts_part{partition}"] = result.accepts_per_partition[partition]
    for partition in range(4):
        values[f"trials_part{partition}"] = result.trials_per_partition[partition]
    values["ties"] = result.ties
    values["zero_metric_slots"] = result.zero_metric_slots
    values["equal_best"] = result.equal_best
    values["perm_error"] = int(problem.repeated_location())
    values["symmetric"] = int(problem.symmetric())
    return [f"{key} {value}" for key, value in values.items()]


def level_lines(result):
    lines = [f"{level.index} {int(level.frozen)} {level.last_completion}" for level in result.levels]
    return [str(len(lines))] + lines


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(directory, name, beats, config):
    problem = parse_load(beats)
    write_lines(directory / f"{name}.load.hex", [f"{beat:016x}" for beat in beats])
    write_lines(directory / f"{name}.config.hex", [f"{value:08x}" for value in config.registers()])
    if config.stop_on_target:
        write_lines(directory / f"{name}.stop.hex", [f"{value:08x}" for value in config.stop_registers()])

    result = None
    if not problem.repeated_location():
        result = run(problem, config)
        write_lines(directory / f"{name}.unload.hex", [f"{beat:016x}" for beat in result.unload_beats()])
        write_lines(directory / f"{name}.trace", trace_lines(result))
        write_lines(directory / f"{name}.frozen", level_lines(result))
    write_lines(directory / f"{name}.info", info_lines(problem, result))
    return problem, result


# CASES

def workload_case(directory):
    source = Source(0x1001)
    flow = symmetric_matrix(source, 256, diagonal_limit=256)
    distance = symmetric_matrix(source, 256, diagonal_limit=256)
    permutation = with_high_bits(source, source.shuffled(SIZE))
    config = Config(t0=0x1000000, alpha=0xE000, steps=32, levels=8, seed_pick=0x2B5, seed_noise=0x91D)
    problem, result = write_case(directory, "workload", load_beats(flow, distance, permutation), config)

    assert all(count > 0 for count in result.accepts_per_partition)
    for partition in range(4):
        assert result.accepts_per_partition[partition] < result.trials_per_partition[partition]
    assert result.trials // 4 < result.accepts < 3 * result.trials // 4
    assert result.best_cost < result.final_cost
    return problem, result


def all_accept_case(directory):
    source = Source(0x1002)
    flow = symmetric_matrix(source, 4)
    distance = symmetric_matrix(source, 4)
    permutation = source.shuffled(SIZE)
    config = Config(t0=0xFFFFFFFF, alpha=0xFFFF, steps=8, levels=3, seed_pick=0, seed_noise=0)
    problem, result = write_case(directory, "all_accept", load_beats(flow, distance, permutation), config)

    assert result.accepts == result.trials
    return problem, result


def all_reject_case(directory):
    source = Source(0x1003)
    flow = paired_flow(source, 16)
    distance = symmetric_matrix(source, 256)
    permutation = descend(flow, distance, source.shuffled(SIZE))
    config = Config(t0=0, alpha=0xF000, steps=8, levels=3, seed_pick=0x5A3, seed_noise=0x6B9)
    problem, result = write_case(directory, "all_reject", load_beats(flow, distance, permutation), config)

    assert result.accepts == 0
    assert result.zero_metric_slots > 0
    return problem, result


def exposes_stale_column(problem, config, reference, trial):
    faulty = run(problem, config, stale_column_trials={trial})
    return faulty.unload_beats() != reference.unload_beats()


def next_same_case(directory):
    source = Source(0x1004)
    flow = symmetric_matrix(source, 256)
    distance = symmetric_matrix(source, 256)
    permutation = source.shuffled(SIZE)
    beats = load_beats(flow, distance, permutation)
    problem = parse_load(beats)

    # Search a picker seed for accepted trials followed by a' = a and a' = b
    config = None
    for seed_pick in range(1, 4096):
        candidate = Config(t0=0x2000000, alpha=0xF000, steps=20, levels=2, seed_pick=seed_pick, seed_noise=0x7C5)
        result = run(problem, candidate)
        same_a = []
        same_b = []
        for record, following in zip(result.records, result.records[1:]):
            if record.winner is None:
                continue
            if following.a == record.a:
                same_a.append(following.trial)
            if following.a == record.b:
                same_b.append(following.trial)
        if not same_a or not same_b:
            continue
        if not exposes_stale_column(problem, candidate, result, same_a[0]):
            continue
        if not exposes_stale_column(problem, candidate, result, same_b[0]):
            continue
        config = candidate
        break

    assert config is not None
    return write_case(directory, "next_same", beats, config)


def asymmetric_case(directory):
    source = Source(0x1005)
    flow = symmetric_matrix(source, 256)
    distance = symmetric_matrix(source, 256)
    permutation = source.shuffled(SIZE)
    config = Config(t0=0x1000000, alpha=0xE000, steps=8, levels=3, seed_pick=0x8D1, seed_noise=0x9E3)
    symmetric_result = run(parse_load(load_beats(flow, distance, permutation)), config)

    # One pair through the first trial's facility
    a = first_facility(config.seed_pick)
    partner = (a + 17) % SIZE
    flow[a][partner] = (flow[partner][a] + 97) % 256
    problem, result = write_case(directory, "asymmetric", load_beats(flow, distance, permutation), config)

    assert not problem.symmetric()
    assert result.unload_beats() != symmetric_result.unload_beats()
    return problem, result


def duplicate_case(directory):
    source = Source(0x1006)
    flow = symmetric_matrix(source, 256)
    distance = symmetric_matrix(source, 256)
    permutation = source.shuffled(SIZE)
    permutation[41] = permutation[22]
    config = Config(t0=0x1000000, alpha=0xF000, steps=4, levels=2, seed_pick=0xA17, seed_noise=0xB29)
    problem, result = write_case(directory, "duplicate", load_beats(flow, distance, permutation), config)

    assert problem.repeated_location()
    return problem, result


def zero_trials_case(directory):
    source = Source(0x1007)
    flow = symmetric_matrix(source, 256)
    distance = symmetric_matrix(source, 256)
    permutation = with_high_bits(source, source.shuffled(SIZE))
    config = Config(t0=0x1000000, alpha=0xF000, steps=0, levels=8, seed_pick=0xC3B, seed_noise=0xD4D)
    problem, result = write_case(directory, "zero_trials", load_beats(flow, distance, permutation), config)

    assert result.trials == 0
    return problem, result


def best_on_equal_cost(problem, result):
    # Replay the trace with the best permutation also taken at an equal cost
    permutation = list(problem.permutation)
    best_cost = result.initial_cost
    best_permutation = list(permutation)
    for record in result.records:
        if record.winner is None:
            continue
        permutation[record.a] = record.winner
        permutation[record.b] = record.la
        if record.cost <= best_cost:
            best_cost = record.cost
            best_permutation = list(permutation)
    return best_permutation


def second_case(directory):
    source = Source(0x1008)
    flow = sparse_flow(source)
    distance = grid_distance()
    permutation = source.shuffled(SIZE)
    beats = load_beats(flow, distance, permutation)
    problem = parse_load(beats)

    # Search a picker seed with a tie and a later equal cost that must not move the best permutation
    config = None
    for seed_pick in range(1, 4096):
        candidate = Config(t0=0x1000, alpha=0xC000, steps=8, levels=6, seed_pick=seed_pick, seed_noise=0xF71)
        result = run(problem, candidate)
        if result.ties > 0 and best_on_equal_cost(problem, result) != result.best_permutation:
            config = candidate
            break

    assert config is not None
    problem, result = write_case(directory, "second", beats, config)
    assert result.equal_best > 0
    return problem, result


def short_case(directory):
    source = Source(0x1009)
    flow = symmetric_matrix(source, 256)
    distance = symmetric_matrix(source, 256)
    permutation = descend(flow, distance, source.shuffled(SIZE))
    config = Config(t0=0x1000000, alpha=0xF000, steps=4, levels=1, seed_pick=0x1083, seed_noise=0x1195)
    problem, result = write_case(directory, "short", load_beats(flow, distance, permutation), config)

    assert 0 < result.accepts < result.trials
    return problem, result


def rounding_case(directory):
    source = Source(0x100A)
    permutation = source.shuffled(SIZE)
    beats = load_beats(unit_pair_flow(), grid_distance(), permutation)
    problem = parse_load(beats)

    # T stays at 256.0, where the noise of a slot equals its table entry
    truncated_table = [math.floor(-math.log((u + 0.5) / 1024) * 256) for u in range(1024)]
    config = None
    for seed_pick in range(1, 4096):
        candidate = Config(t0=0x10000, alpha=0xFFFF, steps=32, levels=1, seed_pick=seed_pick, seed_noise=0x1201)
        expected = run(problem, candidate).unload_beats()
        if run(problem, candidate, noise_table=truncated_table).unload_beats() != expected:
            config = candidate
            break

    assert config is not None
    return write_case(directory, "rounding", beats, config)


def target_case(directory):
    source = Source(0x100B)
    flow = symmetric_matrix(source, 256)
    distance = symmetric_matrix(source, 256)
    permutation = source.shuffled(SIZE)
    beats = load_beats(flow, distance, permutation)
    problem = parse_load(beats)
    config = Config(t0=0x1000000, alpha=0xE000, steps=16, levels=8, seed_pick=0x1313, seed_noise=0x1425)
    full = run(problem, config)

    # The target is the best cost that the first improving trial of the sixth level reaches
    previous = full.initial_cost
    stop_trial = None
    for record in full.records:
        if record.best_cost < previous and record.trial >= 5 * config.steps:
            stop_trial = record.trial
            config.target_cost = record.best_cost
            break
        previous = record.best_cost

    assert stop_trial is not None
    config.options = 1
    problem, result = write_case(directory, "target", beats, config)
    assert result.trials == stop_trial + 1 < full.trials
    assert result.target_met
    assert result.records == full.records[:stop_trial + 1]
    assert 0 < result.accepts < result.trials
    return problem, result


# CASES OF THE FROZEN STATUS BIT

def frozen_case(directory):
    source = Source(0x100C)
    flow = symmetric_matrix(source, 16)
    distance = symmetric_matrix(source, 16)
    permutation = descend(flow, distance, source.shuffled(SIZE))
    beats = load_beats(flow, distance, permutation)
    problem = parse_load(beats)

    # Search a picker seed for an accepting first level, a frozen level followed by an accepting one, a frozen last
    # level, and a trial after a frozen level that improves the best cost after rejects in its own level
    config = None
    for seed_pick in range(1, 4096):
        candidate = Config(t0=0x8000, alpha=0xFFFF, steps=3, levels=6, seed_pick=seed_pick, seed_noise=0x1535)
        result = run(problem, candidate)
        pattern = [level.frozen for level in result.levels]
        middle = any(pattern[n] and not pattern[n + 1] for n in range(1, len(pattern) - 1))
        if pattern[0] or not pattern[-1] or not middle:
            continue
        if improving_after_rejects(result, candidate.steps, after_frozen=True) is None:
            continue
        config = candidate
        break

    assert config is not None
    return write_case(directory, "frozen", beats, config)


def improving_after_rejects(result, steps, after_frozen):
    # A trial that lowers the best cost, is neither the first nor the last of its level, follows only rejects in its
    # level, and comes after a frozen level or after none
    previous = result.initial_cost
    for record in result.records:
        improved = record.best_cost < previous
        previous = record.best_cost
        position = record.trial % steps
        if not improved or position == 0 or position == steps - 1:
            continue
        if any(result.records[trial].winner is not None for trial in range(record.trial - position, record.trial)):
            continue
        frozen_before = any(level.frozen for level in result.levels if level.index < record.trial // steps)
        if frozen_before == after_frozen:
            return record.trial
    return None


def frozen_target_case(directory):
    source = Source(0x100D)
    flow = symmetric_matrix(source, 16)
    distance = symmetric_matrix(source, 16)
    permutation = source.shuffled(SIZE)
    beats = load_beats(flow, distance, permutation)
    problem = parse_load(beats)

    # At T = 0 every accept lowers the best cost. The stop must come after rejects in its own level and after no
    # frozen level, so that the bit stays clear.
    config = None
    stop_trial = None
    for seed_pick in range(1, 4096):
        candidate = Config(t0=0, alpha=0xF000, steps=4, levels=4, seed_pick=seed_pick, seed_noise=0x1647)
        full = run(problem, candidate)
        stop_trial = improving_after_rejects(full, candidate.steps, after_frozen=False)
        if stop_trial is not None:
            config = candidate
            config.target_cost = full.records[stop_trial].best_cost
            config.options = 1
            break

    assert config is not None
    problem, result = write_case(directory, "frozen_target", beats, config)
    assert result.target_met
    assert result.trials == stop_trial + 1
    assert not result.frozen
    assert len(result.levels) == stop_trial // config.steps
    return problem, result


def frozen_probe_case(directory):
    # Every delta is zero, and a zero change is never accepted at T = 0
    source = Source(0x100E)
    zero = [[0] * SIZE for _ in range(SIZE)]
    config = Config(t0=0, alpha=0xF000, steps=1, levels=1, seed_pick=0x1759, seed_noise=0x186B)
    problem, result = write_case(directory, "frozen_probe", load_beats(zero, zero, source.shuffled(SIZE)), config)
    assert result.frozen_levels == [0]
    assert result.accepts == 0
    return problem, result


CASES = [
    workload_case,
    all_accept_case,
    all_reject_case,
    next_same_case,
    asymmetric_case,
    duplicate_case,
    zero_trials_case,
    second_case,
    short_case,
    rounding_case,
    target_case,
    frozen_case,
    frozen_target_case,
    frozen_probe_case,
]


def write_cases(directory):
    directory.mkdir(parents=True, exist_ok=True)
    write_lines(directory / "noise_table.hex", [f"{value:03x}" for value in NOISE_TABLE])
    results = []
    for make_case in CASES:
        _, result = make_case(directory)
        results.append((make_case.__name__.removesuffix("_case"), result))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path, default=CASE_DIRECTORY)
    arguments = parser.parse_args()

    total_cycles = 0
    for name, result in write_cases(arguments.output):
        if result is None:
            print(f"{name:12} perm_error")
            continue
        cycles = LOAD_CYCLES + BUILD_CYCLES
        cycles += REJECT_CYCLES * (result.trials - result.accepts) + ACCEPT_CYCLES * result.accepts
        total_cycles += cycles
        print(f"{name:12} trials {result.trials:4} accepts {result.accepts:4} cycles {cycles}")
    print(f"estimated bench cycles {total_cycles}")


if __name__ == "__main__":
    main()
