"""Transaction-level, bit-exact reference model of marsabit_sync."""

import tables

STREAMS = 64
SUBCHANNELS = 16
CHAINS = 4
HISTORY_PAIRS = 16
CAPTURE_FRAMES = 32
LAGS = 16

# Register map
ADDRESS_ID = 0x000
ADDRESS_CTRL = 0x004
ADDRESS_QUANT = 0x008
ADDRESS_THRESH = 0x00C
ADDRESS_PFLOOR = 0x010
ADDRESS_OCCUPY = 0x014
ADDRESS_PUNCTURE = 0x018
ADDRESS_WINDOW = 0x01C
ADDRESS_QUIET = 0x020
ADDRESS_REARM = 0x024
ADDRESS_STATUS = 0x040
ADDRESS_DROPS = 0x044
ADDRESS_BURSTS = 0x048
ADDRESS_RPT_DROPS = 0x04C
ADDRESS_OFFSET = 0x050
ADDRESS_BEATS = 0x054

BLOCK_ID = 0x4D530001

CONFIG_RESET = {
    ADDRESS_CTRL: 0x00000001,
    ADDRESS_QUANT: 0x00000008,
    ADDRESS_THRESH: 0x00000080,
    ADDRESS_PFLOOR: 0x00000100,
    ADDRESS_OCCUPY: 0x00020402,
    ADDRESS_PUNCTURE: 0x00000000,
    ADDRESS_WINDOW: 0x00004308,
    ADDRESS_QUIET: 0x00001000,
    ADDRESS_REARM: 0xFFFF0014,
}

CONFIG_MASK = {
    ADDRESS_CTRL: 0x00000003,
    ADDRESS_QUANT: 0x0000000F,
    ADDRESS_THRESH: 0x000000FF,
    ADDRESS_PFLOOR: 0x000FFFFF,
    ADDRESS_OCCUPY: 0x000F0F07,
    ADDRESS_PUNCTURE: 0x0000FFFF,
    ADDRESS_WINDOW: 0x0000FF1F,
    ADDRESS_QUIET: 0x03FFFFFF,
    ADDRESS_REARM: 0xFFFF00FF,
}

STATUS_ADDRESSES = (ADDRESS_STATUS, ADDRESS_DROPS, ADDRESS_BURSTS, ADDRESS_RPT_DROPS,
                    ADDRESS_OFFSET, ADDRESS_BEATS)

# Burst states, encoded as in STATUS.STATE
ARMED = 0
GROW = 1
GUARD = 2
EST = 3
DELAY = 4
CAPTURE = 5
CORRELATE = 6
QUIET = 7

STATE_NAMES = ("ARMED", "GROW", "GUARD", "EST", "DELAY", "CAPTURE", "CORRELATE", "QUIET")

CORDIC_ANGLES = (2097152, 1238021, 654136, 332050, 166669, 83416,
                 41718, 20860, 10430, 5215, 2608, 1304)

# Output kinds, as in the expect file
KIND_OFFSET = 1
KIND_REPORT = 2


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def quantize(value, shift):
    return clamp(value >> shift, -128, 127)


def unpack_tdata(tdata):
    """Split a beat into (i0, q0, i1, q1), 16-bit signed each."""
    return tuple(to_signed(tdata >> (16 * n), 16) for n in range(4))


def pack_tdata(i0, q0, i1, q1):
    return sum((value & 0xFFFF) << (16 * n) for n, value in enumerate((i0, q0, i1, q1)))


def subchannel(stream):
    return stream & 0xF


def chain(stream):
    return stream >> 4


def active_stream(stream, half):
    if stream >= STREAMS:
        return False
    return not (half and subchannel(stream) >= 8)


def active_set(half):
    return sum(1 << s for s in range(STREAMS) if active_stream(s, half))


def autocorrelation_step(current, lagged, leaving):
    """The four-term changes (dSR, dSI, dP) for one pair."""
    c0i, c0q, c1i, c1q = current
    a0i, a0q, a1i, a1q = lagged
    b0i, b0q, b1i, b1q = leaving
    delta_real = (a0i * c0i + a0q * c0q + a1i * c1i + a1q * c1q
                  - (b0i * a0i + b0q * a0q + b1i * a1i + b1q * a1q))
    delta_imag = (a0i * c0q - a0q * c0i + a1i * c1q - a1q * c1i
                  - (b0i * a0q - b0q * a0i + b1i * a1q - b1q * a1i))
    delta_power = (c0i * c0i + c0q * c0q + c1i * c1i + c1q * c1q
                   - (a0i * a0i + a0q * a0q + a1i * a1i + a1q * a1q))
    return delta_real, delta_imag, delta_power


def metric_holds(sum_real, sum_imag, power, threshold, power_floor):
    magnitude = 65536 * (sum_real * sum_real + sum_imag * sum_imag)
    return magnitude >= (threshold * power) ** 2 and power >= power_floor


def cordic(estimate_real, estimate_imag):
    """Vectoring CORDIC: return (ofs_word as a signed value, magnitude field)."""
    x = to_signed(estimate_real, 34)
    y = to_signed(estimate_imag, 34)
    z = 0
    if estimate_real < 0:
        x = to_signed(-estimate_real, 34)
        y = to_signed(-estimate_imag, 34)
        z = 1 << 23

    for i in range(12):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        x = to_signed(x, 34)
        y = to_signed(y, 34)
        z = to_signed(z, 24)

    # The rounding add stays in the 24-bit angle, so z just below half a turn
    # wraps to the negative step
    offset = to_signed(z + 8, 24) >> 4
    magnitude = min(x >> 17, 65535)
    return offset, magnitude


def rotation_index(theta, sample):
    phase = (-theta * sample) % (1 << 24)
    return ((phase + (1 << 15)) >> 16) % 256


def derotate(sample_i, sample_q, index):
    cosine = tables.ROTATOR_COSINE[index]
    sine = tables.ROTATOR_SINE[index]
    rotated_i = clamp((sample_i * cosine - sample_q * sine + 64) >> 7, -128, 127)
    rotated_q = clamp((sample_i * sine + sample_q * cosine + 64) >> 7, -128, 127)
    return rotated_i, rotated_q


def lag_energies(samples):
    """E(s, l) for l = 0..15 from the 64 captured (I, Q) samples of one stream."""
    energies = []
    for lag in range(LAGS):
        real = 0
        imag = 0
        for m in range(tables.LTF_TAPS):
            yi, yq = samples[lag + m]
            ti = tables.LTF_I[m]
            tq = tables.LTF_Q[m]
            real += ti * yi + tq * yq
            imag += ti * yq - tq * yi
        real12 = clamp((real + 32) >> 6, -2048, 2047)
        imag12 = clamp((imag + 32) >> 6, -2048, 2047)
        energies.append(real12 * real12 + imag12 * imag12)
    return energies


def earliest_peak(totals):
    peak = max(totals)
    for lag, total in enumerate(totals):
        if 4 * total >= peak:
            return lag, peak
    return 0, peak


def pack_report(lag, mask, half, early, peak, magnitude, burst):
    return (lag
            | mask << 4
            | int(half) << 20
            | int(early) << 21
            | min(peak >> 14, 65535) << 24
            | magnitude << 40
            | (burst & 0xFF) << 56)


def unpack_report(word):
    return {
        "lag": word & 0xF,
        "mask": (word >> 4) & 0xFFFF,
        "half": (word >> 20) & 1,
        "early": (word >> 21) & 1,
        "peak": (word >> 24) & 0xFFFF,
        "magnitude": (word >> 40) & 0xFFFF,
        "burst": (word >> 56) & 0xFF,
    }


class Config:
    """Field view of the configuration registers."""

    def __init__(self, registers):
        ctrl = registers[ADDRESS_CTRL]
        occupy = registers[ADDRESS_OCCUPY]
        window = registers[ADDRESS_WINDOW]
        rearm = registers[ADDRESS_REARM]
        self.enable = bool(ctrl & 1)
        self.half = bool(ctrl >> 1 & 1)
        self.shift = registers[ADDRESS_QUANT] & 0xF
        self.threshold = registers[ADDRESS_THRESH] & 0xFF
        self.power_floor = registers[ADDRESS_PFLOOR] & 0xFFFFF
        self.min_chains = occupy & 0x7
        self.hold_frames = occupy >> 8 & 0xF
        self.grow_frames = occupy >> 16 & 0xF
        self.puncture = registers[ADDRESS_PUNCTURE] & 0xFFFF
        self.estimate_frames = window & 0x1F
        self.capture_delay = window >> 8 & 0xFF
        self.quiet_floor = registers[ADDRESS_QUIET] & 0x3FFFFFF
        self.quiet_frames = rearm & 0xFF
        self.holdoff_frames = rearm >> 16 & 0xFFFF


class MarsabitModel:
    """The block at transaction level, fed with beats and APB writes in order.

    Offset words and reports collect in `outputs` as (kind, beat index, value).
    `correlate_frames` is the number of frame closes from the capture close to
    the report, which stands in for the correlation time. `restart_tracking`
    False keeps the frame tracking across a rate switch, as release 2.1 did,
    for the case generator's check that a case tells the two apart.
    """

    def __init__(self, correlate_frames=30, restart_tracking=True):
        self.correlate_frames = correlate_frames
        self.restart_tracking = restart_tracking
        self.registers = dict(CONFIG_RESET)
        self.config = Config(self.registers)
        self.report_ready = True
        self.outputs = []
        self.events = []

        # Writer frame tracking
        self.seen = 0

        # Counters and status
        self.beat_index = 0
        self.beats = 0
        self.bursts = 0
        self.drops = 0
        self.report_drops = 0
        self.offset_register = 0
        self.proto = False
        self.rdrop = False

        # Autocorrelator memories
        self.pair_index = [0] * STREAMS
        self.history = [[(0, 0, 0, 0)] * HISTORY_PAIRS for _ in range(STREAMS)]
        self.sum_real = [0] * STREAMS
        self.sum_imag = [0] * STREAMS
        self.power = [0] * STREAMS

        # Frame and detector state
        self.frame_open = False
        self.frame_count = 0
        self.held = [False] * STREAMS
        self.run = [0] * STREAMS
        self.power_sum = 0
        self.state = ARMED
        self.mask = 0
        self.grow_count = 0
        self.step_count = 0
        self.since_declaration = 0
        self.quiet_count = 0
        self.half_at_declaration = False
        self.burst_number = 0
        self.early_in_burst = False
        self.estimate_real = 0
        self.estimate_imag = 0
        self.theta = 0
        self.magnitude = 0
        self.capture_frame = 0
        self.capture_half = False
        self.pending_report = None

        # Capture memories, as pairs per stream, and the even-pair staging
        self.capture = [[(0, 0, 0, 0)] * CAPTURE_FRAMES for _ in range(STREAMS)]
        self.staging = [(0, 0, 0, 0)] * STREAMS

        # Reports waiting: the one at the port and the one in the core
        self.report_queue = []

    # APB side

    def apb_write(self, address, data):
        """Return True when the access ends with pslverr."""
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address in CONFIG_MASK:
            half = self.config.half
            self.registers[address] = data & CONFIG_MASK[address]
            self.config = Config(self.registers)
            # The writer restarts its frame tracking at a rate switch, so the
            # first beat of the new rate closes a frame left open
            if self.config.half != half and self.restart_tracking:
                self.seen = 0
            return False
        if address == ADDRESS_STATUS:
            if data & 1:
                self.proto = False
            if data & 2:
                self.rdrop = False
            return False
        return True

    def apb_read(self, address):
        """Return (data, pslverr)."""
        address &= 0xFFC
        if address == ADDRESS_ID:
            return BLOCK_ID, False
        if address in CONFIG_MASK:
            return self.registers[address], False
        values = {
            ADDRESS_STATUS: (int(self.proto) | int(self.rdrop) << 1 | 1 << 8
                             | int(self.config.half) << 9 | self.state << 12),
            ADDRESS_DROPS: self.drops,
            ADDRESS_BURSTS: self.bursts,
            ADDRESS_RPT_DROPS: self.report_drops,
            ADDRESS_OFFSET: self.offset_register & 0xFFFFFF,
            ADDRESS_BEATS: self.beats,
        }
        if address in values:
            return values[address], False
        return 0, True

    # Report port

    def set_report_ready(self, ready):
        """Say whether the port takes reports; queued ones drain when it does."""
        self.report_ready = ready
        if ready:
            while self.report_queue:
                self.outputs.append(self.report_queue.pop(0))

    def take_report(self):
        """Take the report at the port alone, so that the one in the core moves up."""
        if self.report_queue:
            self.outputs.append(self.report_queue.pop(0))

    def _report_complete(self, entry):
        if self.report_ready:
            self.outputs.append(entry)
        elif len(self.report_queue) < 2:
            self.report_queue.append(entry)
        else:
            self.report_drops = min(self.report_drops + 1, 0xFFFF)
            self.rdrop = True
            self.events.append(("report_drop", entry[1]))

    # Front-end stream

    def beat(self, tuser, tdata):
        index = self.beat_index
        self.beat_index += 1
        stream = tuser & 0xFF
        if not active_stream(stream, self.config.half):
            self.drops = min(self.drops + 1, 0xFFFF)
            return

        # Writer flags
        bit = 1 << stream
        first = self.seen == 0 or bool(self.seen & bit)
        if first:
            self.seen = bit
        else:
            self.seen |= bit
        full_set = active_set(self.config.half)
        last = self.seen & full_set == full_set
        if last:
            self.seen = 0

        # Core
        if first and self.frame_open:
            self._close_frame(index, early=True)
        self._process(stream, tdata)
        self.frame_open = True
        if last:
            self._close_frame(index, early=False)

    def wait(self, cycles):
        """Idle time has no effect at transaction level."""

    def finish(self):
        """End of stimulus: a correlation in progress still completes."""
        if self.pending_report is not None:
            self._report_complete(self.pending_report)
            self.pending_report = None
            self.state = QUIET
            self.quiet_count = 0

    def counters(self):
        return {
            "beats": self.beats,
            "bursts": self.bursts,
            "drops": self.drops,
            "report_drops": self.report_drops,
        }

    # Core processing of one active beat

    def _process(self, stream, tdata):
        config = self.config
        current = tuple(quantize(v, config.shift) for v in unpack_tdata(tdata))

        # Autocorrelator
        position = self.pair_index[stream]
        leaving = self.history[stream][position]
        lagged = self.history[stream][(position + 8) % HISTORY_PAIRS]
        delta_real, delta_imag, delta_power = autocorrelation_step(current, lagged, leaving)
        self.sum_real[stream] = to_signed(self.sum_real[stream] + delta_real, 21)
        self.sum_imag[stream] = to_signed(self.sum_imag[stream] + delta_imag, 21)
        self.power[stream] = (self.power[stream] + delta_power) % (1 << 20)
        self.history[stream][position] = current
        self.pair_index[stream] = (position + 1) % HISTORY_PAIRS

        sum_real = self.sum_real[stream]
        sum_imag = self.sum_imag[stream]
        power = self.power[stream]
        self.held[stream] = metric_holds(sum_real, sum_imag, power,
                                         config.threshold, config.power_floor)

        in_mask = bool(self.mask >> subchannel(stream) & 1)

        # Estimate and quiet sums
        if self.state == EST and in_mask:
            self.estimate_real = to_signed(self.estimate_real + sum_real, 32)
            self.estimate_imag = to_signed(self.estimate_imag + sum_imag, 32)
        if in_mask:
            self.power_sum = (self.power_sum + power) % (1 << 26)

        # Capture
        if self.state == CAPTURE:
            self._capture(stream, current)

        self.beats = (self.beats + 1) & 0xFFFFFFFF

    def _capture(self, stream, current):
        frame = self.capture_frame
        i0, q0, i1, q1 = current
        y0 = derotate(i0, q0, rotation_index(self.theta, 2 * frame))
        y1 = derotate(i1, q1, rotation_index(self.theta, 2 * frame + 1))
        pair = (y0[0], y0[1], y1[0], y1[1])
        if frame % 2 == 0:
            self.staging[stream] = pair
        else:
            self.capture[stream][frame - 1] = self.staging[stream]
            self.capture[stream][frame] = pair

    # Frame close

    def _close_frame(self, index, early):
        config = self.config
        self.frame_open = False
        self.frame_count += 1
        if early:
            self.proto = True
            if self.state in (GROW, GUARD, EST, DELAY, CAPTURE):
                self.early_in_burst = True
            self.events.append(("early_close", index))

        # Run counts and occupancy
        for stream in range(STREAMS):
            if active_stream(stream, config.half) and self.held[stream]:
                self.run[stream] = min(self.run[stream] + 1, 15)
            else:
                self.run[stream] = 0
        occupied = self._occupancy()

        if self.state != ARMED:
            self.since_declaration = min(self.since_declaration + 1, 0xFFFF)

        # Burst states
        state = self.state
        if state == ARMED:
            if config.enable and occupied:
                self.mask = occupied
                self.bursts = (self.bursts + 1) & 0xFFFF
                self.since_declaration = 0
                self.half_at_declaration = config.half
                self.burst_number = self.bursts & 0xFF
                self.early_in_burst = False
                self.grow_count = 0
                self.state = GROW if config.grow_frames else GUARD
                self.events.append(("declare", index, occupied, self.frame_count))
        elif state == GROW:
            self.mask |= occupied
            self.grow_count += 1
            if self.grow_count >= config.grow_frames:
                self.state = GUARD
        elif state == GUARD:
            self.estimate_real = 0
            self.estimate_imag = 0
            self.step_count = 0
            self.state = EST
        elif state == EST:
            self.step_count += 1
            if self.step_count >= max(config.estimate_frames, 1):
                self._offset(index)
                self.step_count = 0
                self.state = DELAY
        elif state == DELAY:
            self.step_count += 1
            if self.step_count >= max(config.capture_delay, 1):
                self.capture_frame = 0
                self.state = CAPTURE
        elif state == CAPTURE:
            self.capture_frame += 1
            if self.capture_frame == CAPTURE_FRAMES:
                self._correlate(index)
                self.step_count = 0
                self.state = CORRELATE
        elif state == CORRELATE:
            self.step_count += 1
            if self.step_count >= self.correlate_frames:
                self._report_complete(self.pending_report)
                self.pending_report = None
                self.quiet_count = 0
                self.state = QUIET
        elif state == QUIET:
            if self.power_sum < config.quiet_floor:
                self.quiet_count += 1
            else:
                self.quiet_count = 0
            if (self.quiet_count >= max(config.quiet_frames, 1)
                    or self.since_declaration >= config.holdoff_frames):
                self.state = ARMED
                self.events.append(("rearm", index, self.frame_count))

        self.held = [False] * STREAMS
        self.power_sum = 0

    def _occupancy(self):
        config = self.config
        hold = max(config.hold_frames, 1)
        needed = max(config.min_chains, 1)
        occupied = 0
        for k in range(SUBCHANNELS):
            if config.half and k >= 8:
                continue
            if config.puncture >> k & 1:
                continue
            chains = sum(1 for c in range(CHAINS) if self.run[16 * c + k] >= hold)
            if chains >= needed:
                occupied |= 1 << k
        return occupied

    def _offset(self, index):
        offset, magnitude = cordic(self.estimate_real, self.estimate_imag)
        self.theta = offset
        self.magnitude = magnitude
        self.offset_register = offset & 0xFFFFFF
        self.outputs.append((KIND_OFFSET, index, offset & 0xFFFFFF))
        self.events.append(("offset", index, offset, self.estimate_real, self.estimate_imag))

    def _correlate(self, index):
        half = self.config.half
        totals = [0] * LAGS
        for stream in range(STREAMS):
            if not active_stream(stream, half) or not self.mask >> subchannel(stream) & 1:
                continue
            samples = []
            for pair in self.capture[stream]:
                samples.append((pair[0], pair[1]))
                samples.append((pair[2], pair[3]))
            for lag, energy in enumerate(lag_energies(samples)):
                totals[lag] += energy
        totals = [total % (1 << 30) for total in totals]
        lag, peak = earliest_peak(totals)
        word = pack_report(lag, self.mask, self.half_at_declaration, self.early_in_burst,
                           peak, self.magnitude, self.burst_number)
        self.pending_report = (KIND_REPORT, index, word)
        self.events.append(("capture_close", index, totals))
