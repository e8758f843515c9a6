import math
from dataclasses import dataclass, field

SIZE = 64
PARTITION_ROWS = 16
SLOT_PAIRS = SIZE // 2
LOAD_BEATS = 1032
UNLOAD_BEATS = 19
MASK32 = 0xFFFFFFFF
ZERO_SEED = 0x6D2B79F5

# Anneal cycles of a trial, from the cycle table of the specification, section Trial and update timing
REJECT_CYCLES = 45
ACCEPT_CYCLES = 180


# ARITHMETIC

def signed32(value):
    value &= MASK32
    if value & 0x80000000:
        return value - (1 << 32)
    return value


def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def seed_state(seed):
    seed &= MASK32
    if seed == 0:
        return ZERO_SEED
    return seed


def rounded_log(u):
    return math.floor(-math.log((u + 0.5) / 1024) * 256 + 0.5)


NOISE_TABLE = [rounded_log(u) for u in range(1024)]


# LOAD AND UNLOAD FORMATS

def pack_bytes(values):
    beat = 0
    for e, value in enumerate(values):
        beat |= (value & 0xFF) << (8 * e)
    return beat


def unpack_bytes(beat):
    return [(beat >> (8 * e)) & 0xFF for e in range(8)]


def load_beats(flow, distance, permutation_bytes):
    beats = []
    for matrix in (flow, distance):
        for row in matrix:
            for group in range(SIZE // 8):
                beats.append(pack_bytes(row[8 * group:8 * group + 8]))
    for group in range(SIZE // 8):
        beats.append(pack_bytes(permutation_bytes[8 * group:8 * group + 8]))
    return beats


def permutation_beats(permutation):
    return [pack_bytes(permutation[8 * group:8 * group + 8]) for group in range(SIZE // 8)]


@dataclass
class Problem:
    flow: list
    distance: list
    permutation: list

    def repeated_location(self):
        return len(set(self.permutation)) != SIZE

    def symmetric(self):
        for i in range(SIZE):
            for j in range(i):
                if self.flow[i][j] != self.flow[j][i]:
                    return False
                if self.distance[i][j] != self.distance[j][i]:
                    return False
        return True


def parse_load(beats):
    if len(beats) != LOAD_BEATS:
        raise ValueError(f"a load is {LOAD_BEATS} beats, got {len(beats)}")

    matrices = []
    for base in (0, SIZE * 8):
        matrix = []
        for i in range(SIZE):
            row = []
            for group in range(SIZE // 8):
                row.extend(unpack_bytes(beats[base + 8 * i + group]))
            row[i] = 0
            matrix.append(row)
        matrices.append(matrix)

    permutation = []
    for group in range(SIZE // 8):
        permutation.extend(value & 0x3F for value in unpack_bytes(beats[2 * SIZE * 8 + group]))
    return Problem(matrices[0], matrices[1], permutation)


# REGISTERS

@dataclass
class Config:
    t0: int = 0x1000
    alpha: int = 0xF000
    steps: int = 32
    levels: int = 8
    seed_pick: int = 1
    seed_noise: int = 2
    target_cost: int = 0
    options: int = 0

    @property
    def stop_on_target(self):
        return bool(self.options & 1)

    def stop_registers(self):
        return [self.target_cost & MASK32, self.options & 1]

    def registers(self):
        return [
            self.t0 & MASK32,
            self.alpha & 0xFFFF,
            self.steps & 0xFFFF,
            self.levels & 0xFFFF,
            self.seed_pick & MASK32,
            self.seed_noise & MASK32,
        ]


# TILE STATE

class Tile:
    def __init__(self, problem):
        if problem.repeated_location():
            raise ValueError("the permutation repeats a location")
        self.flow = problem.flow
        self.distance = problem.distance
        self.permutation = list(problem.permutation)
        self.inverse = [0] * SIZE
        for facility, location in enumerate(self.permutation):
            self.inverse[location] = facility
        self.field = [[0] * SIZE for _ in range(SIZE)]

    def build(self):
        for j in range(SIZE):
            flow_row = self.flow[j]
            distance_row = self.distance[self.permutation[j]]
            for i in range(SIZE):
                row = self.field[i]
                for k in range(SIZE):
                    product = flow_row[i] * distance_row[k]
                    if j == 0:
                        row[k] = product & MASK32
                    else:
                        row[k] = (row[k] + product) & MASK32

    def site_cost(self):
        total = 0
        for i in range(SIZE):
            total += self.field[i][self.permutation[i]]
        return signed32(total)

    def deltas(self, a, la, column_location):
        row_a = self.field[a]
        result = []
        for k in range(SIZE):
            b = self.inverse[k]
            row_b = self.field[b]
            total = row_a[k] - row_a[la]
            total += row_b[column_location] - row_b[k]
            total += 2 * self.flow[a][b] * self.distance[la][k]
            result.append(signed32(2 * total))
        return result

    def exchange(self, a, lb):
        la = self.permutation[a]
        b = self.inverse[lb]
        flow_difference = [self.flow[a][i] - self.flow[b][i] for i in range(SIZE)]
        distance_difference = [self.distance[lb][k] - self.distance[la][k] for k in range(SIZE)]
        for i in range(SIZE):
            row = self.field[i]
            for k in range(SIZE):
                row[k] = (row[k] + flow_difference[i] * distance_difference[k]) & MASK32

        self.permutation[a] = lb
        self.permutation[b] = la
        self.inverse[la] = b
        self.inverse[lb] = a
        return b


# RUN

@dataclass
class TrialRecord:
    trial: int
    a: int
    la: int
    temperature: int
    winner: int | None
    b: int | None
    delta: int | None
    cost: int
    best_cost: int
    next_a: int
    next_la: int


@dataclass
class Level:
    index: int
    frozen: bool
    last_completion: int                      # anneal cycle in which the level's last trial completes

    @property
    def set_cycle(self):
        # FROZEN is set at the edge that ends this anneal cycle
        return self.last_completion + 1 if self.frozen else None


@dataclass
class Result:
    initial_cost: int
    final_cost: int
    best_cost: int
    trials: int
    accepts: int
    final_permutation: list
    best_permutation: list
    records: list = field(default_factory=list)
    next_is_a: int = 0
    next_is_b: int = 0
    trials_per_partition: list = field(default_factory=lambda: [0] * 4)
    accepts_per_partition: list = field(default_factory=lambda: [0] * 4)
    ties: int = 0
    equal_best: int = 0
    zero_metric_slots: int = 0
    temperature: int | None = None
    target_met: bool = False
    levels: list = field(default_factory=list)   # one Level a level whose last trial completed

    @property
    def frozen(self):
        return any(level.frozen for level in self.levels)

    @property
    def frozen_levels(self):
        return [level.index for level in self.levels if level.frozen]

    def unload_beats(self):
        beats = [
            (self.best_cost & MASK32) << 32 | (self.final_cost & MASK32),
            (self.accepts & MASK32) << 32 | (self.trials & MASK32),
            (self.initial_cost & MASK32) << 32,
        ]
        beats.extend(permutation_beats(self.final_permutation))
        beats.extend(permutation_beats(self.best_permutation))
        return beats


def slot_uniforms(state):
    uniforms = []
    for _ in range(SLOT_PAIRS):
        state = xorshift32(state)
        uniforms.append(state & 0x3FF)
        uniforms.append((state >> 16) & 0x3FF)
    return state, uniforms


def run(problem, config, noise_table=NOISE_TABLE, stale_column_trials=()):
    # Trials named in stale_column_trials read the column of the next
    # facility's location as it was before the previous exchange. This is a
    # fault of the hardware, used only to show that a case can detect it.
    t0, alpha, steps, levels, seed_pick, seed_noise = config.registers()
    tile = Tile(problem)
    tile.build()

    cost = tile.site_cost()
    result = Result(
        initial_cost=cost,
        final_cost=cost,
        best_cost=cost,
        trials=steps * levels,
        accepts=0,
        final_permutation=list(tile.permutation),
        best_permutation=list(tile.permutation),
    )

    # Generators
    pick_state = xorshift32(seed_state(seed_pick))
    noise_state = seed_state(seed_noise)
    a = pick_state >> 26
    la = tile.permutation[a]
    column_location = la
    temperature = t0

    # Stop on a target cost, decided where a trial would start
    target = signed32(config.target_cost)
    target_reached = config.stop_on_target and result.best_cost <= target

    # Frozen levels
    anneal_cycle = 0
    level_accepts = 0

    for trial in range(steps * levels):
        if target_reached:
            break
        if trial > 0 and trial % steps == 0:
            temperature = (temperature * alpha) >> 16

        pick_state = xorshift32(pick_state)
        next_a = pick_state >> 26
        noise_state, uniforms = slot_uniforms(noise_state)

        # Evaluate every slot
        deltas = tile.deltas(a, la, column_location)
        winner = None
        winner_metric = 0
        winner_count = 0
        for k in range(SIZE):
            if k == la:
                continue
            metric = deltas[k] - ((temperature * noise_table[uniforms[k]]) >> 16)
            if metric == 0:
                result.zero_metric_slots += 1
            if metric >= 0:
                continue
            if winner is None or metric < winner_metric:
                winner = k
                winner_metric = metric
                winner_count = 1
            elif metric == winner_metric:
                winner_count += 1

        partition = a // PARTITION_ROWS
        result.trials_per_partition[partition] += 1
        stale_location = tile.permutation[next_a]
        b = None
        delta = None

        # Exchange and best cost
        if winner is not None:
            delta = deltas[winner]
            b = tile.exchange(a, winner)
            cost = signed32(cost + delta)
            if cost < result.best_cost:
                result.best_cost = cost
                result.best_permutation = list(tile.permutation)
            elif cost == result.best_cost and tile.permutation != result.best_permutation:
                result.equal_best += 1
            result.accepts += 1
            result.accepts_per_partition[partition] += 1
            if winner_count > 1:
                result.ties += 1
            target_reached = config.stop_on_target and result.best_cost <= target
            if trial + 1 < result.trials and not target_reached:
                if next_a == a:
                    result.next_is_a += 1
                if next_a == b:
                    result.next_is_b += 1

        anneal_cycle += ACCEPT_CYCLES if winner is not None else REJECT_CYCLES
        level_accepts += winner is not None
        if trial % steps == steps - 1:
            result.levels.append(Level(trial // steps, level_accepts == 0, anneal_cycle - 1))
            level_accepts = 0

        next_la = tile.permutation[next_a]
        result.records.append(TrialRecord(
            trial=trial,
            a=a,
            la=la,
            temperature=temperature,
            winner=winner,
            b=b,
            delta=delta,
            cost=cost,
            best_cost=result.best_cost,
            next_a=next_a,
            next_la=next_la,
        ))

        a = next_a
        la = next_la
        column_location = next_la
        if trial + 1 in stale_column_trials:
            column_location = stale_location

    result.trials = len(result.records)
    if result.records:
        result.temperature = temperature
    result.target_met = config.stop_on_target and result.best_cost <= target
    result.final_cost = cost
    result.final_permutation = list(tile.permutation)
    return result
