import math
from pathlib import Path

import pytest

import make_cases
from qap_model import (
    ACCEPT_CYCLES,
    LOAD_BEATS,
    MASK32,
    NOISE_TABLE,
    REJECT_CYCLES,
    SIZE,
    UNLOAD_BEATS,
    ZERO_SEED,
    Config,
    Problem,
    Tile,
    load_beats,
    parse_load,
    run,
    seed_state,
    signed32,
    xorshift32,
)

CASE_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"


# HELPERS

def random_problem(seed, limit=256, symmetric=True):
    source = make_cases.Source(seed)
    flow = make_cases.symmetric_matrix(source, limit)
    distance = make_cases.symmetric_matrix(source, limit)
    if not symmetric:
        flow[3][40] = (flow[40][3] + 11) % limit
    return Problem(flow, distance, source.shuffled(SIZE))


def assignment_cost(problem, permutation):
    total = 0
    for i in range(SIZE):
        for j in range(SIZE):
            total += problem.flow[i][j] * problem.distance[permutation[i]][permutation[j]]
    return total


def exchanged(permutation, a, b):
    result = list(permutation)
    result[a], result[b] = result[b], result[a]
    return result


def field_definition(problem, permutation):
    field = [[0] * SIZE for _ in range(SIZE)]
    for i in range(SIZE):
        for k in range(SIZE):
            total = 0
            for j in range(SIZE):
                total += problem.flow[j][i] * problem.distance[permutation[j]][k]
            field[i][k] = total & MASK32
    return field


def direct_anneal(problem, config):
    # Straight from the cost function, without H, for symmetric problems only
    t0, alpha, steps, levels, seed_pick, seed_noise = config.registers()
    permutation = list(problem.permutation)
    inverse = [0] * SIZE
    for facility, location in enumerate(permutation):
        inverse[location] = facility
    cost = assignment_cost(problem, permutation)
    best = cost
    best_permutation = list(permutation)
    pick = xorshift32(seed_pick or ZERO_SEED)
    noise = seed_noise or ZERO_SEED
    table = [math.floor(-math.log((u + 0.5) / 1024) * 256 + 0.5) for u in range(1024)]
    temperature = t0
    history = []

    for trial in range(steps * levels):
        if trial and trial % steps == 0:
            temperature = temperature * alpha >> 16
        a = pick >> 26
        pick = xorshift32(pick)
        uniforms = []
        for _ in range(32):
            noise = xorshift32(noise)
            uniforms += [noise & 0x3FF, noise >> 16 & 0x3FF]

        la = permutation[a]
        candidates = []
        for k in range(SIZE):
            b = inverse[k]
            if b == a:
                continue
            change = 0
            for j in range(SIZE):
                if j != a and j != b:
                    change += (problem.flow[a][j] - problem.flow[b][j]) * (
                        problem.distance[k][permutation[j]] - problem.distance[la][permutation[j]])
            change *= 2
            metric = change - (temperature * table[uniforms[k]] >> 16)
            if metric < 0:
                candidates.append((metric, k, change))

        if candidates:
            _, k, change = min(candidates)
            b = inverse[k]
            permutation[a], permutation[b] = k, la
            inverse[k], inverse[la] = a, b
            cost += change
            if cost < best:
                best = cost
                best_permutation = list(permutation)
        history.append(cost)
    return history, best_permutation, permutation


# ARITHMETIC

def test_noise_table():
    assert NOISE_TABLE[0] == 1952
    assert NOISE_TABLE[1023] == 0
    assert max(NOISE_TABLE) < 1 << 11
    assert all(x >= y for x, y in zip(NOISE_TABLE, NOISE_TABLE[1:]))

    # Double precision decides every rounding with a wide margin
    for u in range(1024):
        value = -math.log((u + 0.5) / 1024) * 256
        assert abs(value - math.floor(value) - 0.5) > 1e-6


def test_xorshift():
    assert xorshift32(1) == 270369
    assert seed_state(0) == ZERO_SEED
    assert seed_state(5) == 5
    state = 0x80000001
    for _ in range(1000):
        state = xorshift32(state)
        assert 0 < state <= MASK32


def test_zero_seeds():
    problem = random_problem(21)
    zero = run(problem, Config(t0=0x400000, steps=4, levels=2, seed_pick=0, seed_noise=0))
    replaced = run(problem, Config(t0=0x400000, steps=4, levels=2, seed_pick=ZERO_SEED, seed_noise=ZERO_SEED))
    assert zero.unload_beats() == replaced.unload_beats()
    assert [r.a for r in zero.records] == [r.a for r in replaced.records]


def test_signed32():
    assert signed32(0x7FFFFFFF) == 0x7FFFFFFF
    assert signed32(0x80000000) == -0x80000000
    assert signed32(-1) == -1
    assert signed32(1 << 32) == 0


# LOAD

def test_load_fields():
    source = make_cases.Source(33)
    beats = [source.below(1 << 32) << 32 | source.below(1 << 32) for _ in range(LOAD_BEATS)]
    problem = parse_load(beats)

    for i in range(SIZE):
        for j in range(SIZE):
            beat = beats[8 * i + j // 8]
            expected = (beat >> (8 * (j % 8))) & 0xFF
            if i == j:
                expected = 0
            assert problem.flow[i][j] == expected
            beat = beats[512 + 8 * i + j // 8]
            expected = (beat >> (8 * (j % 8))) & 0xFF
            if i == j:
                expected = 0
            assert problem.distance[i][j] == expected

    for i in range(SIZE):
        assert problem.permutation[i] == (beats[1024 + i // 8] >> (8 * (i % 8))) & 0x3F


def test_load_round_trip():
    problem = random_problem(34)
    high_bits = [location | 0xC0 for location in problem.permutation]
    parsed = parse_load(load_beats(problem.flow, problem.distance, high_bits))
    assert parsed == problem
    with pytest.raises(ValueError):
        parse_load(load_beats(problem.flow, problem.distance, high_bits)[:-1])


def test_repeated_location():
    problem = random_problem(35)
    assert not problem.repeated_location()
    problem.permutation[7] = problem.permutation[50]
    assert problem.repeated_location()
    with pytest.raises(ValueError):
        run(problem, Config())


# LOCAL FIELD AND DELTA

def test_field_after_exchanges():
    problem = random_problem(41, symmetric=False)
    tile = Tile(problem)
    tile.build()
    assert tile.field == field_definition(problem, tile.permutation)
    assert tile.site_cost() == assignment_cost(problem, tile.permutation)

    for a, lb in [(0, 63), (5, 9), (63, 0), (17, 40), (5, 12)]:
        tile.exchange(a, lb)
        assert tile.permutation[a] == lb
        assert all(tile.inverse[tile.permutation[i]] == i for i in range(SIZE))
    assert tile.field == field_definition(problem, tile.permutation)


def test_delta_is_cost_change():
    problem = random_problem(42)
    tile = Tile(problem)
    tile.build()
    base = assignment_cost(problem, tile.permutation)
    for a in (0, 15, 16, 31, 47, 63):
        la = tile.permutation[a]
        deltas = tile.deltas(a, la, la)
        for k in range(SIZE):
            if k == la:
                continue
            b = tile.inverse[k]
            assert deltas[k] == assignment_cost(problem, exchanged(tile.permutation, a, b)) - base


# RUN

@pytest.mark.parametrize("seed, config", [
    (51, Config(t0=0x1000000, alpha=0xE000, steps=16, levels=4, seed_pick=3, seed_noise=4)),
    (52, Config(t0=0, alpha=0xE000, steps=8, levels=2, seed_pick=5, seed_noise=6)),
    (53, Config(t0=0xFFFFFFFF, alpha=0xFFFF, steps=5, levels=3, seed_pick=7, seed_noise=0)),
])
def test_costs_match_permutations(seed, config):
    problem = random_problem(seed)
    result = run(problem, config)
    assert result.initial_cost == assignment_cost(problem, problem.permutation)
    assert result.final_cost == assignment_cost(problem, result.final_permutation)
    assert result.best_cost == assignment_cost(problem, result.best_permutation)
    assert result.best_cost == min([result.initial_cost] + [r.cost for r in result.records])


def test_grid_problem_costs():
    source = make_cases.Source(54)
    problem = Problem(make_cases.sparse_flow(source), make_cases.grid_distance(), source.shuffled(SIZE))
    result = run(problem, Config(t0=0x800, alpha=0x8000, steps=8, levels=4, seed_pick=9, seed_noise=10))
    assert result.final_cost == assignment_cost(problem, result.final_permutation)
    assert result.best_cost == assignment_cost(problem, result.best_permutation)


@pytest.mark.parametrize("seed, config", [
    (61, Config(t0=0x1000000, alpha=0xC000, steps=6, levels=3, seed_pick=11, seed_noise=12)),
    (62, Config(t0=0, alpha=0, steps=10, levels=1, seed_pick=13, seed_noise=14)),
])
def test_run_matches_direct_anneal(seed, config):
    problem = random_problem(seed)
    result = run(problem, config)
    history, best_permutation, permutation = direct_anneal(problem, config)
    assert [r.cost for r in result.records] == history
    assert result.final_permutation == permutation
    assert result.best_permutation == best_permutation


def test_ties_go_to_lowest_slot():
    # Unit flows between facilities i and i + 32 on a grid give many equal deltas
    problem = Problem(make_cases.unit_pair_flow(), make_cases.grid_distance(), make_cases.Source(63).shuffled(SIZE))
    config = Config(t0=0, alpha=0, steps=12, levels=1, seed_pick=15, seed_noise=16)
    result = run(problem, config)
    history, _, permutation = direct_anneal(problem, config)
    assert result.ties > 0
    assert [r.cost for r in result.records] == history
    assert result.final_permutation == permutation


def test_cooling_and_draws():
    problem = random_problem(71)
    config = Config(t0=0x12345678, alpha=0x9ABC, steps=3, levels=5, seed_pick=0xDEADBEEF, seed_noise=17)
    result = run(problem, config)
    temperature = config.t0
    pick = xorshift32(config.seed_pick)
    for record in result.records:
        if record.trial and record.trial % config.steps == 0:
            temperature = (temperature * config.alpha) >> 16
        assert record.temperature == temperature
        assert record.a == pick >> 26
        pick = xorshift32(pick)
        assert record.next_a == pick >> 26
    for record, following in zip(result.records, result.records[1:]):
        assert following.a == record.next_a
        assert following.la == record.next_la


def test_zero_temperature_accepts_only_gains():
    problem = random_problem(72)
    result = run(problem, Config(t0=0, steps=20, levels=1))
    assert result.accepts > 0
    previous = result.initial_cost
    for record in result.records:
        if record.winner is not None:
            assert record.delta < 0
            assert record.cost < previous
        previous = record.cost


@pytest.mark.parametrize("steps, levels", [(0, 8), (8, 0), (0, 0)])
def test_no_trials(steps, levels):
    problem = random_problem(73)
    result = run(problem, Config(steps=steps, levels=levels))
    assert result.trials == 0
    assert result.records == []
    assert result.final_cost == result.best_cost == result.initial_cost
    assert result.final_permutation == result.best_permutation == problem.permutation


def test_unload_beats():
    problem = random_problem(74)
    result = run(problem, Config(t0=0x1000000, steps=8, levels=2))
    beats = result.unload_beats()
    assert len(beats) == UNLOAD_BEATS
    assert beats[0] == result.best_cost << 32 | result.final_cost
    assert beats[1] == result.accepts << 32 | result.trials
    assert beats[2] == result.initial_cost << 32
    for n in range(8):
        for e in range(8):
            assert (beats[3 + n] >> (8 * e)) & 0xFF == result.final_permutation[8 * n + e]
            assert (beats[11 + n] >> (8 * e)) & 0xFF == result.best_permutation[8 * n + e]


def test_negative_cost_in_unload():
    result = run(random_problem(75), Config(steps=0))
    result.final_cost = -2
    result.best_cost = -0x80000000
    result.initial_cost = -1
    beats = result.unload_beats()
    assert beats[0] == 0x80000000FFFFFFFE
    assert beats[2] == 0xFFFFFFFF00000000


# STOP ON A TARGET COST

def stopped(config, target_cost, options=1):
    return Config(*config.registers(), target_cost=target_cost, options=options)


def improving_trials(result):
    trials = []
    previous = result.initial_cost
    for record in result.records:
        if record.best_cost < previous:
            trials.append(record.trial)
        previous = record.best_cost
    return trials


def test_stop_after_an_improving_trial():
    problem = random_problem(81)
    config = Config(t0=0x1000000, alpha=0xE000, steps=8, levels=4, seed_pick=19, seed_noise=20)
    full = run(problem, config)
    trials = [t for t in improving_trials(full) if 0 < t < full.trials - 1]
    assert len(trials) >= 2

    for trial in trials[:3]:
        best = full.records[trial].best_cost
        previous = full.records[trial - 1].best_cost
        for target in (best, (best + previous) // 2, previous - 1):
            result = run(problem, stopped(config, target))
            assert result.trials == trial + 1
            assert result.records == full.records[:trial + 1]
            assert result.final_cost == full.records[trial].cost
            assert result.best_cost == best
            assert result.accepts == sum(r.winner is not None for r in full.records[:trial + 1])
            assert result.temperature == full.records[trial].temperature
            assert result.target_met


def test_stop_equals_shorter_run():
    # Same trials as a run whose last trial by count is the one that meets the target
    problem = random_problem(82)
    config = Config(t0=0x800000, alpha=0xF000, steps=64, levels=1, seed_pick=21, seed_noise=22)
    full = run(problem, config)
    for trial in improving_trials(full)[:4]:
        result = run(problem, stopped(config, full.records[trial].best_cost))
        shorter = run(problem, Config(t0=config.t0, alpha=config.alpha, steps=trial + 1, levels=1,
                                      seed_pick=config.seed_pick, seed_noise=config.seed_noise))
        assert result.unload_beats() == shorter.unload_beats()
        assert result.records == shorter.records
        assert result.temperature == shorter.temperature


def test_stop_at_a_level_end_keeps_the_temperature():
    problem = random_problem(83)
    config = Config(t0=0x1000000, alpha=0x8000, steps=4, levels=6, seed_pick=23, seed_noise=24)
    full = run(problem, config)
    ends = [t for t in improving_trials(full) if t % config.steps == config.steps - 1 and t + 1 < full.trials]
    assert ends
    trial = ends[0]
    result = run(problem, stopped(config, full.records[trial].best_cost))
    assert result.trials == trial + 1
    temperature = config.t0
    for _ in range(trial // config.steps):
        temperature = (temperature * config.alpha) >> 16
    assert result.temperature == temperature
    assert result.temperature != full.records[trial + 1].temperature


def test_stop_on_the_initial_cost():
    problem = random_problem(84)
    config = Config(t0=0x1000000, steps=8, levels=2)
    full = run(problem, config)
    no_trials = run(problem, Config(t0=0x1000000, steps=0, levels=2))
    for target in (full.initial_cost, full.initial_cost + 1, 0x7FFFFFFF):
        result = run(problem, stopped(config, target))
        assert result.trials == 0
        assert result.records == []
        assert result.unload_beats() == no_trials.unload_beats()
        assert result.target_met


def test_target_below_the_initial_cost_runs():
    # BEST_COST reads 0 before the initial cost is known, which the stop never compares
    problem = random_problem(85)
    config = Config(t0=0x1000000, alpha=0xE000, steps=8, levels=2, seed_pick=25, seed_noise=26)
    full = run(problem, config)
    assert full.best_cost > 0
    for target in (0, 1, full.best_cost - 1):
        result = run(problem, stopped(config, target))
        assert result.unload_beats() == full.unload_beats()
        assert result.records == full.records
        assert not result.target_met


def test_target_is_signed():
    problem = random_problem(86)
    config = Config(t0=0x1000000, steps=4, levels=2)
    full = run(problem, config)
    never = run(problem, stopped(config, 0xFFFFFFFF))
    assert never.unload_beats() == full.unload_beats()
    assert not never.target_met
    never = run(problem, stopped(config, 0x80000000))
    assert never.unload_beats() == full.unload_beats()
    assert run(problem, stopped(config, 0x7FFFFFFF)).trials == 0


def test_stop_and_count_in_one_trial():
    problem = random_problem(87)
    config = Config(t0=0x1000000, alpha=0xE000, steps=64, levels=1, seed_pick=27, seed_noise=28)
    full = run(problem, config)
    trial = improving_trials(full)[2]
    last = Config(t0=config.t0, alpha=config.alpha, steps=trial + 1, levels=1, seed_pick=config.seed_pick,
                  seed_noise=config.seed_noise)
    by_count = run(problem, last)
    result = run(problem, stopped(last, full.records[trial].best_cost))
    assert result.unload_beats() == by_count.unload_beats()
    assert result.trials == trial + 1
    assert result.target_met
    assert not by_count.target_met


def test_count_ends_a_run_that_met_no_target():
    problem = random_problem(88)
    config = Config(t0=0x1000000, alpha=0xE000, steps=8, levels=2, seed_pick=29, seed_noise=30)
    full = run(problem, config)
    result = run(problem, stopped(config, full.best_cost - 1))
    assert result.unload_beats() == full.unload_beats()
    assert not result.target_met
    assert run(problem, stopped(Config(steps=0), full.initial_cost)).target_met
    assert not run(problem, stopped(Config(steps=0), full.initial_cost - 1)).target_met


def test_stop_clear_runs_as_before():
    problem = random_problem(89)
    config = Config(t0=0x1000000, alpha=0xE000, steps=8, levels=2, seed_pick=31, seed_noise=32)
    full = run(problem, config)
    for options in (0, 0xFFFFFFFE):
        result = run(problem, stopped(config, 0x7FFFFFFF, options))
        assert result.unload_beats() == full.unload_beats()
        assert result.records == full.records
        assert not result.target_met
    assert stopped(config, -1, 0xFFFFFFFF).stop_registers() == [0xFFFFFFFF, 1]


def test_stop_matches_direct_anneal():
    problem = random_problem(90)
    config = Config(t0=0x1000000, alpha=0xC000, steps=40, levels=1, seed_pick=33, seed_noise=34)
    full = run(problem, config)
    trial = improving_trials(full)[-1]
    result = run(problem, stopped(config, full.records[trial].best_cost))
    shorter = Config(t0=config.t0, alpha=config.alpha, steps=trial + 1, levels=1, seed_pick=config.seed_pick,
                     seed_noise=config.seed_noise)
    history, best_permutation, permutation = direct_anneal(problem, shorter)
    assert [r.cost for r in result.records] == history
    assert result.final_permutation == permutation
    assert result.best_permutation == best_permutation


# FROZEN LEVELS

def zero_problem(seed):
    zero = [[0] * SIZE for _ in range(SIZE)]
    return Problem(zero, zero, make_cases.Source(seed).shuffled(SIZE))


def level_pattern(result):
    return [level.frozen for level in result.levels]


def check_level_cycles(result, config):
    # Each level ends where its last trial completes, and FROZEN is set in the cycle after
    completion = -1
    for record in result.records:
        completion += ACCEPT_CYCLES if record.winner is not None else REJECT_CYCLES
        if record.trial % config.steps == config.steps - 1:
            level = result.levels[record.trial // config.steps]
            assert level.index == record.trial // config.steps
            assert level.last_completion == completion
            assert level.frozen == all(r.winner is None for r in result.records[record.trial - config.steps + 1:
                                                                                 record.trial + 1])
            assert level.set_cycle == (completion + 1 if level.frozen else None)
    assert len(result.levels) == len(result.records) // config.steps


def test_frozen_middle_level():
    # Zero F and D: any noise above zero wins at T0, and ALPHA = 0 gives T = 0 from the second level
    problem = zero_problem(92)
    config = Config(t0=0x100000, alpha=0, steps=3, levels=3, seed_pick=37, seed_noise=38)
    result = run(problem, config)
    assert level_pattern(result) == [False, True, True]
    assert result.frozen_levels == [1, 2]
    assert result.frozen
    assert result.levels[1].last_completion == 3 * ACCEPT_CYCLES + 3 * REJECT_CYCLES - 1
    assert result.levels[1].set_cycle == 3 * ACCEPT_CYCLES + 3 * REJECT_CYCLES
    check_level_cycles(result, config)


@pytest.fixture(scope="module")
def frozen_cases(tmp_path_factory):
    directory = tmp_path_factory.mktemp("frozen_cases")
    for make_case in (make_cases.frozen_case, make_cases.frozen_target_case, make_cases.frozen_probe_case):
        make_case(directory)
    return directory


def read_frozen_case(directory, name):
    problem, config = read_case(name, directory)
    stop = directory / f"{name}.stop.hex"
    if stop.exists():
        target_cost, options = [int(line, 16) for line in stop.read_text().split()]
        config = Config(*config.registers(), target_cost=target_cost, options=options)
    return problem, config


def test_frozen_case_levels(frozen_cases):
    problem, config = read_frozen_case(frozen_cases, "frozen")
    result = run(problem, config)
    pattern = level_pattern(result)
    assert not pattern[0]
    assert pattern[-1]
    assert any(pattern[n] and not pattern[n + 1] for n in range(1, len(pattern) - 1))
    check_level_cycles(result, config)
    lines = (frozen_cases / "frozen.frozen").read_text().splitlines()
    assert lines == [str(len(result.levels))] + [f"{level.index} {int(level.frozen)} {level.last_completion}"
                                                  for level in result.levels]


def test_frozen_last_level():
    # T = 0 from the second level on, where no zero change is accepted
    problem = zero_problem(97)
    config = Config(t0=0x100000, alpha=0, steps=2, levels=2, seed_pick=41, seed_noise=42)
    result = run(problem, config)
    assert level_pattern(result) == [False, True]
    assert result.levels[1].set_cycle == 2 * ACCEPT_CYCLES + 2 * REJECT_CYCLES
    check_level_cycles(result, config)


def test_frozen_probe():
    problem = zero_problem(93)
    result = run(problem, Config(t0=0, alpha=0xF000, steps=1, levels=1))
    assert result.accepts == 0
    assert result.frozen_levels == [0]
    assert result.levels[0].last_completion == REJECT_CYCLES - 1
    assert result.levels[0].set_cycle == REJECT_CYCLES


def test_accepts_in_every_level():
    problem = random_problem(94)
    config = Config(t0=0xFFFFFFFF, alpha=0xFFFF, steps=3, levels=3, seed_pick=39, seed_noise=40)
    result = run(problem, config)
    assert result.accepts == result.trials
    assert result.frozen_levels == []
    assert not result.frozen
    check_level_cycles(result, config)


@pytest.mark.parametrize("steps, levels", [(0, 8), (8, 0), (0, 0)])
def test_no_trials_sets_nothing(steps, levels):
    result = run(zero_problem(95), Config(t0=0, steps=steps, levels=levels))
    assert result.levels == []
    assert result.frozen is False


def test_target_met_by_the_initial_cost_sets_nothing():
    result = run(zero_problem(96), Config(t0=0, steps=1, levels=1, target_cost=0, options=1))
    assert result.trials == 0
    assert result.levels == []
    assert not result.frozen


def test_target_stop_leaves_its_level_unjudged(frozen_cases):
    # The stop trial follows rejects in its own level and comes after no frozen level
    problem, config = read_frozen_case(frozen_cases, "frozen_target")
    result = run(problem, config)
    assert result.target_met
    stop_trial = result.trials - 1
    position = stop_trial % config.steps
    assert 0 < position < config.steps - 1
    assert result.records[-1].winner is not None
    assert all(r.winner is None for r in result.records[stop_trial - position:stop_trial])
    assert len(result.levels) == stop_trial // config.steps
    assert not result.frozen
    check_level_cycles(result, config)


def test_target_stop_after_a_frozen_level(frozen_cases):
    problem, config = read_frozen_case(frozen_cases, "frozen")
    full = run(problem, config)
    stop_trial = make_cases.improving_after_rejects(full, config.steps, after_frozen=True)
    target = full.records[stop_trial].best_cost
    result = run(problem, Config(*config.registers(), target_cost=target, options=1))
    assert result.trials == stop_trial + 1
    assert result.levels == full.levels[:stop_trial // config.steps]
    assert result.frozen
    check_level_cycles(result, config)


def test_target_stop_at_the_end_of_a_level():
    # The stop and the count end the level together, and the level counts with its accept
    problem = random_problem(83)
    config = Config(t0=0x1000000, alpha=0x8000, steps=4, levels=6, seed_pick=23, seed_noise=24)
    full = run(problem, config)
    trial = [t for t in improving_trials(full) if t % config.steps == config.steps - 1 and t + 1 < full.trials][0]
    result = run(problem, stopped(config, full.records[trial].best_cost))
    assert result.trials == trial + 1
    assert result.levels == full.levels[:trial // config.steps + 1]
    assert not result.levels[-1].frozen


# CASE FILES

def read_case(name, directory=CASE_DIRECTORY):
    beats = [int(line, 16) for line in (directory / f"{name}.load.hex").read_text().split()]
    registers = [int(line, 16) for line in (directory / f"{name}.config.hex").read_text().split()]
    return parse_load(beats), Config(*registers)


def test_cases_are_current(tmp_path):
    make_cases.write_cases(tmp_path)
    generated = sorted(path.name for path in tmp_path.iterdir())
    stems = {name.split(".")[0] for name in generated}
    kept = sorted(path.name for path in CASE_DIRECTORY.iterdir() if path.name.split(".")[0] in stems)
    assert generated == kept
    for name in generated:
        assert (tmp_path / name).read_bytes() == (CASE_DIRECTORY / name).read_bytes(), name


@pytest.mark.parametrize("name", ["workload", "all_accept", "all_reject", "next_same", "second", "short", "rounding"])
def test_case_matches_direct_anneal(name):
    problem, config = read_case(name)
    result = run(problem, config)
    history, best_permutation, permutation = direct_anneal(problem, config)
    assert problem.symmetric()
    assert [r.cost for r in result.records] == history
    assert result.final_permutation == permutation
    assert result.best_permutation == best_permutation
    assert result.final_cost == assignment_cost(problem, permutation)
    assert result.best_cost == assignment_cost(problem, best_permutation)


def test_second_keeps_first_best():
    problem, config = read_case("second")
    result = run(problem, config)
    assert result.equal_best > 0
    assert make_cases.best_on_equal_cost(problem, result) != result.best_permutation


def test_rounding_exposes_truncated_table():
    problem, config = read_case("rounding")
    truncated = [math.floor(-math.log((u + 0.5) / 1024) * 256) for u in range(1024)]
    assert truncated != NOISE_TABLE
    assert run(problem, config, noise_table=truncated).unload_beats() != run(problem, config).unload_beats()


def test_next_same_exposes_stale_column():
    problem, config = read_case("next_same")
    result = run(problem, config)
    following = []
    for record, after in zip(result.records, result.records[1:]):
        if record.winner is not None and after.a in (record.a, record.b):
            following.append(after.trial)
    assert result.next_is_a > 0
    assert result.next_is_b > 0
    for trial in following:
        faulty = run(problem, config, stale_column_trials={trial})
        assert faulty.unload_beats() != result.unload_beats()


def test_target_case_stops_in_mid_run():
    problem, config = read_case("target")
    target_cost, options = [int(line, 16) for line in (CASE_DIRECTORY / "target.stop.hex").read_text().split()]
    assert options == 1
    result = run(problem, Config(*config.registers(), target_cost=target_cost, options=options))
    full = run(problem, config)
    assert result.target_met
    assert result.best_cost == signed32(target_cost)
    assert result.trials < full.trials
    assert result.records[-1].winner is not None
    assert result.records == full.records[:result.trials]
    assert all(record.best_cost > result.best_cost for record in result.records[:-1])


def test_asymmetric_case_is_not_assignment_cost():
    problem, config = read_case("asymmetric")
    result = run(problem, config)
    assert not problem.symmetric()
    assert result.initial_cost == assignment_cost(problem, problem.permutation)
    assert result.final_cost != assignment_cost(problem, result.final_permutation)
