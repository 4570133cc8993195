"""Bit-exact cycle model of one fbc_tap partition at its ports."""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fbc_model import TimingError, saturate  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def package_constant(name):
    path = os.path.join(ROOT, "rtl", "common", "fbc_pkg.sv")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    if not match:
        raise RuntimeError("%s not found in the package" % name)
    return int(match.group(1))


COEF_W = package_constant("COEF_W")
PASS_OFFSET = package_constant("PASS_OFFSET")
BANDS = 4
TAPS = 16
HISTORY_DEPTH = 32
SAMPLE_W = 14
SUM_W = 36
POWER_W = 34

# Cycles counted from the error input register (cycle E)
REF_OUT_DELAY = PASS_OFFSET + 3
RESULT_DELAY = PASS_OFFSET + TAPS - 1 + 10

# A history write this close to a pass start of its band has no defined pointer
POINTER_GUARD = 3

# Same-band passes must not overlap, and the queue holds two entries
BAND_SPACING = 64
ERROR_SPACING = 16


def coefficient(word):
    return saturate((word + (1 << (31 - COEF_W))) >> (32 - COEF_W), COEF_W)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def split_word(word):
    """A history word {r(m), r(m-1)} as two (i, q) pairs, newer first."""
    parts = [signed(word >> shift, SAMPLE_W) for shift in (42, 28, 14, 0)]
    return (parts[0], parts[1]), (parts[2], parts[3])


def join_word(newer, older):
    word = 0
    for part in (newer[0], newer[1], older[0], older[1]):
        word = (word << SAMPLE_W) | unsigned(part, SAMPLE_W)
    return word


class Pass:
    def __init__(self, error_cycle, band, reload, fast_error, slow_error):
        self.error_cycle = error_cycle
        self.band = band
        self.reload = reload
        self.fast_error = fast_error
        self.slow_error = slow_error
        self.start = error_cycle + PASS_OFFSET
        self.result_cycle = error_cycle + RESULT_DELAY
        self.result = None
        self.chained = False


class TapState:
    """Coefficients, history and pointers of the four bands."""

    def __init__(self):
        self.fast = [[(0, 0)] * TAPS for _ in range(BANDS)]
        self.slow = [[(0, 0)] * TAPS for _ in range(BANDS)]
        self.history = [[0] * HISTORY_DEPTH for _ in range(BANDS)]
        self.pointer = [0] * BANDS

    def write_history(self, band, word):
        self.history[band][(self.pointer[band] + 1) % HISTORY_DEPTH] = word

    def run_pass(self, band, fast_error, slow_error, reload):
        """Returns the oldest word, both partial sums and the window power."""
        self.pointer[band] = (self.pointer[band] + 1) % HISTORY_DEPTH
        pointer = self.pointer[band]
        history = self.history[band]
        fast = self.fast[band]
        slow = self.slow[band]
        fgi, fgq = fast_error
        sgi, sgq = slow_error
        oldest = history[(pointer - (TAPS - 1)) % HISTORY_DEPTH]
        fast_i = fast_q = slow_i = slow_q = 0
        power = 0

        # oldest tap first, although the order does not change the sums
        for tap in range(TAPS - 1, -1, -1):
            (ni, nq), (oi, oq) = split_word(history[(pointer - tap) % HISTORY_DEPTH])
            power += ni * ni + nq * nq

            wi, wq = fast[tap]
            wi = saturate(wi + ((fgi * oi + fgq * oq) >> 8), 32)
            wq = saturate(wq + ((fgq * oi - fgi * oq) >> 8), 32)
            fast[tap] = (wi, wq)
            ci = coefficient(wi)
            cq = coefficient(wq)
            fast_i += ci * ni - cq * nq
            fast_q += ci * nq + cq * ni

            if not reload:
                wi, wq = slow[tap]
                wi = saturate(wi + ((sgi * oi + sgq * oq) >> 8), 32)
                wq = saturate(wq + ((sgq * oi - sgi * oq) >> 8), 32)
                ci = coefficient(wi)
                cq = coefficient(wq)
            slow[tap] = (wi, wq)
            slow_i += ci * ni - cq * nq
            slow_q += ci * nq + cq * ni

        return oldest, (fast_i, fast_q, slow_i, slow_q), power


class TapStimulus:
    """Port activity of one run, indexed by the cycle in which it is driven."""

    def __init__(self, cycles, westmost):
        self.cycles = cycles
        self.westmost = westmost
        self.errors = {}
        self.refs = {}
        self.chains = {}
        self.reset_toggles = []

    def add_error(self, cycle, band, reload, fast_error, slow_error):
        assert cycle not in self.errors, cycle
        self.errors[cycle] = (band, reload, fast_error, slow_error)

    def add_ref(self, cycle, band, word):
        assert cycle not in self.refs, cycle
        self.refs[cycle] = (band, word)

    def add_chain(self, cycle, band, sums, power):
        assert cycle not in self.chains, cycle
        self.chains[cycle] = (band, sums, power)

    def pin(self, cycle):
        """core_rst_n as driven in a cycle. It is low from time zero."""
        level = 0
        for toggle in self.reset_toggles:
            if toggle <= cycle:
                level ^= 1
        return level


def simulate(stimulus):
    """Expected chain_out and ref_out words, as {cycle: record}.

    A chain record is (band, (fast_i, fast_q, slow_i, slow_q), power) and a
    ref record is (band, word).
    """
    state = TapState()
    chain_out = {}
    ref_out = {}
    passes = []
    ref_writes = []
    last_error = None
    last_band_error = [None] * BANDS
    pin = [stimulus.pin(cycle) for cycle in range(stimulus.cycles + 2)]

    for cycle in range(1, stimulus.cycles):
        # The partition's own reset register holds the pin of the cycle before
        if not pin[cycle - 1]:
            state = TapState()
            passes = []
            ref_writes = []
            last_error = None
            last_band_error = [None] * BANDS
            for outputs in (chain_out, ref_out):
                for late in [c for c in outputs if c > cycle]:
                    del outputs[late]
            continue

        # Pass starts and history writes of this cycle
        for item in passes:
            if item.start == cycle:
                for written_band, written in ref_writes:
                    if written_band == item.band and abs(written - cycle) <= POINTER_GUARD:
                        raise TimingError("history write in cycle %d near a pass start" % written)
                oldest, sums, power = state.run_pass(item.band, item.fast_error,
                                                     item.slow_error, item.reload)
                item.result = (item.band, sums, power)
                ref_out[cycle + 3] = (item.band, oldest)
                if stimulus.westmost:
                    chain_out[item.result_cycle] = item.result

        # A transfer counts only when the pin is high in its cycle and the one before
        taken = pin[cycle]

        # Error words, registered in cycle + 1
        if taken and cycle in stimulus.errors:
            band, reload, fast_error, slow_error = stimulus.errors[cycle]
            error_cycle = cycle + 1
            if last_error is not None and error_cycle - last_error < ERROR_SPACING:
                raise TimingError("error words %d cycles apart" % (error_cycle - last_error))
            previous = last_band_error[band]
            if previous is not None and error_cycle - previous < BAND_SPACING:
                raise TimingError("band %d errors %d cycles apart" % (band, error_cycle - previous))
            last_error = error_cycle
            last_band_error[band] = error_cycle
            passes.append(Pass(error_cycle, band, reload, fast_error, slow_error))

        # History words, written from the register in cycle + 1
        if taken and cycle in stimulus.refs:
            band, word = stimulus.refs[cycle]
            written = cycle + 1
            for item in passes:
                if item.band == band and abs(item.start - written) <= POINTER_GUARD:
                    raise TimingError("history write in cycle %d near a pass start" % written)
            ref_writes.append((band, written))
            state.write_history(band, word)

        # Chain words, registered in cycle + 1 and sent on in cycle + 2
        if taken and not stimulus.westmost and cycle in stimulus.chains:
            band, sums, power = stimulus.chains[cycle]
            arrival = cycle + 1
            ready = [item for item in passes
                     if item.result is not None and item.result_cycle <= arrival]
            if not ready:
                raise TimingError("chain word in cycle %d before any result" % cycle)
            item = max(ready, key=lambda entry: entry.result_cycle)
            if item.chained or arrival - item.result_cycle > TAPS - 2 or item.band != band:
                raise TimingError("chain word in cycle %d matches no result" % cycle)
            item.chained = True
            own_band, own_sums, own_power = item.result
            total = tuple(unsigned(own + other, SUM_W) for own, other in zip(own_sums, sums))
            chain_out[arrival + 1] = (band, tuple(signed(value, SUM_W) for value in total),
                                      unsigned(own_power + power, POWER_W))

        # Forget passes whose results can no longer be used
        passes = [item for item in passes if item.result_cycle + TAPS > cycle]
        ref_writes = [entry for entry in ref_writes if entry[1] + 2 * POINTER_GUARD > cycle]

    return chain_out, ref_out
