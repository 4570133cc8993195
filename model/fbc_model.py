"""Bit-exact reference model of fbc_top at its ports."""

NODE_ADDRESS = 0x21
ID_VALUE = 0xFB
COEF_W = 12

# Image registers: address -> (mask, reset value)
IMAGE_REGISTERS = {
    0x01: (0x0F, 0x0F),
    0x02: (0x0F, 3),
    0x03: (0x0F, 7),
    0x04: (0xFF, 0x00),
    0x05: (0xFF, 0x01),
    0x06: (0xFF, 4),
    0x07: (0x07, 2),
    0x08: (0xFF, 16),
    0x10: (0x3F, 0),
    0x11: (0x3F, 0),
    0x12: (0x3F, 0),
    0x13: (0x3F, 0),
}
DEFAULT_IMAGE = {address: reset for address, (mask, reset) in IMAGE_REGISTERS.items()}
STATUS_ADDRESSES = range(0x20, 0x29)

# A status read must see no change of the core's status for this long
STATUS_QUIET_CYCLES = 400
STATUS_QUIET_RING_CYCLES = 40


class TimingError(Exception):
    """A case relies on timing that the specification leaves open."""


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def reciprocal(power):
    if power == 0:
        return 0, 0
    exponent = power.bit_length() - 1
    index = ((power << 8) >> exponent) - 256
    return ((1 << 23) + (256 + index) // 2) // (256 + index), exponent


def scale_error(error, recip, exponent, step):
    shift = 23 - exponent - step
    product = error * recip
    scaled = product << shift if shift >= 0 else product >> -shift
    return saturate(scaled, 24)


def round_estimate(total):
    return saturate((total + (1 << (COEF_W - 3))) >> (COEF_W - 2), 18)


def apply_coefficient(word):
    return saturate((word + (1 << (31 - COEF_W))) >> (32 - COEF_W), COEF_W)


class Band:
    """Every piece of state that belongs to one band."""

    def __init__(self):
        self.fast = [(0, 0)] * 64
        self.slow = [(0, 0)] * 64
        # reference sequence, newest last: history[-1 - k] is r(n+1-k)
        self.history = [(0, 0)] * 65
        self.fast_estimate = (0, 0)
        self.slow_estimate = (0, 0)
        self.recip = 0
        self.exponent = 0
        self.fast_residual = 0
        self.slow_residual = 0
        self.lam = 128
        self.run = 0
        self.reloads = 0
        self.delay_line = [(0, 0)] * 64
        self.write_pointer = 0
        self.last = (0, 0)
        self.window_power = 0

    def process(self, sample, image, band):
        xi, xq = sample
        fi, fq = self.fast_estimate
        si, sq = self.slow_estimate
        lam = self.lam

        # output
        mix_i = (lam * fi + (256 - lam) * si + 128) >> 8
        mix_q = (lam * fq + (256 - lam) * sq + 128) >> 8
        out = (saturate(xi - mix_i, 14), saturate(xq - mix_q, 14))

        # errors and scaled errors
        fast_error = (saturate(xi - fi, 16), saturate(xq - fq, 16))
        slow_error = (saturate(xi - si, 16), saturate(xq - sq, 16))
        step_fast = image[0x02]
        step_slow = image[0x03]
        fast_scaled = tuple(scale_error(e, self.recip, self.exponent, step_fast) for e in fast_error)
        slow_scaled = tuple(scale_error(e, self.recip, self.exponent, step_slow) for e in slow_error)

        # reload detector, on the residual powers before this sample
        shift = image[0x07]
        count = image[0x08]
        above = (self.slow_residual >> shift) > self.fast_residual
        run = min(255, self.run + 1) if above else 0
        reload = above and count != 0 and run >= count

        # residual powers and mix
        fast_energy = fast_error[0] ** 2 + fast_error[1] ** 2
        slow_energy = slow_error[0] ** 2 + slow_error[1] ** 2
        fast_residual = self.fast_residual - (self.fast_residual >> 5) + (fast_energy >> 5)
        slow_residual = self.slow_residual - (self.slow_residual >> 5) + (slow_energy >> 5)
        if reload:
            run = 0
            slow_residual = fast_residual
            self.reloads = (self.reloads + 1) & 0xFF
        elif fast_residual < slow_residual:
            self.lam = min(255, lam + image[0x06])
        elif fast_residual > slow_residual:
            self.lam = max(0, lam - image[0x06])
        self.fast_residual = fast_residual
        self.slow_residual = slow_residual
        self.run = run

        # delay line
        delay = image[0x10 + band] + 1
        self.delay_line[self.write_pointer] = out
        newest = self.delay_line[(self.write_pointer - delay + 1) % 64]
        self.last = newest
        self.write_pointer = (self.write_pointer + 1) % 64
        self.history.append(newest)
        del self.history[0]

        self.run_pass(fast_scaled, slow_scaled, reload)
        delta = (image[0x05] << 8) | image[0x04]
        self.recip, self.exponent = reciprocal(self.window_power + delta)
        return out, reload

    def run_pass(self, fast_scaled, slow_scaled, reload):
        history = self.history
        fast = self.fast
        slow = self.slow
        fgi, fgq = fast_scaled
        sgi, sgq = slow_scaled
        fast_sum_i = fast_sum_q = slow_sum_i = slow_sum_q = 0
        power = 0
        for k in range(64):
            ni, nq = history[-1 - k]
            oi, oq = history[-2 - k]
            power += ni * ni + nq * nq

            wi, wq = fast[k]
            wi = saturate(wi + ((fgi * oi + fgq * oq) >> 8), 32)
            wq = saturate(wq + ((fgq * oi - fgi * oq) >> 8), 32)
            fast[k] = (wi, wq)
            ci = apply_coefficient(wi)
            cq = apply_coefficient(wq)
            fast_sum_i += ci * ni - cq * nq
            fast_sum_q += ci * nq + cq * ni

            if not reload:
                wi, wq = slow[k]
                wi = saturate(wi + ((sgi * oi + sgq * oq) >> 8), 32)
                wq = saturate(wq + ((sgq * oi - sgi * oq) >> 8), 32)
                ci = apply_coefficient(wi)
                cq = apply_coefficient(wq)
            slow[k] = (wi, wq)
            slow_sum_i += ci * ni - cq * nq
            slow_sum_q += ci * nq + cq * ni

        self.fast_estimate = (round_estimate(fast_sum_i), round_estimate(fast_sum_q))
        self.slow_estimate = (round_estimate(slow_sum_i), round_estimate(slow_sum_q))
        self.window_power = power


class Stimulus:
    """Pin activity of one run, indexed by cycle of each clock."""

    def __init__(self, core_cycles):
        self.core_cycles = core_cycles
        self.donor = {}
        self.ring = {}
        self.core_reset_toggles = []
        self.ring_reset_toggles = []
        self.scan_mode_toggles = []

    def add_donor(self, cycle, band, value):
        """value is an (i, q) pair or a function of (model, band, cycle) giving one."""
        assert cycle not in self.donor, cycle
        self.donor[cycle] = (band, value)

    def add_byte(self, ring_cycle, data):
        assert ring_cycle not in self.ring, ring_cycle
        self.ring[ring_cycle] = data & 0xFF

    def add_frame(self, ring_cycle, command, data=0, node=NODE_ADDRESS, answer=0):
        for offset, byte in enumerate((node, command, data, answer)):
            self.add_byte(ring_cycle + offset, byte)
        return ring_cycle + 4

    def core_reset(self, start, length):
        self.core_reset_toggles += [start, start + length]

    def ring_reset(self, start, length):
        self.ring_reset_toggles += [start, start + length]

    def scan_mode(self, start, end):
        """Raises scan_mode in core cycles start to end - 1.

        The bypass then passes each reset pin where its synchronizer would
        have passed the same level, so the model can leave scan_mode out.
        """
        for cycle in range(start - 3, end + 2):
            assert self.pin(self.core_reset_toggles, cycle) == self.pin(self.core_reset_toggles, start), cycle
        for ring_cycle in range(start // 10 - 3, end // 10 + 2):
            assert self.pin(self.ring_reset_toggles, ring_cycle) == self.pin(self.ring_reset_toggles, start // 10), \
                ring_cycle
        self.scan_mode_toggles += [start, end]

    @staticmethod
    def pin(toggles, cycle):
        level = 0
        for toggle in toggles:
            if toggle <= cycle:
                level ^= 1
        return level


class Model:
    """Register-level model of the top at the testbench's clock phases.

    variant selects readings of points that the interface leaves open, so that
    the generator can prove a case does not depend on them:
      dirty_delay       extra ring cycles before the end of a core reset sets dirty
      core_view_delay   core cycles between the core's synchronized reset and the
                        signal that the ring node synchronizes
      view_reset        value of the ring node's core-reset synchronizer in a ring reset
      write_on_copy     a write taken on the copy edge sets dirty again
    """

    def __init__(self, stimulus, variant=None):
        self.stimulus = stimulus
        self.variant = dict(dirty_delay=0, core_view_delay=0, view_reset=0, write_on_copy=0)
        if variant:
            self.variant.update(variant)
        self.outputs = []
        self.ring_outputs = []
        self.outputs_by_band = [[] for band in range(4)]
        self.presented = {}
        self.log = []
        self.core_reset_history = [0]
        self.holding = None

        # core side
        self.core_stage1 = 0
        self.core_stage2 = 0
        self.core_reset_edges = []
        self.reset_core()

        # ring side
        self.ring_stage1 = 0
        self.ring_stage2 = 0
        self.ring_reset_release = 0
        self.reset_ring()

    # core domain

    def reset_core(self):
        self.input_register = None
        self.last_accept = None
        self.last_band = [None] * 4
        self.slot_miss = 0
        self.overrun = 0
        self.applied = dict(DEFAULT_IMAGE)
        self.pending = None
        self.request_stage1 = 0
        self.request_stage2 = 0
        self.ack = 0
        self.bands = [Band() for band in range(4)]
        self.status_change = 0

    def status_value(self, address):
        if address < 0x24:
            return self.bands[address - 0x20].lam
        if address < 0x28:
            return self.bands[address - 0x24].reloads
        return (self.slot_miss << 4) | self.overrun

    def status_word(self):
        return tuple(self.status_value(address) for address in STATUS_ADDRESSES)

    def accept(self, presented):
        band, sample = presented[1], presented[2]
        cycle = presented[0]
        if self.last_accept is not None and cycle - self.last_accept < 16:
            self.slot_miss = 1
            self.log.append(("slot_miss", cycle, band))
            return
        if self.last_band[band] is not None and cycle - self.last_band[band] < 64:
            self.overrun |= 1 << band
            self.log.append(("overrun", cycle, band))
            return

        # The whole sample, pass included, is computed on its acceptance edge.
        # The band rule keeps a band's samples 64 cycles apart, so nothing
        # reads the band's state before the real pass would have finished.
        image = self.applied
        if self.pending is not None:
            image = self.pending
            self.applied = image
            self.log.append(("apply", cycle + 2, image))
        self.pending_taken = True
        self.last_accept = cycle
        self.last_band[band] = cycle
        if image[0x01] >> band & 1:
            out, reload = self.bands[band].process(sample, image, band)
            if reload:
                self.log.append(("reload", cycle, band))
        else:
            out = sample
        self.outputs.append((cycle + 6, band, out, cycle))
        self.outputs_by_band[band].append((sample, out))

    def core_edge(self, k):
        before = self.status_word()
        reset = not self.core_stage2
        request = self.request

        # donor pins of the cycle that ends here
        presented = None
        entry = self.stimulus.donor.get(k - 1)
        if entry is not None:
            band, value = entry
            if callable(value):
                value = value(self, band, k - 1)
            assert all(-8192 <= part <= 8191 for part in value), (k - 1, value)
            presented = (k - 1, band, value)
            self.presented[k - 1] = value

        if reset:
            # The combiner registers the synchronized reset once more, so its
            # output register is cleared one edge after the top's flops.
            if not self.core_reset_edges or self.core_reset_edges[-1][1] != k - 1:
                self.core_reset_edges.append([k, k])
                self.outputs = [entry for entry in self.outputs if entry[0] <= k]
            else:
                self.core_reset_edges[-1][1] = k
            self.reset_core()
        else:
            # acceptance of the sample in the input register
            self.pending_taken = False
            if self.input_register is not None:
                self.accept(self.input_register)
            if self.pending_taken:
                self.pending = None

            # image handshake
            capture = self.request_stage2 and not self.ack
            release = not self.request_stage2 and self.ack
            self.request_stage1, self.request_stage2 = request, self.request_stage1
            if capture:
                self.pending = dict(self.holding)
                self.ack = 1
                self.log.append(("capture", k))
            elif release:
                self.ack = 0

            self.input_register = presented

        if self.status_word() != before:
            self.status_change = k

        self.core_stage2 = self.core_stage1
        self.core_stage1 = Stimulus.pin(self.stimulus.core_reset_toggles, k - 1)
        self.core_reset_history.append(self.core_stage2)

    # ring domain

    def reset_ring(self):
        self.request = 0
        self.dirty = 1
        self.ack_stage1 = 0
        self.ack_stage2 = 0
        self.view_stage1 = self.variant["view_reset"]
        self.view_stage2 = self.variant["view_reset"]
        self.view_history = [self.view_stage2] * 4
        self.position = 0
        self.frame = []
        self.answer = None
        self.in_register = None
        self.out_register = None
        self.image = dict(DEFAULT_IMAGE)

    def core_view(self, k):
        index = k - self.variant["core_view_delay"]
        if index < 0:
            return 0
        return self.core_reset_history[index]

    def take_byte(self, j, data):
        """Frame handling for a valid byte taken on ring edge j."""
        position = self.position
        self.position = (position + 1) % 4
        if position < 2:
            self.frame = self.frame[:position] + [data]
            return data, False
        if position == 3:
            answer = self.answer
            self.answer = None
            return (data if answer is None else answer), False

        node, command = self.frame
        address = command & 0x7F
        write = command >> 7
        self.answer = None
        if node != NODE_ADDRESS:
            return data, False
        core_in_reset = not self.view_stage2
        if address == 0x00:
            if not write:
                self.answer = ID_VALUE
            return data, False
        if core_in_reset:
            self.log.append(("refused_in_core_reset", j, address))
            return data, False
        if address in IMAGE_REGISTERS:
            if write:
                self.image[address] = data & IMAGE_REGISTERS[address][0]
                self.log.append(("write", j, address, self.image[address]))
            self.answer = self.image[address]
            return data, bool(write)
        if address in STATUS_ADDRESSES and not write:
            time = 10 * j
            if (self.status_change > time - STATUS_QUIET_CYCLES
                    or j - self.ring_reset_release < STATUS_QUIET_RING_CYCLES
                    or self.core_reset_near(time)):
                raise TimingError(f"status read of 0x{address:02x} at ring cycle {j - 1} too close to a change")
            self.answer = self.status_value(address)
        return data, False

    def core_reset_near(self, time):
        for first, last in self.core_reset_edges:
            if last + 1 > time - STATUS_QUIET_CYCLES:
                return True
        return not self.core_stage2

    def ring_edge(self, j):
        reset = not self.ring_stage2
        ack = self.ack
        view = self.core_view(10 * j)

        if reset:
            self.reset_ring()
            self.ring_reset_release = j + 1
        else:
            # output register
            self.out_register = self.in_register

            # input register and frame
            data = self.stimulus.ring.get(j - 1)
            write = False
            if data is None:
                self.position = 0
                self.answer = None
                self.in_register = None
            else:
                data, write = self.take_byte(j, data)
                self.in_register = data

            # image handshake
            copy = self.dirty and not self.request and not self.ack_stage2
            release = self.request and self.ack_stage2
            if self.variant["dirty_delay"]:
                rising = self.view_history[-2] == 0 and self.view_history[-1] == 1
            else:
                rising = self.view_stage2 == 0 and self.view_stage1 == 1
            dirty = self.dirty
            if copy:
                self.holding = dict(self.image)
                self.request = 1
                dirty = write and self.variant["write_on_copy"]
                self.log.append(("copy", j))
            else:
                if release:
                    self.request = 0
                dirty = dirty or write
            if rising:
                dirty = 1
            self.dirty = int(bool(dirty))
            self.ack_stage1, self.ack_stage2 = ack, self.ack_stage1
            self.view_stage1, self.view_stage2 = view, self.view_stage1
        self.view_history.append(self.view_stage2)

        if self.out_register is not None:
            self.ring_outputs.append((j, self.out_register))
        self.ring_stage2 = self.ring_stage1
        self.ring_stage1 = Stimulus.pin(self.stimulus.ring_reset_toggles, j - 1)

    def run(self):
        # core_clk rises at k ns and ring_clk at 10 j + 0.5 ns, so ring edge j
        # falls between core edges 10 j and 10 j + 1
        for k in range(1, self.stimulus.core_cycles + 1):
            if (k - 1) % 10 == 0:
                self.ring_edge((k - 1) // 10)
            self.core_edge(k)
        return self
