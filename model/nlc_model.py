# ============================================================================
# nlc_model.py : cycle-exact reference model of nlc_top
# ============================================================================

import os
import random

# ============================================================================
# Sizes, register map and timeline
# ============================================================================

# A build at another depth than the design's is modelled by setting
# NLC_ORDER2_DEPTH before the model is imported.
DESIGN_DEPTH     = 4
ORDER2_DEPTH     = int(os.environ.get("NLC_ORDER2_DEPTH", DESIGN_DEPTH))
TILES            = 8
OUTPUT_SAMPLES   = 32
INPUT_SAMPLES    = OUTPUT_SAMPLES + ORDER2_DEPTH - 1
TAPS             = ORDER2_DEPTH + 2
BUFFER_WORDS     = 256

if not 2 <= ORDER2_DEPTH <= 4:
    raise ValueError(f"NLC_ORDER2_DEPTH {ORDER2_DEPTH} is outside the accepted 2 to 4")

ADDRESS_CTRL     = 0x00
ADDRESS_STEP     = 0x01
ADDRESS_DELAY    = 0x02
ADDRESS_STATUS   = 0x03
ADDRESS_TAP_LOW  = 0x10
ADDRESS_TAP_HIGH = 0x11

RESET_CTRL       = 0
RESET_STEP       = 8
RESET_DELAY      = 120

CODE_OK          = 1
CODE_REFUSED     = 2
CODE_NO_REGISTER = 3

# Times are integers in units of 100 fs. Sample-clock edges fall on odd
# multiples of 0.5 ps and ring-clock edges on 0.2 ps past a whole ps, so no
# edge of one clock ever coincides with an edge of the other.
SMP_PERIOD       = 9410
SMP_FIRST_RISE   = 10005
RING_PERIOD      = 40000
RING_OFFSET      = 2

IDLE             = 0
REQUEST          = 1
WAIT_LOW         = 2


# ============================================================================
# Arithmetic
# ============================================================================

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def rnd8(product):
    return min((product + 64) >> 7, 127)


def terms(window):
    """Terms t2k, then t30 and t31, of the newest sample of a window (oldest first)."""
    newest = window[-1]
    second = tuple(rnd8(newest * window[-1 - k]) for k in range(ORDER2_DEPTH))
    return second + (rnd8(second[0] * newest), rnd8(second[0] * window[-2]))


def corrected_sample(window, taps):
    values = terms(window)
    total = (window[-1] << 9) + sum(taps[m] * values[m] for m in range(TAPS))
    return saturate((total + 256) >> 9, 8)


def correct_word(word, taps):
    return tuple(corrected_sample(word[j:j + ORDER2_DEPTH], taps) for j in range(OUTPUT_SAMPLES))


def gradient_select(word, phase):
    return tuple(word[4 * tile + phase:4 * tile + phase + ORDER2_DEPTH] for tile in range(TILES))


def partial_gradients(select, errors):
    return tuple(tuple(errors[tile] * regressor for regressor in terms(select[tile]))
                 for tile in range(TILES))


def reduce_gradients(partials):
    return tuple(sum(partials[tile][m] for tile in range(TILES)) for m in range(TAPS))


def update_step(gradient, step):
    if step <= 9:
        return gradient << (9 - step)
    return gradient >> (step - 9)


def tap_of(accumulator):
    return accumulator >> 14


def clamp_write(address, value):
    if address == ADDRESS_CTRL:
        return value & 1
    if address == ADDRESS_STEP:
        return max(value & 15, 4)
    if address == ADDRESS_DELAY:
        return min(max(value, 120), 250)
    return value


def register_mapped(address):
    return address <= ADDRESS_STATUS or ADDRESS_TAP_LOW <= address < ADDRESS_TAP_LOW + 2 * TAPS


# ============================================================================
# Port packing
# ============================================================================

def pack(samples, bits):
    value = 0
    for index, sample in enumerate(samples):
        value |= (sample & ((1 << bits) - 1)) << (bits * index)
    return value


def unpack(value, count, bits):
    return tuple(signed(value >> (bits * index), bits) for index in range(count))


class XorShift32:
    """Sample generator shared with the testbench."""

    def __init__(self, seed):
        self.state = (seed & 0xFFFFFFFF) or 1

    def next(self):
        value = self.state
        value ^= (value << 13) & 0xFFFFFFFF
        value ^= value >> 17
        value ^= (value << 5) & 0xFFFFFFFF
        self.state = value
        return value

    def bits(self, width):
        value = 0
        for index in range((width + 31) // 32):
            value |= self.next() << (32 * index)
        return value & ((1 << width) - 1)

    def input_word(self, half_scale):
        word = unpack(self.bits(8 * INPUT_SAMPLES), INPUT_SAMPLES, 8)
        if half_scale:
            word = tuple(sample >> 1 for sample in word)
        return word

    def error_word(self):
        return unpack(self.bits(10 * TILES), TILES, 10)


# ============================================================================
# Readings of the specification
# ============================================================================

class Reading:
    """Implementation choices that the specification leaves open.

    The default is the reading that the expected values follow. Each other
    setting is a legal alternative, and the case generator replays every case
    with each one to find the outputs that depend on the choice."""

    def __init__(self, **settings):
        self.acknowledge_reset  = True
        self.refresh_gap        = 0
        self.snapshot_after     = False
        for name, value in settings.items():
            if not hasattr(self, name):
                raise KeyError(name)
            setattr(self, name, value)

    def __repr__(self):
        return ", ".join(f"{name}={value}" for name, value in vars(self).items())


ALTERNATIVE_READINGS = [
    Reading(acknowledge_reset=False),
    Reading(refresh_gap=3),
    Reading(snapshot_after=True),
]


# ============================================================================
# Port values of one cycle
# ============================================================================

class SmpInputs:
    __slots__ = ("reset_n", "valid", "hold", "data", "error_valid", "errors", "test_mode")

    def __init__(self, reset_n=True, valid=False, hold=False, data=(0,) * INPUT_SAMPLES,
                 error_valid=False, errors=(0,) * TILES, test_mode=False):
        self.reset_n     = reset_n
        self.valid       = valid
        self.hold        = hold
        self.data        = tuple(data)
        self.error_valid = error_valid
        self.errors      = tuple(errors)
        self.test_mode   = test_mode


class RingInputs:
    __slots__ = ("reset_n", "frame", "data")

    def __init__(self, reset_n=True, frame=False, data=0):
        self.reset_n = reset_n
        self.frame   = frame
        self.data    = data


# ============================================================================
# nlc_top
# ============================================================================

class NlcTop:

    def __init__(self, reading=None, start=None):
        self.reading = reading or Reading()
        self.smp_inputs = SmpInputs()
        self.ring_inputs = RingInputs()
        self.test_mode = False
        self.smp_reset_port = True
        self.ring_reset_port = True
        self._power_up(start)
        self.loaded_phase = None
        self.events = []

    # ------------------------------------------------------------------------
    # Power-up state
    # ------------------------------------------------------------------------

    def _power_up(self, start):
        """Every register and memory word starts unknown. start is a seed, or
        "zeros" or "ones" for the two constant starts."""
        if start == "zeros":
            bit = lambda: False
            number = lambda bits: 0
        elif start == "ones":
            bit = lambda: True
            number = lambda bits: (1 << bits) - 1
        else:
            generator = random.Random(start)
            bit = lambda: generator.random() < 0.5
            number = lambda bits: generator.getrandbits(bits)

        sample = lambda: signed(number(8), 8)
        word = lambda: tuple(sample() for _ in range(INPUT_SAMPLES))
        outputs = lambda: tuple(sample() for _ in range(OUTPUT_SAMPLES))
        select = lambda: tuple(tuple(sample() for _ in range(ORDER2_DEPTH)) for _ in range(TILES))
        errors = lambda: tuple(signed(number(10), 10) for _ in range(TILES))
        partials = lambda: tuple(tuple(signed(number(18), 18) for _ in range(TAPS))
                                 for _ in range(TILES))
        taps = lambda: [signed(number(10), 10) for _ in range(TAPS)]

        # smp_clk domain resets
        self.smp_reset_sync    = (bit(), bit())
        self.reset_register    = bit()

        # sample path
        self.hold_port         = bit()
        self.hold_register     = bit()
        self.sample_stages     = [[word(), bit()] for _ in range(5)]     # P0 F1 T0 T1 T2
        self.output_stages     = [[outputs(), bit()] for _ in range(5)]  # T3 T4 T5 G1 P9
        self.broadcast_taps    = taps()                                  # B1
        self.tile_taps         = taps()                                  # T0 tap

        # gradient path
        self.phase             = number(2)
        self.select_register   = select()                                # W1
        self.write_pointer     = number(8)
        self.memory            = [select() for _ in range(BUFFER_WORDS)]
        self.read_data         = select()
        self.error_register    = [errors(), bit()]                       # E0
        self.fill_counter      = number(8)
        self.gradient_inputs   = [[select(), errors(), bit()] for _ in range(4)]  # D1 U0 U1 U2
        self.gradient_partials = [[partials(), bit()] for _ in range(4)]  # U3 R1 R2 R3
        self.updates           = [tuple(signed(number(26), 26) for _ in range(TAPS)), bit()]  # R4
        self.accumulators      = [signed(number(24), 24) for _ in range(TAPS)]

        # configuration in the smp_clk domain
        self.ctrl              = number(1)
        self.step              = number(4)
        self.delay             = number(8)
        self.pending           = [(number(10) if bit() else None) for _ in range(TAPS)]

        # crossings, smp_clk side
        self.smp_write_sync    = (bit(), bit())
        self.smp_write_seen    = bit()
        self.write_acknowledge = bit()
        self.smp_refresh_sync  = (bit(), bit())
        self.smp_refresh_seen  = bit()
        self.refresh_acknowledge = bit()
        self.snapshot          = (tuple(number(10) for _ in range(TAPS)),
                                  number(1), number(4), number(8), bit())

        # ring_clk domain resets and crossings
        self.ring_reset_sync   = (bit(), bit())
        self.ring_smp_reset_sync = (bit(), bit())
        self.ring_write_ack_sync = (bit(), bit())
        self.ring_refresh_ack_sync = (bit(), bit())

        # ring port registers and frame decoder
        self.ring_out_data     = number(8)
        self.ring_out_frame    = bit()
        self.position          = number(2)
        self.addressed         = bit()
        self.write_flag        = bit()
        self.address           = number(7)
        self.write_value       = number(8)
        self.read_code         = number(2)

        # ring side handshakes, copies and status
        self.write_state       = number(1)
        self.write_request     = bit()
        self.write_address     = number(7)
        self.write_data        = number(10)
        self.refresh_request   = bit()
        self.refresh_gap_count = 0
        self.ready             = bit()
        self.ctrl_copy         = number(1)
        self.step_copy         = number(4)
        self.delay_copy        = number(8)
        self.tap_copies        = [number(10) for _ in range(TAPS)]
        self.filled_copy       = bit()
        self.write_lost        = bit()
        self.write_refused     = bit()
        self.low_bytes         = [number(8) for _ in range(TAPS)]
        self.high_latches      = [number(2) for _ in range(TAPS)]

    # ------------------------------------------------------------------------
    # Port views
    # ------------------------------------------------------------------------

    @property
    def out_valid(self):
        return self.output_stages[4][1]

    @property
    def out_data(self):
        return self.output_stages[4][0]

    def taps(self):
        return [tap_of(value) for value in self.accumulators]

    def filled(self):
        return self.fill_counter > self.delay

    def smp_sync_output(self):
        return self.smp_reset_port if self.test_mode else self.smp_reset_sync[1]

    # ------------------------------------------------------------------------
    # Input changes (at the falling edges)
    # ------------------------------------------------------------------------

    def apply_smp_inputs(self, inputs):
        self.smp_inputs = inputs
        self.smp_reset_port = inputs.reset_n
        self.test_mode = inputs.test_mode
        if not inputs.reset_n:
            self.smp_reset_sync = (False, False)

    def apply_ring_inputs(self, inputs):
        self.ring_inputs = inputs
        self.ring_reset_port = inputs.reset_n
        if not inputs.reset_n:
            self.ring_reset_sync = (False, False)

    # ------------------------------------------------------------------------
    # smp_clk rising edge
    # ------------------------------------------------------------------------

    def smp_rise(self, edge):
        inputs = self.smp_inputs
        self.loaded_phase = None
        in_reset = self.reset_register
        held = self.hold_register and not in_reset
        advance = not held
        active = advance and not in_reset

        # reset synchronizer and reset register
        sync_output = self.smp_sync_output()
        if self.smp_reset_port:
            self.smp_reset_sync = (True, self.smp_reset_sync[0])
        else:
            self.smp_reset_sync = (False, False)
        self.reset_register = not sync_output

        # values before the edge
        ctrl, step, delay = self.ctrl, self.step, self.delay
        fill = self.fill_counter
        accumulators = list(self.accumulators)
        pending = list(self.pending)
        updates, update_valid = self.updates

        # write handshake
        write_request = self.smp_write_sync[1]
        take_write = not in_reset and write_request and not self.smp_write_seen
        self.smp_write_seen = write_request
        self.smp_write_sync = (self.write_request, self.smp_write_sync[0])
        if in_reset and self.reading.acknowledge_reset:
            self.write_acknowledge = False
        elif take_write:
            self.write_acknowledge = True
        elif not write_request:
            self.write_acknowledge = False

        # refresh handshake
        refresh_request = self.smp_refresh_sync[1]
        take_refresh = not in_reset and refresh_request and not self.smp_refresh_seen
        self.smp_refresh_seen = refresh_request
        self.smp_refresh_sync = (self.refresh_request, self.smp_refresh_sync[0])
        if in_reset and self.reading.acknowledge_reset:
            self.refresh_acknowledge = False
        elif take_refresh:
            self.refresh_acknowledge = True
        elif not refresh_request:
            self.refresh_acknowledge = False

        # writes from the ring
        fill_restart = False
        new_ctrl, new_step, new_delay = ctrl, step, delay
        new_pending = [None] * TAPS if active else list(pending)
        if take_write:
            address, data = self.write_address, self.write_data
            if address == ADDRESS_CTRL:
                new_ctrl = data & 1
                fill_restart = bool(new_ctrl and not ctrl)
            elif address == ADDRESS_STEP:
                new_step = data
            elif address == ADDRESS_DELAY:
                new_delay = data
                fill_restart = True
            elif ADDRESS_TAP_HIGH <= address < ADDRESS_TAP_LOW + 2 * TAPS and address & 1:
                new_pending[(address - ADDRESS_TAP_HIGH) >> 1] = signed(data, 10)
            self.events.append(("write", edge, address, data))
        if in_reset:
            new_ctrl, new_step, new_delay = RESET_CTRL, RESET_STEP, RESET_DELAY
            new_pending = [None] * TAPS

        # accumulators
        if in_reset:
            self.accumulators = [0] * TAPS
        elif active:
            for m in range(TAPS):
                if pending[m] is not None:
                    self.accumulators[m] = pending[m] << 14
                    self.events.append(("tap", edge, m, pending[m]))
                elif update_valid and ctrl:
                    self.accumulators[m] = saturate(accumulators[m] + updates[m], 24)
        self.pending = new_pending

        # fill counter
        if in_reset or held or fill_restart:
            self.fill_counter = 0
        else:
            self.fill_counter = min(fill + 1, 255)

        # refresh snapshot
        if take_refresh and self.reading.snapshot_after:
            self.snapshot = (tuple(tap_of(value) & 0x3FF for value in self.accumulators),
                             new_ctrl, new_step, new_delay, self.fill_counter > new_delay)
        elif take_refresh:
            self.snapshot = (tuple(tap_of(value) & 0x3FF for value in accumulators),
                             ctrl, step, delay, fill > delay)

        self.ctrl, self.step, self.delay = new_ctrl, new_step, new_delay

        # hold registers
        self.hold_register = self.hold_port and not in_reset
        self.hold_port = inputs.hold and not in_reset

        if held:
            self.output_stages[4] = [self.output_stages[4][0], False]
            if not ctrl:
                self._drop_gradients()
            return

        # gradient path
        error_values, error_valid = self.error_register
        if active and ctrl:
            read_address = (self.write_pointer - delay + 2) & (BUFFER_WORDS - 1)
            read_data = self.memory[read_address]
        else:
            read_data = self.read_data
        if active:
            self.memory[self.write_pointer] = self.select_register
            self.write_pointer = (self.write_pointer + 1) & (BUFFER_WORDS - 1)
        elif in_reset:
            self.write_pointer = 0

        lane_valid = error_valid and bool(ctrl) and fill > delay and not in_reset
        self.updates = [tuple(update_step(gradient, step)
                              for gradient in reduce_gradients(self.gradient_partials[3][0])),
                        self.gradient_partials[3][1] and not in_reset]
        for stage in (3, 2, 1):
            self.gradient_partials[stage] = [self.gradient_partials[stage - 1][0],
                                             self.gradient_partials[stage - 1][1] and not in_reset]
        last = self.gradient_inputs[3]
        self.gradient_partials[0] = [partial_gradients(last[0], last[1]), last[2] and not in_reset]
        for stage in (3, 2, 1):
            previous = self.gradient_inputs[stage - 1]
            self.gradient_inputs[stage] = [previous[0], previous[1], previous[2] and not in_reset]
        self.gradient_inputs[0] = [self.read_data, error_values, lane_valid]
        self.read_data = read_data
        if not ctrl:
            self._drop_gradients()
        self.error_register = [inputs.errors, inputs.error_valid and not in_reset]

        port_word, port_valid = self.sample_stages[0]
        self.select_register = gradient_select(port_word, self.phase)
        if in_reset:
            self.phase = 0
        elif port_valid:
            self.phase = (self.phase + 1) & 3

        # tap broadcast
        tile_taps = self.tile_taps
        self.tile_taps = self.broadcast_taps
        self.broadcast_taps = [tap_of(value) for value in accumulators]

        # sample path
        for stage in (4, 3, 2, 1):
            previous = self.output_stages[stage - 1]
            self.output_stages[stage] = [previous[0], previous[1] and not in_reset]
        last = self.sample_stages[4]
        self.output_stages[0] = [correct_word(last[0], tile_taps), last[1] and not in_reset]
        for stage in (4, 3, 2, 1):
            previous = self.sample_stages[stage - 1]
            self.sample_stages[stage] = [previous[0], previous[1] and not in_reset]
        self.sample_stages[0] = [inputs.data, inputs.valid and not in_reset]
        if active:
            self.loaded_phase = self.phase

    def _drop_gradients(self):
        """With CTRL.ADAPT 0 every gradient valid from D1 to R4 loads 0. The
        tile lanes keep theirs, and R1 drops what they deliver, which looks
        the same at the accumulators."""
        for stage in self.gradient_inputs:
            stage[2] = False
        for stage in self.gradient_partials:
            stage[1] = False
        self.updates[1] = False

    # ------------------------------------------------------------------------
    # ring_clk rising edge
    # ------------------------------------------------------------------------

    def ring_rise(self, edge):
        reading = self.reading
        inputs = self.ring_inputs

        # reset synchronizer
        if self.test_mode:
            in_reset = not self.ring_reset_port
        else:
            in_reset = not self.ring_reset_sync[1]
        if self.ring_reset_port:
            self.ring_reset_sync = (True, self.ring_reset_sync[0])
        else:
            self.ring_reset_sync = (False, False)

        # crossings into ring_clk
        smp_reset_seen = self.ring_smp_reset_sync[1]
        self.ring_smp_reset_sync = (not self.smp_sync_output(), self.ring_smp_reset_sync[0])
        write_ack = self.ring_write_ack_sync[1]
        self.ring_write_ack_sync = (self.write_acknowledge, self.ring_write_ack_sync[0])
        refresh_ack = self.ring_refresh_ack_sync[1]
        self.ring_refresh_ack_sync = (self.refresh_acknowledge, self.ring_refresh_ack_sync[0])

        if in_reset:
            self.ring_out_data = 0
            self.ring_out_frame = False
            self.position = 0
            self.addressed = False
            self.write_state = IDLE
            self.write_request = False
            self.refresh_request = False
            self.refresh_gap_count = 0
            self.ready = False
            self.write_lost = False
            self.write_refused = False
            self.low_bytes = [0] * TAPS
            self.high_latches = [0] * TAPS
            return

        # values before the edge
        ready = self.ready
        busy = self.write_state != IDLE
        copies = (self.ctrl_copy, self.step_copy, self.delay_copy, list(self.tap_copies),
                  self.filled_copy, self.write_lost, self.write_refused)

        # frame decoder
        actions = []
        data = inputs.data
        if inputs.frame:
            out = (data - 1) & 0xFF
            self.position = 1
            self.addressed = data == 0
        elif self.position == 1:
            out = data
            self.write_flag = bool(data >> 7)
            self.address = data & 0x7F
            self.position = 2
        elif self.position == 2:
            out = data
            self.write_value = data
            self.position = 3
            if self.addressed and not self.write_flag:
                self.read_code, out = self._read(self.address, ready, copies, smp_reset_seen)
                self.events.append(("read", edge, self.address, out, self.read_code))
        elif self.position == 3:
            out = data
            self.position = 0
            if self.addressed and data & 0x80:
                if self.write_flag:
                    code = self._write(self.address, self.write_value, ready, busy,
                                       smp_reset_seen, actions)
                    self.events.append(("ring_write", edge, self.address, self.write_value, code))
                else:
                    code = self.read_code
                out = 0x80 | code
        else:
            out = data
        self.ring_out_data = out
        self.ring_out_frame = inputs.frame

        # write handshake
        if self.write_state == REQUEST:
            if smp_reset_seen:
                self.write_lost = True
                self.write_state = WAIT_LOW
                self.write_request = False
                self.events.append(("lost", edge))
            elif write_ack:
                self.write_state = WAIT_LOW
                self.write_request = False
        elif self.write_state == WAIT_LOW:
            if not write_ack:
                self.write_state = IDLE

        # refresh handshake
        if self.refresh_request:
            if smp_reset_seen:
                self.refresh_request = False
            elif refresh_ack:
                taps, ctrl, step, delay, filled = self.snapshot
                self.tap_copies = list(taps)
                self.filled_copy = filled
                if not ready:
                    self.ctrl_copy, self.step_copy, self.delay_copy = ctrl, step, delay
                self.ready = True
                self.refresh_request = False
                self.refresh_gap_count = reading.refresh_gap
                self.events.append(("refresh", edge))
        elif not refresh_ack and not smp_reset_seen:
            if self.refresh_gap_count > 0:
                self.refresh_gap_count -= 1
            else:
                self.refresh_request = True

        # the smp_clk domain in reset
        if smp_reset_seen:
            self.ctrl_copy, self.step_copy, self.delay_copy = RESET_CTRL, RESET_STEP, RESET_DELAY
            self.tap_copies = [0] * TAPS
            self.filled_copy = False

        # accepted writes
        for action in actions:
            kind = action[0]
            if kind == "refused":
                self.write_refused = True
            elif kind == "clear":
                if action[1] & 2:
                    self.write_lost = False
                if action[1] & 4:
                    self.write_refused = False
            elif kind == "low":
                self.low_bytes[action[1]] = action[2]
            elif kind == "start":
                address, value = action[1], action[2]
                if address == ADDRESS_CTRL:
                    self.ctrl_copy = value
                elif address == ADDRESS_STEP:
                    self.step_copy = value
                elif address == ADDRESS_DELAY:
                    self.delay_copy = value
                self.write_address = address
                self.write_data = value
                self.write_request = True
                self.write_state = REQUEST

    def _read(self, address, ready, copies, smp_reset_seen):
        ctrl, step, delay, taps, filled, lost, refused = copies
        if not register_mapped(address):
            return CODE_NO_REGISTER, 0
        if not ready:
            return CODE_REFUSED, 0
        if address == ADDRESS_CTRL:
            return CODE_OK, ctrl
        if address == ADDRESS_STEP:
            return CODE_OK, step
        if address == ADDRESS_DELAY:
            return CODE_OK, delay
        if address == ADDRESS_STATUS:
            return CODE_OK, (filled << 3) | (refused << 2) | (lost << 1) | int(smp_reset_seen)
        tap = (address - ADDRESS_TAP_LOW) >> 1
        if address & 1:
            latch = self.high_latches[tap]
            return CODE_OK, (0xFC | latch) if latch & 2 else latch
        self.high_latches[tap] = (taps[tap] >> 8) & 3
        return CODE_OK, taps[tap] & 0xFF

    def _write(self, address, value, ready, busy, smp_reset_seen, actions):
        if not register_mapped(address):
            return CODE_NO_REGISTER
        if busy or smp_reset_seen or not ready:
            actions.append(("refused",))
            return CODE_REFUSED
        if address == ADDRESS_STATUS:
            actions.append(("clear", value))
        elif address >= ADDRESS_TAP_LOW and not address & 1:
            actions.append(("low", (address - ADDRESS_TAP_LOW) >> 1, value))
        elif address >= ADDRESS_TAP_HIGH:
            tap = (address - ADDRESS_TAP_HIGH) >> 1
            actions.append(("start", address, ((value & 3) << 8) | self.low_bytes[tap]))
        else:
            actions.append(("start", address, clamp_write(address, value)))
        return CODE_OK


# ============================================================================
# Two-clock simulation
# ============================================================================

def smp_rise_time(edge):
    return SMP_FIRST_RISE + SMP_PERIOD * edge


def smp_input_time(edge):
    return 0 if edge == 0 else smp_rise_time(edge - 1) + SMP_PERIOD // 2


def ring_rise_time(edge, phase):
    return phase + RING_PERIOD * edge


def ring_input_time(edge, phase):
    return 0 if edge == 0 else ring_rise_time(edge - 1, phase) + RING_PERIOD // 2


def ring_phase_units(phase_ps):
    return 10 * phase_ps + RING_OFFSET


def simulate(model, smp_cycles, ring_cycles, phase, smp_source, ring_source,
             smp_observer=None, ring_observer=None):
    """Runs both clocks in time order. smp_source(edge, model) and
    ring_source(edge, model) give the inputs presented before each edge, and
    the observers see the model after each edge."""
    events = []
    for edge in range(smp_cycles):
        events.append((smp_input_time(edge), 0, edge))
        events.append((smp_rise_time(edge), 1, edge))
    for edge in range(ring_cycles):
        events.append((ring_input_time(edge, phase), 2, edge))
        events.append((ring_rise_time(edge, phase), 3, edge))
    events.sort()
    for time, kind, edge in events:
        if kind == 0:
            model.apply_smp_inputs(smp_source(edge, model))
        elif kind == 1:
            model.smp_rise(edge)
            if smp_observer:
                smp_observer(edge, model)
        elif kind == 2:
            model.apply_ring_inputs(ring_source(edge, model))
        else:
            model.ring_rise(edge)
            if ring_observer:
                ring_observer(edge, model)
