import functools
import os

import numpy as np

from . import ldpc_gen

Z = 64
COLUMNS = 60
N = Z * COLUMNS
RATE_NAMES = ["2/3", "3/4", "4/5", "5/6", "9/10"]
RATE_ROWS = [20, 15, 12, 10, 6]
CELLS_PER_FRAME = [960, 640, 480, 384, 320]
MAX_ITERATIONS = 20
CREDIT_MAX = ldpc_gen.CREDIT_MAX
LLR_MAX = 31
APP_MAX = 255
MAGNITUDE_MAX = 31

GEN_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gen")


def rate_code(rate):
    if isinstance(rate, str):
        return RATE_NAMES.index(rate)
    if not 0 <= rate < len(RATE_NAMES):
        raise ValueError(f"rate code {rate} out of range")
    return int(rate)


def mode_allowed(constellation, rate):
    if constellation == 4:
        return rate in (3, 4)
    if constellation == 3:
        return rate >= 1
    return 0 <= constellation <= 2 and 0 <= rate <= 4


def read_table(rate, directory=GEN_DIR):
    layers = []
    with open(os.path.join(directory, f"ldpc_rate{rate}.txt")) as f:
        for line in f:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] != "layer" or fields[2] != "gap":
                raise ValueError(f"bad table line: {line.strip()}")
            edges = [tuple(int(v) for v in pair.split(":")) for pair in fields[4:]]
            layers.append((int(fields[1]), int(fields[3]), edges))
    return layers


class LdpcCode:
    def __init__(self, rate):
        self.rate = rate_code(rate)
        self.M = RATE_ROWS[self.rate]
        self.N = N
        self.K = Z * (COLUMNS - self.M)
        self.info_groups = COLUMNS - self.M
        self.layers = read_table(self.rate)
        if len(self.layers) != self.M:
            raise ValueError(f"rate {RATE_NAMES[self.rate]}: {len(self.layers)} layers in table")

        # base matrix, -1 where there is no circulant
        self.H = np.full((self.M, COLUMNS), -1, dtype=np.int64)
        for row, _, edges in self.layers:
            for column, shift in edges:
                self.H[row, column] = shift

        lanes = np.arange(Z)
        self.layer_index = []
        for _, _, edges in self.layers:
            columns = np.array([c for c, _ in edges])
            shifts = np.array([s for _, s in edges])
            self.layer_index.append(Z * columns[:, None] + (lanes[None, :] + shifts[:, None]) % Z)

        self.cycles_per_iteration = sum(ldpc_gen.PASSES * len(edges) + gap for _, gap, edges in self.layers)
        self.stop_overshoot = ldpc_gen.stop_overshoot([edges for _, _, edges in self.layers],
                                                      [gap for _, gap, _ in self.layers], ldpc_gen.PIPE_WRITE_DELAY)

    def syndrome(self, bits):
        bits = np.asarray(bits, dtype=np.uint8).reshape(COLUMNS, Z)
        lanes = np.arange(Z)
        result = np.zeros((self.M, Z), dtype=np.uint8)
        for row in range(self.M):
            for column in np.nonzero(self.H[row] >= 0)[0]:
                result[row] ^= bits[column, (lanes + self.H[row, column]) % Z]
        return result

    def _rotate(self, group, shift):
        # circulant product: element i of the result is element (i + shift) mod 64
        return np.roll(group, -shift)

    def encode(self, info_bits):
        info = np.asarray(info_bits, dtype=np.uint8)
        if info.shape != (self.K,):
            raise ValueError(f"expected {self.K} information bits")
        groups = info.reshape(self.info_groups, Z)

        partial = np.zeros((self.M, Z), dtype=np.uint8)
        for row in range(self.M):
            for column in range(self.info_groups):
                if self.H[row, column] >= 0:
                    partial[row] ^= self._rotate(groups[column], self.H[row, column])

        # summing every row cancels the dual diagonal and leaves parity group 0
        parity = np.zeros((self.M, Z), dtype=np.uint8)
        parity[0] = np.bitwise_xor.reduce(partial, axis=0)
        first = self.info_groups
        running = partial[0] ^ self._rotate(parity[0], self.H[0, first])
        parity[1] = running
        for row in range(1, self.M - 1):
            running = partial[row] ^ parity[row]
            if self.H[row, first] >= 0:
                running ^= self._rotate(parity[0], self.H[row, first])
            parity[row + 1] = running

        codeword = np.concatenate([info, parity.reshape(-1)])
        assert not self.syndrome(codeword).any()
        return codeword

    def decode(self, llr, max_iterations):
        app, iterations, ok = self.decode_app(llr, max_iterations)
        return (app[:self.K] < 0).astype(np.uint8), iterations, ok

    def decode_app(self, llr, max_iterations):
        """Decode and return the final APP values of all N bits with the iteration count and ok."""
        llr = np.asarray(llr, dtype=np.int64)
        if llr.shape != (self.N,):
            raise ValueError(f"expected {self.N} channel LLRs")
        if np.abs(llr).max(initial=0) > LLR_MAX:
            raise ValueError("channel LLR outside -31..31")

        app = llr.copy()
        check = [np.zeros(index.shape, dtype=np.int64) for index in self.layer_index]
        iterations = 0
        ok = False
        while iterations < max_iterations and not ok:
            iterations += 1
            clean = True
            for l, index in enumerate(self.layer_index):
                read = app[index]
                hard = read < 0
                if clean and np.bitwise_xor.reduce(hard, axis=0).any():
                    clean = False

                q = np.clip(read - check[l], -APP_MAX, APP_MAX)
                magnitude = np.minimum(np.abs(q), MAGNITUDE_MAX)
                negative = q < 0
                position = np.argmin(magnitude, axis=0)
                min1 = np.take_along_axis(magnitude, position[None, :], axis=0)[0]
                min2 = np.partition(magnitude, 1, axis=0)[1]
                sign = np.bitwise_xor.reduce(negative, axis=0)[None, :] ^ negative
                chosen = np.where(np.arange(len(index))[:, None] == position[None, :], min2, min1)
                update = np.maximum(chosen - 1, 0)
                update = np.where(sign, -update, update)

                written = np.clip(q + update, -APP_MAX, APP_MAX)
                if clean and ((written < 0) != hard).any():
                    clean = False
                check[l] = update
                app[index] = written
            ok = clean

        return app, iterations, ok


@functools.lru_cache(maxsize=None)
def code(rate):
    return LdpcCode(rate_code(rate))


def max_iterations(constellation, rate):
    if not mode_allowed(constellation, rate):
        return 0
    return ldpc_gen.max_iterations(constellation, rate, code(rate).cycles_per_iteration)


def iteration_cycles(rate):
    """Decoder cycles per iteration, with the schedule's overhead (I)."""
    return code(rate).cycles_per_iteration + ldpc_gen.SCHEDULE_OVERHEAD


def iteration_ceiling(constellation, rate):
    """Most iterations a frame may run with pool credit (H)."""
    return ldpc_gen.iteration_ceiling(constellation, rate, code(rate).cycles_per_iteration)


def stop_overshoot(rate):
    """Cycles that a clean stop below the limit pays for the reads after its clean iteration (O)."""
    return code(rate).stop_overshoot


class IterationPool:
    """Iteration credit of one slice on its decoder.

    Frames are given in the order in which the decoder decodes them, which for one slice is the
    order of arrival. clear() stands for every clear that falls between two frames: a reset, a
    dropped frame of the slice at the decoder input, or the core's clear level. A clear while a
    frame is decoded counts as one after it."""

    def __init__(self):
        self.credit = 0

    def clear(self):
        self.credit = 0

    def limit(self, constellation, rate):
        """Limit E of the next frame, from the credit as it stands."""
        guaranteed = max_iterations(constellation, rate)
        return min(iteration_ceiling(constellation, rate),
                   guaranteed + self.credit // iteration_cycles(rate))

    def settle(self, constellation, rate, limit, iterations, ok):
        """Credit after a frame that ended after the given iterations under its limit E."""
        guaranteed = max_iterations(constellation, rate)
        if not 1 <= iterations <= limit or (not ok and iterations != limit):
            raise ValueError(f"a frame cannot end after {iterations} iterations under a limit of {limit}")
        credit = self.credit + (guaranteed - iterations) * iteration_cycles(rate)
        if ok and iterations < limit:
            credit -= stop_overshoot(rate)
        if credit < 0:
            raise ValueError(f"credit {credit} below 0")
        self.credit = min(ldpc_gen.CREDIT_MAX, credit)

    def decode(self, llr, constellation, rate):
        """Decode one frame of the slice and settle it: (bits, iterations, ok, limit)."""
        if max_iterations(constellation, rate) == 0:
            raise ValueError("a frame of a refused mode is not decoded")
        limit = self.limit(constellation, rate)
        bits, iterations, ok = code(rate).decode(llr, limit)
        self.settle(constellation, rate, limit, iterations, ok)
        return bits, iterations, ok, limit
