import numpy as np

METRIC_MODULUS = 2048
INITIAL_METRIC = 256
SPREAD_FIRST_STEPS = 256 + 6 * 56
SPREAD_LATER = 6 * 56
BLOCK = 64


def _parity(value):
    return bin(value).count("1") & 1


def _code_patterns():
    # register {S, d}: bit 6 is a(i), bit 0 is a(i-6)
    patterns = []
    for register in range(128):
        x0 = _parity(register & 0o133)
        x1 = _parity(register & 0o171)
        x2 = _parity(register & 0o145)
        patterns.append(x0 | x1 << 1 | x2 << 2 | x0 << 3)
    return np.array(patterns)


CODE_PATTERN = _code_patterns()
PREDECESSOR = np.arange(128) & 63
PATTERN_BITS = (np.arange(16)[:, None] >> np.arange(4)) & 1


class SpreadError(AssertionError):
    pass


def branch_metrics(soft):
    """soft: (N, 4) soft values of b0..b3 of each step, 0 for punctured bits. Returns (N, 128)."""
    values = np.asarray(soft, dtype=np.int32)
    values = np.where(values == -8, -7, values)
    cost0 = 7 - values
    cost1 = 7 + values
    per_pattern = np.where(PATTERN_BITS[None, :, :] == 1, cost1[:, None, :], cost0[:, None, :]).sum(axis=2)
    return per_pattern[:, CODE_PATTERN]


def add_compare_select(soft, wrap=True):
    """Returns the survivor words (bit S is the decision of state S) and the path metrics after each step."""
    metrics_per_step = branch_metrics(soft)
    steps = len(metrics_per_step)
    metric = np.full(64, INITIAL_METRIC, dtype=np.int32)
    metric[0] = 0
    decisions = np.empty((steps, 64), dtype=bool)
    history = np.empty((steps, 64), dtype=np.int32)
    differences = np.empty((steps, 64), dtype=np.int32)
    for step in range(steps):
        candidates = (metric[PREDECESSOR] + metrics_per_step[step]).reshape(64, 2)
        difference = candidates[:, 1] - candidates[:, 0]
        decision = difference < 0
        metric = np.where(decision, candidates[:, 1], candidates[:, 0])
        decisions[step] = decision
        history[step] = metric
        differences[step] = difference

    # the hardware keeps metrics modulo 2048, which decides alike while every pair differs by less than 1024
    spread = history.max(axis=1) - history.min(axis=1)
    bound = np.where(np.arange(steps) < 5, SPREAD_FIRST_STEPS, SPREAD_LATER)
    if np.any(spread > bound):
        step = int(np.argmax(spread > bound))
        raise SpreadError(f"path metric spread {spread[step]} at step {step}")
    if np.any(np.abs(differences) >= METRIC_MODULUS // 2):
        raise SpreadError("candidate metrics differ by 1024 or more")

    packed = np.packbits(decisions, axis=1, bitorder="little")
    survivors = packed.view("<u8").reshape(-1).tolist()
    if not wrap:
        return survivors, history
    return survivors, history % METRIC_MODULUS


def _trace(survivors, start, stop, state=0):
    """Bits of steps start down to stop + 1, traced from the given state at step start, oldest first."""
    bits = []
    for step in range(start, stop, -1):
        bits.append(state >> 5)
        state = ((state << 1) & 63) | (survivors[step] >> state & 1)
    bits.reverse()
    return bits


def best_state(metrics):
    """State with the smallest path metric, the lowest such state on a tie."""
    return int(np.argmin(metrics))


def traceback(survivors, metrics):
    """metrics: the path metrics after each step, unwrapped, as add_compare_select keeps them."""
    steps = len(survivors)
    delivered = 0
    bits = []
    for last in range(2 * BLOCK - 1, steps - 1, BLOCK):
        traced = _trace(survivors, last, last - 2 * BLOCK, best_state(metrics[last]))
        bits.extend(traced[:BLOCK])
        delivered = last - BLOCK + 1
    traced = _trace(survivors, steps - 1, delivered - 1)
    bits.extend(traced[:steps - 6 - delivered])
    return bits


def decode(soft):
    """Viterbi decoding of one terminated logical frame. Returns the data bits, tail removed."""
    survivors, metrics = add_compare_select(soft, wrap=False)
    return traceback(survivors, metrics)
