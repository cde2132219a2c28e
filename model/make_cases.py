#!/usr/bin/env python3
# ============================================================================
# make_cases.py : testbench vectors for nlc_top from the reference model
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from nlc_model import (ADDRESS_CTRL, ADDRESS_DELAY, ADDRESS_STATUS, ADDRESS_STEP,
                       ADDRESS_TAP_HIGH, ADDRESS_TAP_LOW, ALTERNATIVE_READINGS, DESIGN_DEPTH,
                       INPUT_SAMPLES, ORDER2_DEPTH, OUTPUT_SAMPLES, RING_PERIOD, SMP_FIRST_RISE,
                       SMP_PERIOD, TAPS, TILES, NlcTop, RingInputs, SmpInputs, XorShift32,
                       correct_word, corrected_sample, pack, ring_phase_units, ring_rise_time,
                       simulate, smp_input_time, smp_rise_time)

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
REPLAY_STARTS   = [2, 3, 4, "zeros", "ones"]

# smp_clk line flags
FLAG_RESET_N     = 1 << 0
FLAG_VALID       = 1 << 1
FLAG_HOLD        = 1 << 2
FLAG_ERROR_VALID = 1 << 3
FLAG_DATA_PRNG   = 1 << 4
FLAG_DATA_HALF   = 1 << 5
FLAG_ERROR_PRNG  = 1 << 6
FLAG_TEST_MODE   = 1 << 7
FLAG_COMPARE     = 1 << 8
FLAG_OUT_VALID   = 1 << 9
FLAG_WINDOW_ALL  = 1 << 10
FLAG_WINDOW_ONCE = 1 << 11
FLAG_THROUGHPUT  = 1 << 12
FLAG_MARKER      = 1 << 13

# ring_clk line flags
RING_RESET_N     = 1 << 0
RING_FRAME       = 1 << 1
RING_COMPARE     = 1 << 2
RING_OUT_FRAME   = 1 << 3


class CaseError(Exception):
    pass


# ============================================================================
# Plan of one cycle
# ============================================================================

class SmpPlan:
    __slots__ = ("reset_n", "valid", "hold", "test_mode", "data", "half", "errors",
                 "error_valid", "flags")

    def __init__(self):
        self.reset_n     = True
        self.valid       = True
        self.hold        = False
        self.test_mode   = False
        self.data        = "prng"      # "prng" or a tuple of INPUT_SAMPLES samples
        self.half        = True
        self.errors      = "loop"      # "loop", "prng", "zero" or a tuple of 8 errors
        self.error_valid = False
        self.flags       = 0


# ============================================================================
# Case
# ============================================================================

class Case:

    def __init__(self, name, seed, ring_phase_ps, smp_cycles, target_taps=None):
        self.name = name
        self.seed = seed
        self.phase = ring_phase_units(ring_phase_ps)
        self.smp_cycles = smp_cycles
        end = smp_rise_time(smp_cycles - 1)
        self.ring_cycles = (end - self.phase) // RING_PERIOD + 1
        self.smp = [SmpPlan() for _ in range(smp_cycles)]
        self.ring = [[True, False, 0] for _ in range(self.ring_cycles)]
        self.ring_used = [False] * self.ring_cycles
        self.target_taps = target_taps or tap_set((48, -30, 20, -12), (-36, 24))
        self.random = random.Random(seed)
        self.windows = []
        self.notes = []

    # ------------------------------------------------------------------------
    # Time conversion
    # ------------------------------------------------------------------------

    def ring_time(self, edge):
        return ring_rise_time(edge, self.phase)

    def ring_after_smp(self, smp_edge):
        """First ring_clk edge after smp_clk edge smp_edge."""
        time = smp_rise_time(smp_edge)
        return max(0, (time - self.phase) // RING_PERIOD + 1)

    def smp_after_ring(self, ring_edge):
        """First smp_clk edge after ring_clk edge ring_edge."""
        time = self.ring_time(ring_edge)
        return max(0, (time - SMP_FIRST_RISE) // SMP_PERIOD + 1)

    # ------------------------------------------------------------------------
    # smp_clk stimulus
    # ------------------------------------------------------------------------

    def set_smp(self, start, stop, **fields):
        for edge in range(max(start, 0), min(stop, self.smp_cycles)):
            for name, value in fields.items():
                setattr(self.smp[edge], name, value)

    def flag_smp(self, start, stop, flag):
        for edge in range(max(start, 0), min(stop, self.smp_cycles)):
            self.smp[edge].flags |= flag

    def random_smp(self, start, stop, hold=0.1, valid=0.7):
        for edge in range(start, stop):
            plan = self.smp[edge]
            plan.valid = self.random.random() < valid
            plan.hold = self.random.random() < hold
            plan.half = False
            plan.errors = "prng"
            plan.error_valid = self.random.random() < 0.5

    def reset_smp(self, start, length=16):
        self.set_smp(start, start + length, reset_n=False)
        return start + length

    def hold(self, start, length):
        self.set_smp(start, start + length, hold=True)

    # ------------------------------------------------------------------------
    # ring_clk stimulus
    # ------------------------------------------------------------------------

    def reset_ring(self, start, length=4):
        for edge in range(start, start + length):
            self.ring[edge][0] = False
        return start + length

    def random_ring(self, start, stop, frames=0.15):
        edge = start
        while edge < stop:
            if self.random.random() < frames and edge + 4 <= stop:
                for index in range(4):
                    self.ring[edge + index][1:] = [index == 0, self.random.randrange(256)]
                edge += 4
            else:
                self.ring[edge][1:] = [False, self.random.randrange(256)]
                edge += 1

    def idle_bytes(self, start, stop):
        for edge in range(start, stop):
            if not self.ring_used[edge]:
                self.ring[edge][1:] = [False, self.random.randrange(256)]

    def frame(self, start, hop, address_byte, data, marker=0x80):
        for index, value in enumerate((hop, address_byte, data, marker)):
            edge = start + index
            if edge >= self.ring_cycles:
                raise CaseError(f"{self.name}: frame at ring edge {start} runs past the end")
            if self.ring_used[edge]:
                raise CaseError(f"{self.name}: frames overlap at ring edge {edge}")
            self.ring_used[edge] = True
            self.ring[edge][1:] = [index == 0, value]
        return start + 3

    def write(self, byte3, address, data, hop=0):
        return self.frame(byte3 - 3, hop, 0x80 | address, data & 0xFF)

    def read(self, byte3, address, hop=0):
        return self.frame(byte3 - 3, hop, address, 0x00)

    def tap_write(self, byte3, tap, value):
        """Low byte at byte3 - 4, high byte at byte3."""
        value &= 0x3FF
        self.write(byte3 - 4, ADDRESS_TAP_LOW + 2 * tap, value & 0xFF)
        self.write(byte3, ADDRESS_TAP_HIGH + 2 * tap, value >> 8)
        return byte3

    def tap_read(self, byte3, tap):
        self.read(byte3, ADDRESS_TAP_LOW + 2 * tap)
        self.read(byte3 + 4, ADDRESS_TAP_HIGH + 2 * tap)
        return byte3 + 4

    def configure(self, byte3, step=None, delay=None, taps=None, ctrl=None, spacing=12):
        """Handshake writes at the least spacing, taps with their low bytes between."""
        edge = byte3
        if step is not None:
            self.write(edge, ADDRESS_STEP, step)
            edge += spacing
        if delay is not None:
            self.write(edge, ADDRESS_DELAY, delay)
            edge += spacing
        if taps is not None:
            for tap, value in enumerate(taps):
                if value is None:
                    continue
                self.tap_write(edge + 4, tap, value)
                edge += 4 + spacing
        if ctrl is not None:
            self.write(edge, ADDRESS_CTRL, ctrl)
            edge += spacing
        return edge

    def trim(self, ring_edge):
        """Ends the case a little after ring edge ring_edge."""
        smp_cycles = self.smp_after_ring(ring_edge) + 40
        if smp_cycles > self.smp_cycles:
            raise CaseError(f"{self.name}: needs {smp_cycles} smp cycles")
        self.smp_cycles = smp_cycles
        self.smp = self.smp[:smp_cycles]
        end = smp_rise_time(smp_cycles - 1)
        self.ring_cycles = (end - self.phase) // RING_PERIOD + 1
        self.ring = self.ring[:self.ring_cycles]
        self.ring_used = self.ring_used[:self.ring_cycles]

    # ------------------------------------------------------------------------
    # Simulation
    # ------------------------------------------------------------------------

    def run(self):
        prng = XorShift32(self.seed)
        self.words = []
        self.loaded = {}
        self.smp_inputs = []
        self.smp_lines = []
        self.expected = []
        model = NlcTop(start=1)

        def smp_source(edge, model):
            plan = self.smp[edge]
            if plan.data == "prng":
                word = prng.input_word(plan.half)
            else:
                word = tuple(plan.data)
            error_valid = plan.error_valid
            if plan.errors == "prng":
                errors = prng.error_word()
            elif plan.errors == "zero":
                errors = (0,) * TILES
            elif plan.errors == "loop":
                error_valid, errors = self.loop_errors(edge, model)
            else:
                errors = tuple(plan.errors)
            inputs = SmpInputs(reset_n=plan.reset_n, valid=plan.valid, hold=plan.hold, data=word,
                               error_valid=error_valid, errors=errors, test_mode=plan.test_mode)
            self.words.append(word)
            self.smp_inputs.append(inputs)
            return inputs

        def smp_observer(edge, model):
            if model.loaded_phase is not None and self.smp_inputs[edge].valid:
                self.loaded[edge] = model.loaded_phase
            self.expected.append((model.out_valid, model.out_data, tuple(model.taps())))

        self.ring_inputs = [RingInputs(reset_n=reset_n, frame=frame, data=data)
                            for reset_n, frame, data in self.ring]
        self.ring_expected = []
        simulate(model, self.smp_cycles, self.ring_cycles, self.phase, smp_source,
                 lambda edge, model: self.ring_inputs[edge], smp_observer,
                 lambda edge, model: self.ring_expected.append((model.ring_out_frame,
                                                                model.ring_out_data)))
        self.events = model.events
        self.model = model
        self._compare_windows()

    def loop_errors(self, edge, model):
        """The equalizer's error for the word presented DELAY cycles earlier."""
        source = edge - model.delay
        phase = self.loaded.get(source)
        if phase is None:
            return False, (0,) * TILES
        word = self.words[source]
        taps = model.taps()
        errors = []
        for tile in range(TILES):
            index = 4 * tile + phase
            window = word[index:index + ORDER2_DEPTH]
            errors.append(corrected_sample(window, self.target_taps) - corrected_sample(window, taps))
        return True, tuple(errors)

    def _compare_windows(self):
        first_low = next(edge for edge in range(self.smp_cycles) if not self.smp[edge].reset_n)
        self.smp_compare_from = next(edge for edge in range(first_low, self.smp_cycles)
                                     if self.smp[edge].reset_n)
        self.ring_compare_from = next(edge for edge in range(self.ring_cycles) if not self.ring[edge][0])

    def replay(self, reading=None, start=1):
        model = NlcTop(reading=reading, start=start)
        smp_outputs, ring_outputs = [], []
        simulate(model, self.smp_cycles, self.ring_cycles, self.phase,
                 lambda edge, model: self.smp_inputs[edge],
                 lambda edge, model: self.ring_inputs[edge],
                 lambda edge, model: smp_outputs.append((model.out_valid, model.out_data)),
                 lambda edge, model: ring_outputs.append((model.ring_out_frame, model.ring_out_data)))
        return smp_outputs, ring_outputs

    def check_replays(self):
        """Replays from other power-up states and under other readings."""
        problems = []
        trials = [("start " + str(start), None, start) for start in REPLAY_STARTS]
        trials += [("reading " + repr(reading), reading, 1) for reading in ALTERNATIVE_READINGS]
        for label, reading, start in trials:
            smp_outputs, ring_outputs = self.replay(reading, start)
            for edge in range(self.smp_compare_from, self.smp_cycles):
                if smp_outputs[edge] != self.expected[edge][:2]:
                    problems.append(f"{label}: smp edge {edge} differs")
                    break
            for edge in range(self.ring_compare_from, self.ring_cycles):
                expected = self.ring_expected[edge]
                got = ring_outputs[edge]
                if got != expected:
                    problems.append(f"{label}: ring edge {edge} differs "
                                    f"({expected[1]:02x} against {got[1]:02x})")
                    break
        if problems:
            raise CaseError(f"{self.name}: " + "; ".join(problems))

    # ------------------------------------------------------------------------
    # Vector files
    # ------------------------------------------------------------------------

    def write_files(self, directory):
        smp_path = os.path.join(directory, f"{self.name}_smp.txt")
        ring_path = os.path.join(directory, f"{self.name}_ring.txt")
        depth = "" if ORDER2_DEPTH == DESIGN_DEPTH else f" at ORDER2_DEPTH {ORDER2_DEPTH}"
        with open(smp_path, "w") as handle:
            handle.write(f"# nlc_top smp_clk vectors, case {self.name}{depth}, "
                         f"generated by model/make_cases.py\n")
            handle.write(f"P 941 {self.phase} {self.seed:08x} {self.smp_cycles}\n")
            for edge in range(self.smp_cycles):
                plan = self.smp[edge]
                inputs = self.smp_inputs[edge]
                flags = plan.flags
                flags |= FLAG_RESET_N if inputs.reset_n else 0
                flags |= FLAG_VALID if inputs.valid else 0
                flags |= FLAG_HOLD if inputs.hold else 0
                flags |= FLAG_ERROR_VALID if inputs.error_valid else 0
                flags |= FLAG_TEST_MODE if inputs.test_mode else 0
                if plan.data == "prng":
                    flags |= FLAG_DATA_PRNG | (FLAG_DATA_HALF if plan.half else 0)
                    data = "0"
                else:
                    data = f"{pack(inputs.data, 8):x}"
                if plan.errors == "prng":
                    flags |= FLAG_ERROR_PRNG
                    errors = "0"
                else:
                    errors = f"{pack(inputs.errors, 10):x}"
                out_valid, out_data, _ = self.expected[edge]
                if edge >= self.smp_compare_from:
                    flags |= FLAG_COMPARE | (FLAG_OUT_VALID if out_valid else 0)
                    out = f"{pack(out_data, 8):x}"
                else:
                    out = "0"
                handle.write(f"{flags:x} {errors} {data} {out}\n")
        with open(ring_path, "w") as handle:
            handle.write(f"# nlc_top ring_clk vectors, case {self.name}{depth}, "
                         f"generated by model/make_cases.py\n")
            handle.write(f"R {self.ring_cycles}\n")
            for edge in range(self.ring_cycles):
                reset_n, frame, data = self.ring[edge]
                flags = (RING_RESET_N if reset_n else 0) | (RING_FRAME if frame else 0)
                out_frame, out_data = self.ring_expected[edge]
                mask = 0
                if edge >= self.ring_compare_from:
                    flags |= RING_COMPARE | (RING_OUT_FRAME if out_frame else 0)
                    mask = 0xFF
                else:
                    out_data = 0
                handle.write(f"{flags:x} {data:02x} {out_data:02x} {mask:02x}\n")

    # ------------------------------------------------------------------------
    # Checks on the expected values
    # ------------------------------------------------------------------------

    def ring_log(self, kind):
        return [event for event in self.events if event[0] == kind]

    def expect(self, condition, message):
        if not condition:
            raise CaseError(f"{self.name}: {message}")

    def accepted_writes(self):
        return [event for event in self.ring_log("ring_write") if event[4] == 1]

    def reads(self, address=None):
        return [event for event in self.ring_log("read") if address is None or event[2] == address]

    def read_value(self, byte3):
        """Data byte of the read whose byte 3 arrives at ring edge byte3."""
        for event in self.ring_log("read"):
            if event[1] == byte3 - 1:
                return event[3], event[4]
        raise CaseError(f"{self.name}: no read with byte 3 at ring edge {byte3}")

    def write_code(self, byte3):
        for event in self.ring_log("ring_write"):
            if event[1] == byte3:
                return event[4]
        raise CaseError(f"{self.name}: no write with byte 3 at ring edge {byte3}")

    def check_windows(self):
        """Every window of one constant input word shows one change of taps."""
        for start, stop, kind in self.windows:
            words = [self.expected[edge][1] for edge in range(start, stop)]
            changes = [index for index in range(1, len(words)) if words[index] != words[index - 1]]
            if kind == FLAG_WINDOW_ALL:
                self.expect(len(changes) == 1, f"window {start}: {len(changes)} changes")
                before, after = words[changes[0] - 1], words[changes[0]]
                self.expect(all(a != b for a, b in zip(before, after)),
                            f"window {start}: not all 32 outputs change")
            else:
                self.expect(len(changes) <= 1, f"window {start}: {len(changes)} changes")

    def summary(self):
        codes = {}
        for event in self.ring_log("ring_write"):
            codes[event[4]] = codes.get(event[4], 0) + 1
        return (f"{self.name:<13} smp {self.smp_cycles:5d}  ring {self.ring_cycles:4d}  "
                f"writes ok/refused/none {codes.get(1, 0)}/{codes.get(2, 0)}/{codes.get(3, 0)}  "
                f"reads {len(self.reads())}  taken {len(self.ring_log('write'))}")


# ============================================================================
# Shared pieces of the cases
# ============================================================================

def tap_set(second, third):
    """Taps in register order from second-order values for k = 0 to 3 (the
    deepest accepted depth) and the two third-order values."""
    if len(second) < ORDER2_DEPTH or len(third) != 2:
        raise CaseError(f"tap set {second} {third} does not fit ORDER2_DEPTH {ORDER2_DEPTH}")
    return tuple(second[:ORDER2_DEPTH]) + tuple(third)


def constant_word(case, low, high):
    return tuple(case.random.choice((-1, 1)) * case.random.randint(low, high)
                 for _ in range(INPUT_SAMPLES))


def start_up(case, smp_start=40, pre_hold=0.1):
    """Random traffic from power-up, then both resets at their least lengths."""
    case.random_smp(0, smp_start, hold=pre_hold)
    ring_start = case.ring_after_smp(smp_start)
    case.random_ring(0, ring_start)
    smp_release = case.reset_smp(smp_start)
    ring_release = case.reset_ring(ring_start)
    ready = max(ring_release + 30, case.ring_after_smp(smp_release) + 30)
    return smp_release, ready


# ============================================================================
# Cases
# ============================================================================

def case_workload():
    case = Case("workload", 0x5EED0001, 2345, 3000)
    smp_release, ready = start_up(case)
    case.set_smp(smp_release, case.smp_cycles, valid=True, errors="loop")
    initial = tap_set((16, -8, 8, -4), (-12, 6))
    edge = case.configure(ready, step=5, delay=150, taps=initial, ctrl=1)

    # passing frames and register reads while the taps adapt
    for offset in range(20):
        case.frame(edge + 8 * offset, 1 + offset % 15, case.random.randrange(256),
                   case.random.randrange(256))
    edge += 8 * 20
    for address in (ADDRESS_CTRL, ADDRESS_STEP, ADDRESS_DELAY, ADDRESS_STATUS):
        case.read(edge, address)
        edge += 4

    # latency marker: a word of zeros corrects to zeros whatever the taps
    marker = case.smp_cycles // 2
    case.set_smp(marker, marker + 1, data=(0,) * INPUT_SAMPLES)
    case.flag_smp(marker, marker + 1, FLAG_MARKER)
    throughput_start = smp_release + 40
    case.flag_smp(throughput_start, case.smp_cycles - 1, FLAG_THROUGHPUT)

    # adaptation off, then read back the settled taps
    stop = case.ring_cycles - 100
    case.write(stop, ADDRESS_CTRL, 0)
    edge = stop + 30
    for tap in range(TAPS):
        edge = case.tap_read(edge, tap) + 4
    case.read(edge, ADDRESS_STATUS)
    case.idle_bytes(ready, case.ring_cycles)
    case.run()

    case.expect(case.expected[marker + 9][1] == (0,) * OUTPUT_SAMPLES, "marker not at latency 10")
    taps = case.expected[-1][2]
    case.expect(taps != initial, "taps did not adapt")
    case.notes.append(f"taps after adaptation {taps}, target {case.target_taps}")
    return case


def case_tap_update():
    case = Case("tap_update", 0x5EED0002, 3110, 3000)
    smp_release, ready = start_up(case)
    case.set_smp(smp_release, case.smp_cycles, valid=True, errors="zero")
    taps = list(tap_set((100, -80, 60, 30), (-50, 40)))
    edge = case.configure(ready, taps=taps)

    def window(high_edge, kind, changes):
        """Constant input word around one tap write, outputs watched."""
        take = case.smp_after_ring(high_edge)
        first, last = take - 60, take + 60
        for attempt in range(600):
            low = (60, 40, 25)[attempt % 3]
            word = constant_word(case, low, low + 50)
            if changes(word):
                break
        else:
            raise CaseError(f"no input word for the window at ring edge {high_edge}")
        case.set_smp(first, last, data=word)
        case.flag_smp(first + 9, last + 9, kind)
        case.windows.append((first + 9, last + 9, kind))

    updates = tap_set((-300, 250, -260, 200), (380, -420))
    for tap, value in enumerate(updates):
        edge += 40
        old = list(taps)
        new = list(taps)
        new[tap] = value

        def all_change(word, old=old, new=new):
            before, after = correct_word(word, old), correct_word(word, new)
            return all(a != b for a, b in zip(before, after))

        window(edge, FLAG_WINDOW_ALL, all_change)
        case.tap_write(edge, tap, value)
        taps = new
        edge += 12

    # torn update 0x0FF to 0x100
    edge += 40
    case.tap_write(edge, 2, 0x0FF)
    taps[2] = 0x0FF
    edge += 40
    low_read = case.tap_read(edge, 2) - 4
    edge += 20
    old = list(taps)

    def torn_visible(word):
        values = {value: correct_word(word, old[:2] + [value] + old[3:])
                  for value in (0x0FF, 0x100, 0x000, 0x1FF)}
        return (values[0x000] not in (values[0x0FF], values[0x100])
                and values[0x1FF] not in (values[0x0FF], values[0x100]))

    window(edge, FLAG_WINDOW_ONCE, torn_visible)
    case.tap_write(edge, 2, 0x100)
    taps[2] = 0x100
    edge += 40
    torn_read = case.tap_read(edge, 2) - 4

    # a low-byte read latches the high bits for the high-byte read
    edge += 20
    case.read(edge, ADDRESS_TAP_LOW + 2 * 2)
    latch_read = edge
    edge += 12
    case.tap_write(edge, 2, -300)
    edge += 40
    case.read(edge, ADDRESS_TAP_HIGH + 2 * 2)
    latched_high = edge
    edge += 8
    negative_read = case.tap_read(edge, 2) - 4
    case.idle_bytes(ready, case.ring_cycles)
    case.run()
    case.check_windows()

    case.expect(case.read_value(low_read) == (0xFF, 1), "0x0FF low byte")
    case.expect(case.read_value(low_read + 4) == (0x00, 1), "0x0FF high byte")
    case.expect(case.read_value(torn_read) == (0x00, 1), "0x100 low byte")
    case.expect(case.read_value(torn_read + 4) == (0x01, 1), "0x100 high byte")
    case.expect(case.read_value(latch_read) == (0x00, 1), "latching read")
    case.expect(case.read_value(latched_high) == (0x01, 1), "latched high bits")
    case.expect(case.read_value(negative_read) == (0xD4, 1), "-300 low byte")
    case.expect(case.read_value(negative_read + 4) == (0xFE, 1), "-300 high byte")
    return case


def case_hold():
    case = Case("hold", 0x5EED0003, 2777, 6000)
    smp_release, ready = start_up(case)
    case.set_smp(smp_release, case.smp_cycles, valid=True, errors="loop")
    edge = case.configure(ready, step=5, delay=120, taps=tap_set((16, -8, 8, -4), (-12, 6)), ctrl=1)

    # holds of one and many cycles at DELAY 120
    cycle = case.smp_after_ring(edge) + 140
    for length in (1, 2, 3, 7, 40):
        case.hold(cycle, length)
        cycle += 170 + length
    case.hold(cycle, 1)
    case.hold(cycle + 2, 1)
    cycle += 170

    # the same at DELAY 250, with gaps in in_valid
    edge = case.ring_after_smp(cycle)
    case.write(edge, ADDRESS_DELAY, 250)
    cycle = case.smp_after_ring(edge) + 270
    for length in (1, 4, 30, 90):
        case.hold(cycle, length)
        for gap in range(cycle + 50, cycle + 80, 7):
            case.set_smp(gap, gap + 2, valid=False)
        cycle += 290 + length

    # adaptation off, then the taps read back
    edge = case.ring_after_smp(cycle)
    case.write(edge, ADDRESS_CTRL, 0)
    edge += 30
    for tap in range(TAPS):
        edge = case.tap_read(edge, tap) + 4
    case.read(edge, ADDRESS_STATUS)
    case.trim(edge + 10)
    case.idle_bytes(ready, case.ring_cycles)
    case.run()
    return case


def case_hold_writes():
    case = Case("hold_writes", 0x5EED000B, 3333, 6000)
    smp_release, ready = start_up(case)
    case.set_smp(smp_release, case.smp_cycles, valid=True, errors="loop")
    edge = case.configure(ready, step=5, delay=250, taps=tap_set((16, -8, 8, -4), (-12, 6)), ctrl=1)
    holds = []

    # writes to tap 0 and tap 1 at the least spacing and a STEP write, all in one hold
    cycle = case.smp_after_ring(edge) + 300
    case.hold(cycle, 175)
    holds.append((cycle, 175, [(0, 200), (1, -150)]))
    edge = case.ring_after_smp(cycle + 4)
    case.tap_write(edge + 4, 0, 200)
    case.tap_write(edge + 20, 1, -150)
    case.write(edge + 32, ADDRESS_STEP, 6)
    case.expect(case.smp_after_ring(edge + 32) + 8 < cycle + 175, "first hold too short")

    # two writes to tap 3 in one hold, the second replacing the first
    cycle += 175 + 300
    case.hold(cycle, 120)
    holds.append((cycle, 120, [(3, 90)]))
    edge = case.ring_after_smp(cycle + 4)
    case.tap_write(edge + 4, 3, -90)
    case.tap_write(edge + 20, 3, 90)
    case.expect(case.smp_after_ring(edge + 20) + 8 < cycle + 120, "second hold too short")

    # adaptation off, then the taps read back
    edge = case.ring_after_smp(cycle + 120 + 300)
    case.write(edge, ADDRESS_CTRL, 0)
    edge += 30
    for tap in range(TAPS):
        edge = case.tap_read(edge, tap) + 4
    case.trim(edge + 10)
    case.idle_bytes(ready, case.ring_cycles)
    case.run()

    # the writes land together at the first edge after each hold
    for start, length, writes in holds:
        first_free = start + length + 2
        applied = [(event[1], event[2], event[3]) for event in case.events
                   if event[0] == "tap" and start < event[1] <= first_free]
        expected = [(first_free, tap, value) for tap, value in writes]
        case.expect(applied == expected, f"hold at {start}: taps applied {applied}, expected {expected}")
    return case


def case_reset_smp():
    case = Case("reset_smp", 0x5EED0004, 1234, 6000)
    smp_release, ready = start_up(case)
    case.set_smp(smp_release, case.smp_cycles, errors="loop")
    for cycle in range(smp_release, case.smp_cycles):
        case.smp[cycle].valid = case.random.random() < 0.9
    edge = case.configure(ready, step=5, delay=130, taps=tap_set((20, -10, 10, -5), (-15, 8)), ctrl=1)

    releases = []

    def first_access(release):
        """in_valid high from the release, so edge b+3 takes the first word."""
        case.set_smp(release, release + 6, valid=True)
        case.set_smp(release + 6, release + 14, valid=False)
        releases.append(release)

    # resets in mid-traffic, one read and one write while each acts; the
    # first falls in a hold, so the hold registers hold 1 at its first edge
    cycle = case.smp_after_ring(edge) + 300
    case.hold(cycle - 4, 8)
    release = case.reset_smp(cycle)
    first_access(release)
    seen = case.ring_after_smp(cycle) + 3
    case.read(seen + 1, ADDRESS_STATUS)
    cycle = release + 200
    release = case.reset_smp(cycle)
    first_access(release)
    refused = case.ring_after_smp(cycle) + 4
    case.write(refused, ADDRESS_STEP, 9)
    after = case.ring_after_smp(release + 2) + 8
    case.read(after, ADDRESS_STATUS)
    case.read(after + 4, ADDRESS_STEP)
    case.write(after + 8, ADDRESS_STATUS, 0x06)
    status_checks = [(seen + 1, 0x01), (after, 0x04), (after + 4, 8)]

    # smp_rst_n asserted in each smp cycle of a write's crossing
    edge = after + 12 + 4
    trials = []
    for index in range(28):
        kind = index % 4
        if kind == 0:
            case.write(edge, ADDRESS_CTRL, 1)
        elif kind == 1:
            case.write(edge, ADDRESS_STEP, 6)
        elif kind == 2:
            case.write(edge, ADDRESS_DELAY, 180)
        else:
            case.tap_write(edge, 2, -77 - index)
        fall = case.smp_after_ring(edge)
        while smp_input_time(fall) < case.ring_time(edge):
            fall += 1
        cycle = fall + index
        release = case.reset_smp(cycle)
        first_access(release)
        back = case.ring_after_smp(release + 2)
        case.read(back + 5, ADDRESS_STATUS)
        case.write(back + 9, ADDRESS_STATUS, 0x06)
        trials.append((edge, cycle, back + 5))
        edge = back + 17
    case.trim(edge + 10)
    case.idle_bytes(ready, case.ring_cycles)
    case.run()

    for byte3, expected in status_checks:
        value, code = case.read_value(byte3)
        case.expect((value, code) == (expected, 1), f"read at {byte3}: {value:02x}/{code}")
    case.expect(case.write_code(refused) == 2, "write during the smp reset not refused")
    for release in releases:
        delivered = [case.expected[release + offset][0] for offset in (11, 12)]
        case.expect(delivered == [False, True], f"first word after the reset ending at {release}")
    lost = [case.read_value(byte3)[0] & 2 for _, _, byte3 in trials]
    case.notes.append("WRITE_LOST by trial: " + "".join("1" if bit else "0" for bit in lost))
    return case


def case_ring_reset():
    case = Case("ring_reset", 0x5EED0005, 3567, 6000)
    smp_release, ready = start_up(case)
    case.set_smp(smp_release, case.smp_cycles, valid=True, errors="loop")
    edge = case.configure(ready, step=7, delay=140, taps=tap_set((24, -12, 10, -6), (-14, 9)), ctrl=1)

    # a ring reset in the middle of a passing frame, with adaptation on
    edge += 20
    case.frame(edge, 5, 0x83, 0x44)
    for index in range(2, 4):
        case.ring_used[edge + index] = True
    release = case.reset_ring(edge + 2)
    case.read(release + 5, ADDRESS_CTRL)
    case.frame(release + 6, 3, 0x01, 0x00)
    not_ready = [release + 5]
    edge = release + 40
    for address in (ADDRESS_CTRL, ADDRESS_STEP, ADDRESS_DELAY):
        case.read(edge, address)
        edge += 4
    in_force = [(edge - 12, 1), (edge - 8, 7), (edge - 4, 140)]

    # a frame cut short upstream: frame bit, address byte, then zero bytes
    edge += 4
    case.frame(edge, 0, 0x80 | ADDRESS_STEP, 0x00, 0x00)
    for index in range(4):
        case.ring_used[edge + 4 + index] = True
    edge += 8
    case.read(edge + 3, ADDRESS_STEP)
    truncated_read = edge + 3
    edge += 8

    # adaptation off, so the taps can be read back
    case.write(edge, ADDRESS_CTRL, 0)
    edge += 40

    # ring_rst_n asserted in each ring cycle around a tap write's crossing
    trials = []
    taps = {}
    for offset in range(-1, 8):
        tap = (offset + 1) % TAPS
        value = 100 + 37 * offset
        case.tap_write(edge, tap, value)
        release = case.reset_ring(edge + offset)
        if offset % 2:
            case.read(release + 5, ADDRESS_TAP_LOW + 2 * tap)
            not_ready.append(release + 5)
        else:
            case.frame(release + 2, 2, 0x90, 0x11)
        readback = release + 40
        case.tap_read(readback, tap)
        case.read(readback + 8, ADDRESS_STATUS)
        trials.append((offset, tap, value, readback))
        edge = readback + 24
    case.trim(edge)
    case.idle_bytes(ready, case.ring_cycles)
    case.run()

    for byte3 in not_ready:
        case.expect(case.read_value(byte3) == (0, 2), f"read at {byte3} not refused after ring reset")
    for byte3, value in in_force:
        case.expect(case.read_value(byte3) == (value, 1), f"read at {byte3} after ring reset")
    case.expect(case.read_value(truncated_read) == (7, 1), "truncated frame executed")
    for offset, tap, value, readback in trials:
        low, code = case.read_value(readback)
        high, _ = case.read_value(readback + 4)
        read = low | ((high & 3) << 8)
        applied = read == (value & 0x3FF)
        case.expect(applied == (offset >= 1), f"ring reset at offset {offset}: tap read {read:03x}")
        case.expect(case.read_value(readback + 8) == (0x08, 1), "STATUS after ring reset")
    return case


def case_reset_both():
    case = Case("reset_both", 0x5EED0006, 4321, 6000)
    smp_release, ready = start_up(case, smp_start=80, pre_hold=0.2)
    case.set_smp(smp_release, case.smp_cycles, valid=True, errors="loop")
    not_ready = []

    def both(cycle, ring_shift):
        """Both resets, the ring one shifted by ring_shift ring cycles."""
        smp_release = case.reset_smp(cycle)
        case.set_smp(smp_release, smp_release + 6, valid=True)
        ring_release = case.reset_ring(case.ring_after_smp(cycle) + ring_shift)
        case.read(ring_release + 5, ADDRESS_CTRL)
        not_ready.append(ring_release + 5)
        return max(ring_release + 30, case.ring_after_smp(smp_release) + 30)

    edge = case.configure(ready, step=6, delay=121, taps=tap_set((30, -20, 12, -8), (-10, 6)), ctrl=1)
    for shift in (0, -2, 3):
        cycle = case.smp_after_ring(edge) + 200
        case.random_ring(case.ring_after_smp(cycle) - 20, case.ring_after_smp(cycle) - 4)
        for index in range(case.ring_after_smp(cycle) - 20, case.ring_after_smp(cycle) - 4):
            case.ring_used[index] = True
        for index in range(cycle - 60, cycle + 16):
            case.smp[index].valid = case.random.random() < 0.6
            case.smp[index].hold = case.random.random() < 0.05
        ready = both(cycle, shift)
        edge = case.configure(ready, step=6, delay=121, taps=tap_set((30, -20, 12, -8), (-10, 6)), ctrl=1)
        edge += 8

    # The smp_clk reset falls after the smp_clk domain has taken the first
    # refresh after a ring reset, and one read is served from that refresh's
    # snapshot in the ring cycle before the ring side sees SMP_RESET.
    races = []

    def refresh_race(edge, address, value):
        case.write(edge, address, value)
        release = case.reset_ring(edge + 20)
        case.run()
        refreshed = next(event[1] for event in case.events if event[0] == "refresh" and event[1] >= release)
        window = [cycle for cycle in range(case.smp_cycles)
                  if case.ring_time(refreshed - 2) < smp_input_time(cycle) < case.ring_time(refreshed - 1)]
        smp_release = case.reset_smp(window[len(window) // 2])
        case.set_smp(smp_release, smp_release + 6, valid=True)
        case.read(refreshed + 2, address)
        races.append((refreshed + 2, value))
        return max(refreshed + 30, case.ring_after_smp(smp_release) + 30)

    for address, value in ((ADDRESS_DELAY, 200), (ADDRESS_CTRL, 1), (ADDRESS_STEP, 11)):
        edge = refresh_race(edge, address, value)

    # both resets with test_mode high, which bypasses the reset synchronizers
    cycle = case.smp_after_ring(edge) + 100
    case.set_smp(cycle, cycle + 80, test_mode=True)
    release = case.reset_smp(cycle + 20)
    case.set_smp(release, release + 6, valid=True)
    ring_release = case.reset_ring(case.ring_after_smp(cycle + 20))
    edge = max(case.ring_after_smp(cycle + 80) + 30, ring_release + 30)
    case.read(edge, ADDRESS_CTRL)
    case.read(edge + 4, ADDRESS_STATUS)
    case.trim(edge + 10)
    case.idle_bytes(ready, case.ring_cycles)
    case.run()
    for byte3 in not_ready:
        case.expect(case.read_value(byte3) == (0, 2), f"read at {byte3} not refused after ring reset")
    for byte3, expected in races:
        case.expect(case.read_value(byte3) == (expected, 1), f"read at {byte3} racing the smp reset")
    return case


def case_dr1_phase():
    case = Case("dr1_phase", 0x5EED0007, 1999, 6000)
    smp_release, ready = start_up(case)
    case.set_smp(smp_release, case.smp_cycles, valid=True, errors="loop")
    edge = case.configure(ready, step=5, delay=124, taps=tap_set((12, -6, 6, -3), (-9, 4)), ctrl=1)
    cycle = case.smp_after_ring(edge) + 20
    reads = []

    def quiet(cycle):
        """No valid errors for a while, so the taps settle and can be read."""
        case.set_smp(cycle, cycle + 330, errors="zero")
        edge = case.ring_after_smp(cycle) + 30
        for tap in range(TAPS):
            reads.append((edge, tap))
            edge = case.tap_read(edge, tap) + 4
        return cycle + 330

    # gaps in in_valid
    stop = cycle + 500
    while cycle < stop:
        if case.random.random() < 0.2:
            length = case.random.randint(1, 5)
            case.set_smp(cycle, cycle + length, valid=False)
            cycle += length
        cycle += 1
    cycle = quiet(cycle)

    # holds between gaps
    stop = cycle + 500
    while cycle < stop:
        draw = case.random.random()
        if draw < 0.1:
            length = case.random.randint(1, 4)
            case.set_smp(cycle, cycle + length, valid=False)
            cycle += length
        elif draw < 0.13:
            length = case.random.randint(1, 6)
            case.hold(cycle, length)
            cycle += length
        cycle += 1
    cycle = quiet(cycle)

    # an smp reset in mid-traffic, then the same configuration again
    release = case.reset_smp(cycle + 50)
    edge = case.ring_after_smp(release) + 30
    edge = case.configure(edge, step=5, delay=124, taps=tap_set((12, -6, 6, -3), (-9, 4)), ctrl=1)
    cycle = case.smp_after_ring(edge) + 300
    for gap in range(cycle - 250, cycle, 9):
        case.set_smp(gap, gap + 2, valid=False)
    cycle = quiet(cycle)
    case.trim(case.ring_after_smp(cycle))
    case.idle_bytes(ready, case.ring_cycles)
    case.run()
    for edge, tap in reads:
        case.expect(case.read_value(edge)[1] == 1 and case.read_value(edge + 4)[1] == 1,
                    f"tap {tap} read at {edge} refused")
    return case


def case_dr2_adapt():
    case = Case("dr2_adapt", 0x5EED0008, 2468, 6000)
    smp_release, ready = start_up(case)
    case.set_smp(smp_release, case.smp_cycles, valid=True, errors="loop")

    # taps loaded with adaptation off and read back
    taps = tap_set((40, -25, 15, -10), (-30, 20))
    edge = case.configure(ready, step=6, delay=132, taps=taps)
    edge += 20
    loaded = []
    for tap in range(TAPS):
        loaded.append(edge)
        edge = case.tap_read(edge, tap) + 4

    # adaptation on, then off and on again after short and long pauses
    toggles = []
    for gap in (12, 13, 30, 150):
        edge += 8
        case.write(edge, ADDRESS_CTRL, 1)
        toggles.append(edge)
        edge += 60
        case.write(edge, ADDRESS_CTRL, 0)
        edge += gap
    case.write(edge, ADDRESS_CTRL, 1)
    edge += 60
    case.write(edge, ADDRESS_STEP, 4)
    edge += 60

    # adaptation off and on again inside one hold, with gradients in flight
    hold_start = case.smp_after_ring(edge) - 10
    case.write(edge, ADDRESS_CTRL, 0)
    case.write(edge + 12, ADDRESS_CTRL, 1)
    hold_length = case.smp_after_ring(edge + 12) + 20 - hold_start
    case.hold(hold_start, hold_length)
    edge += 12 + 80
    case.write(edge, ADDRESS_CTRL, 0)
    case.trim(edge + 10)
    case.idle_bytes(ready, case.ring_cycles)
    case.run()

    for tap, byte3 in enumerate(loaded):
        low, _ = case.read_value(byte3)
        high, _ = case.read_value(byte3 + 4)
        case.expect(low | ((high & 3) << 8) == taps[tap] & 0x3FF, f"tap {tap} loaded with adaptation off")

    # no gradient reaches the accumulators before the fill counter has run
    takes = [event[1] for event in case.events if event[0] == "write" and event[2] == ADDRESS_CTRL]
    for take in (takes[-4], takes[-2]):
        quiet = {case.expected[cycle][2] for cycle in range(take - 2, take + 132 + 11)}
        case.expect(len(quiet) == 1, f"taps moved within DELAY of adaptation turned on at {take}")
    case.expect(case.expected[takes[-4] + 200][2] != case.expected[takes[-4]][2], "taps did not move")
    case.expect(hold_start < takes[-3] < takes[-2] < hold_start + hold_length, "toggle outside the hold")
    return case


def case_ring_spacing():
    case = Case("ring_spacing", 0x5EED0009, 2900, 6000)
    smp_release, ready = start_up(case)
    case.set_smp(smp_release, case.smp_cycles, valid=True, errors="loop")
    edge = case.configure(ready, step=6, delay=126, taps=tap_set((20, -10, 10, -5), (-10, 10)), ctrl=1)
    checks = []

    # each configuration register written, then read in the next frame; a
    # spacing of 13 moves each pair to another point of the refresh cycle
    for address, value, expected in ((ADDRESS_CTRL, 0xFE, 0), (ADDRESS_CTRL, 0x03, 1),
                                     (ADDRESS_STEP, 2, 4), (ADDRESS_STEP, 0x3B, 11),
                                     (ADDRESS_STEP, 0xFF, 15), (ADDRESS_STEP, 0x05, 5),
                                     (ADDRESS_DELAY, 100, 120), (ADDRESS_DELAY, 255, 250),
                                     (ADDRESS_DELAY, 0x90, 144), (ADDRESS_CTRL, 0x00, 0),
                                     (ADDRESS_STEP, 0x07, 7), (ADDRESS_DELAY, 0xC8, 200),
                                     (ADDRESS_CTRL, 0x01, 1), (ADDRESS_STEP, 0x06, 6),
                                     (ADDRESS_DELAY, 0x7E, 126)):
        case.write(edge, address, value)
        case.read(edge + 4, address)
        checks.append((edge + 4, expected))
        edge += 13

    # writes at the least spacing, from starts spread over the clock phase
    def phase_of(ring_edge):
        return (case.ring_time(ring_edge) - SMP_FIRST_RISE) % SMP_PERIOD

    low_bytes = tuple(0x11 * (tap + 1) for tap in range(TAPS))
    spaced = []
    covered = set()
    for group in range(6):
        for tap in range(TAPS):
            case.write(edge + 4 * tap, ADDRESS_TAP_LOW + 2 * tap, low_bytes[tap] + group)
        edge += 4 * TAPS + 8
        for candidate in range(edge, edge + 8):
            if phase_of(candidate) * 8 // SMP_PERIOD not in covered:
                edge = candidate
                break
        covered.add(phase_of(edge) * 8 // SMP_PERIOD)
        sequence = [(ADDRESS_TAP_HIGH + 2 * tap, tap % 2) for tap in range(TAPS)]
        sequence += [(ADDRESS_STEP, 5 + group % 3), (ADDRESS_DELAY, 124 + group)]
        for address, value in sequence:
            case.write(edge, address, value)
            spaced.append(edge)
            edge += 12

    # one write sooner, refused and recorded in STATUS
    case.write(edge, ADDRESS_CTRL, 1)
    case.write(edge + 4, ADDRESS_STEP, 9)
    sooner = edge + 4
    case.read(edge + 8, ADDRESS_STEP)
    checks.append((edge + 8, 5 + 5 % 3))
    case.write(edge + 12, ADDRESS_STATUS, 0x00)
    case.read(edge + 50, ADDRESS_STATUS)
    checks.append((edge + 50, 0x0C))
    case.write(edge + 54, ADDRESS_STATUS, 0x04)
    case.read(edge + 58, ADDRESS_STATUS)
    checks.append((edge + 58, 0x08))
    edge += 66

    # an unknown register during a handshake answers 11 and is not refused
    case.write(edge, ADDRESS_CTRL, 1)
    case.write(edge + 4, 0x07, 0x12)
    busy_unmapped = edge + 4
    case.read(edge + 40, ADDRESS_STATUS)
    checks.append((edge + 40, 0x08))
    edge += 48

    # registers that do not exist, frames without marker and passing frames
    case.read(edge, 0x05)
    case.write(edge + 4, 0x20, 0x5A)
    case.frame(edge + 5, 0, 0x80 | ADDRESS_STEP, 12, 0x00)
    case.read(edge + 12, ADDRESS_STEP)
    checks.append((edge + 12, 5 + 5 % 3))
    case.frame(edge + 13, 7, 0x80 | ADDRESS_CTRL, 0, 0x80)
    case.frame(edge + 17, 0, 0x80 | ADDRESS_DELAY, 200, 0x80)
    case.ring[edge + 19][1:] = [True, 0]
    case.ring[edge + 20][1:] = [False, ADDRESS_DELAY]
    case.ring[edge + 21][1:] = [False, 0]
    case.ring[edge + 22][1:] = [False, 0x80]
    for index in range(21, 23):
        case.ring_used[edge + index] = True
    checks.append((edge + 22, 124 + 5))
    unmapped = (edge, edge + 4)
    edge += 30
    case.trim(edge)
    case.idle_bytes(ready, case.ring_cycles)
    case.run()

    for byte3, expected in checks:
        case.expect(case.read_value(byte3) == (expected, 1), f"read at {byte3}: {case.read_value(byte3)}")
    for byte3 in spaced:
        case.expect(case.write_code(byte3) == 1, f"write at {byte3} at the least spacing refused")
    case.expect(case.write_code(sooner) == 2, "sooner write accepted")
    case.expect(case.read_value(unmapped[0]) == (0, 3), "unmapped read")
    case.expect(case.write_code(unmapped[1]) == 3, "unmapped write")
    case.expect(case.write_code(busy_unmapped) == 3, "unmapped write during a handshake")
    phases = sorted({phase_of(byte3) * 8 // SMP_PERIOD for byte3 in spaced})
    case.notes.append(f"{len(spaced)} writes at 12 ring cycles, in {len(phases)} of 8 phase bins")
    return case


def spacing_code(spacing):
    """Status code of a write whose byte 3 follows that of a handshake write
    by spacing ring_clk cycles (interface datasheet, section 7.5)."""
    return 1 if spacing >= 7 else 2


def case_write_spacing():
    case = Case("write_spacing", 0x5EED000C, 1500, 7000)
    smp_release, ready = start_up(case)
    case.set_smp(smp_release, case.smp_cycles, valid=True, errors="zero")
    spacings = (6, 7, 8, 9, 10, 11, 12)
    bins = 8

    def bin_of(ring_edge):
        return (case.ring_time(ring_edge) - SMP_FIRST_RISE) % SMP_PERIOD * bins // SMP_PERIOD

    # A DELAY write, then a STEP write after each spacing, from a byte 3 in
    # each eighth of the smp_clk period. Both registers are read back after.
    needed = {(spacing, phase) for spacing in spacings for phase in range(bins)}
    pairs = []
    step, delay = 8, 120
    edge = ready
    while needed:
        for start in range(edge, edge + 4):
            choices = [spacing for spacing in spacings if (spacing, bin_of(start)) in needed]
            if choices:
                break
        else:
            edge += 4
            continue
        spacing = choices[0]
        needed.discard((spacing, bin_of(start)))
        delay = 120 + (delay - 120 + 37) % 131
        new_step = 4 + (step - 4 + 5) % 12
        code = spacing_code(spacing)
        case.write(start, ADDRESS_DELAY, delay)
        case.write(start + spacing, ADDRESS_STEP, new_step)
        if code == 1:
            step = new_step
        edge = start + spacing
        case.read(edge + 4, ADDRESS_STEP)
        case.read(edge + 8, ADDRESS_DELAY)
        edge += 12
        status = None
        if code != 1:
            status = edge
            case.read(edge, ADDRESS_STATUS)
            case.write(edge + 4, ADDRESS_STATUS, 0x04)
            edge += 8
        pairs.append((start, spacing, code, step, delay, status))
    case.read(edge, ADDRESS_STATUS)
    final_status = edge

    # a ring reset, after which the first refresh reads STEP and DELAY from
    # the smp_clk domain
    release = case.reset_ring(edge + 4)
    case.read(release + 30, ADDRESS_STEP)
    case.read(release + 34, ADDRESS_DELAY)
    applied = release + 30
    case.trim(release + 40)
    case.idle_bytes(ready, case.ring_cycles)
    case.run()

    # outcome of every write against the datasheet's rule
    expected_takes = []
    for start, spacing, code, step, delay, status in pairs:
        case.expect(case.write_code(start) == 1, f"DELAY write at {start} refused")
        case.expect(case.write_code(start + spacing) == code,
                    f"STEP write {spacing} after ring edge {start}: code {case.write_code(start + spacing)}")
        case.expect(case.read_value(start + spacing + 4) == (step, 1), f"STEP read after ring edge {start}")
        case.expect(case.read_value(start + spacing + 8) == (delay, 1), f"DELAY read after ring edge {start}")
        if status is not None:
            case.expect(case.read_value(status)[0] & 0x04 == 0x04, f"WRITE_REFUSED after ring edge {start}")
        expected_takes.append((ADDRESS_DELAY, delay))
        if code == 1:
            expected_takes.append((ADDRESS_STEP, step))
    case.expect(case.read_value(final_status)[0] & 0x04 == 0, "WRITE_REFUSED set by a taken write")
    case.expect(case.read_value(applied) == (step, 1) and case.read_value(applied + 4) == (delay, 1),
                "STEP and DELAY in the smp_clk domain")
    takes = [(event[2], event[3]) for event in case.events
             if event[0] == "write" and event[1] >= case.smp_after_ring(pairs[0][0])]
    case.expect(takes == expected_takes, "writes applied in the smp_clk domain")
    case.notes.append(f"{len(pairs)} pairs, spacings {spacings[0]} to {spacings[-1]} "
                      f"in each of {bins} phase bins")
    return case


def case_extremes():
    case = Case("extremes", 0x5EED000A, 3777, 6000)
    smp_release, ready = start_up(case)
    case.set_smp(smp_release, case.smp_cycles, valid=True, half=False, errors="prng", error_valid=True)
    specials = [(-128,) * INPUT_SAMPLES, (127,) * INPUT_SAMPLES,
                tuple((-128, 127)[index % 2] for index in range(INPUT_SAMPLES)),
                tuple((127, 127, -128)[index % 3] for index in range(INPUT_SAMPLES))]

    def special_words(cycle):
        for index, word in enumerate(specials):
            case.set_smp(cycle + 3 * index, cycle + 3 * index + 2, data=word)

    # taps at the ends of their range, adaptation off
    edge = case.configure(ready, step=2, delay=5, taps=tuple((511, -512)[tap % 2] for tap in range(TAPS)))
    edge += 30
    reads = []
    for tap in range(TAPS):
        reads.append(edge)
        edge = case.tap_read(edge, tap) + 4
    special_words(case.smp_after_ring(edge))
    edge = case.configure(edge + 8, taps=tuple((-512, 511)[tap % 2] for tap in range(TAPS)))
    special_words(case.smp_after_ring(edge) + 10)
    case.read(edge, ADDRESS_STEP)
    case.read(edge + 4, ADDRESS_DELAY)
    clamps = [(edge, 4), (edge + 4, 120)]
    edge += 12

    # large errors at STEP 4 saturate the accumulators
    case.write(edge, ADDRESS_CTRL, 0xFF)
    edge += 120
    special_words(case.smp_after_ring(edge))
    case.write(edge, ADDRESS_STEP, 0)
    edge += 12
    case.write(edge, ADDRESS_DELAY, 251)
    edge += 90
    case.write(edge, ADDRESS_STEP, 15)
    edge += 12
    case.write(edge, ADDRESS_DELAY, 250)
    edge += 90
    case.write(edge, ADDRESS_STEP, 0x1E)
    edge += 60
    case.write(edge, ADDRESS_CTRL, 0)
    edge += 30
    for address in (ADDRESS_CTRL, ADDRESS_STEP, ADDRESS_DELAY):
        case.read(edge, address)
        edge += 4
    clamps += [(edge - 12, 0), (edge - 8, 14), (edge - 4, 250)]
    case.trim(edge + 10)
    case.idle_bytes(ready, case.ring_cycles)
    case.run()

    for index, byte3 in enumerate(reads):
        low, _ = case.read_value(byte3)
        high, _ = case.read_value(byte3 + 4)
        expected = (511, -512)[index % 2] & 0x3FF
        case.expect((low, high) == (expected & 0xFF, 0x01 if expected == 511 else 0xFE), "tap range read")
    for byte3, expected in clamps:
        case.expect(case.read_value(byte3) == (expected, 1), f"clamped read at {byte3}")
    saturated = {taps for _, _, taps in case.expected}
    case.expect(any(511 in taps or -512 in taps for taps in saturated), "no saturated tap")
    outputs = {value for _, word, _ in case.expected for value in word}
    case.expect(-128 in outputs and 127 in outputs, "outputs never saturate")
    return case


# ============================================================================
# Cases of a build at another depth
# ============================================================================

def case_outputs():
    case = Case("outputs", 0x5EED0010, 1717, 3000)
    smp_release, ready = start_up(case)
    case.set_smp(smp_release, case.smp_cycles, valid=True, half=False, errors="zero")

    # zero taps, then each tap written and read back
    taps = tap_set((100, -80, 60, 30), (-50, 40))
    edge = case.configure(ready + 40, taps=taps)
    edge += 30
    reads = []
    for tap in range(TAPS):
        reads.append(edge)
        edge = case.tap_read(edge, tap) + 4
    case.trim(edge + 10)
    case.idle_bytes(ready, case.ring_cycles)
    case.run()

    # With every tap at 0, the output after edge e is the word presented before
    # edge e - 9 without its first ORDER2_DEPTH - 1 samples.
    applied = [event for event in case.events if event[0] == "tap"]
    case.expect([event[2] for event in applied] == list(range(TAPS)), "taps not applied in order")
    passed = [edge for edge in range(case.smp_compare_from, applied[0][1]) if case.expected[edge][0]]
    case.expect(len(passed) > 100, f"only {len(passed)} valid words at zero taps")
    for edge in passed:
        case.expect(case.expected[edge][1] == case.words[edge - 9][ORDER2_DEPTH - 1:],
                    f"smp edge {edge}: zero taps do not pass the input through")
    changed = [edge for edge in range(applied[-1][1] + 20, case.smp_cycles)
               if case.expected[edge][1] != case.words[edge - 9][ORDER2_DEPTH - 1:]]
    case.expect(len(changed) > 0, "the written taps change no output")
    for tap, byte3 in enumerate(reads):
        low, low_code = case.read_value(byte3)
        high, high_code = case.read_value(byte3 + 4)
        expected = taps[tap] & 0x3FF
        case.expect((low_code, high_code) == (1, 1) and low | ((high & 3) << 8) == expected,
                    f"tap {tap} read back")
    case.notes.append(f"{len(passed)} words at zero taps, taps {taps} from smp edge {applied[-1][1]}")
    return case


def case_adaptation():
    case = Case("adaptation", 0x5EED0011, 2222, 3000)
    smp_release, ready = start_up(case)

    # positive samples and errors
    delay = 120
    for cycle in range(smp_release, case.smp_cycles):
        word = tuple(case.random.randint(100, 127) for _ in range(INPUT_SAMPLES))
        case.set_smp(cycle, cycle + 1, valid=True, data=word, errors=(511,) * TILES,
                     error_valid=cycle >= smp_release + delay)
    edge = case.configure(ready, step=4, delay=delay, ctrl=1)

    # taps and STATUS about 400 cycles later
    edge += 100
    reads = []
    for tap in range(TAPS):
        reads.append(edge)
        edge = case.tap_read(edge, tap) + 4
    status = edge
    case.read(status, ADDRESS_STATUS)
    case.trim(edge + 10)
    case.idle_bytes(ready, case.ring_cycles)
    case.run()

    # Every term and every error is positive, so each tap saturates at 511.
    takes = [event[1] for event in case.events if event[0] == "write" and event[2] == ADDRESS_CTRL]
    case.expect(len(takes) == 1, "CTRL write not applied once")
    case.expect(case.expected[takes[0]][2] == (0,) * TAPS, "taps moved before adaptation")
    for tap, byte3 in enumerate(reads):
        case.expect(case.read_value(byte3) == (0xFF, 1) and case.read_value(byte3 + 4) == (0x01, 1),
                    f"tap {tap} does not read 511")
    case.expect(case.read_value(status) == (0x08, 1), "STATUS does not read FILLED alone")
    case.expect(case.smp_after_ring(reads[0]) - takes[0] >= 400, "taps read sooner than 400 cycles")
    case.notes.append(f"adaptation on at smp edge {takes[0]}, taps read from smp edge "
                      f"{case.smp_after_ring(reads[0])}")
    return case


CASES = {
    "workload": case_workload,
    "tap_update": case_tap_update,
    "hold": case_hold,
    "hold_writes": case_hold_writes,
    "reset_smp": case_reset_smp,
    "ring_reset": case_ring_reset,
    "reset_both": case_reset_both,
    "dr1_phase": case_dr1_phase,
    "dr2_adapt": case_dr2_adapt,
    "ring_spacing": case_ring_spacing,
    "write_spacing": case_write_spacing,
    "extremes": case_extremes,
}

# Written only when named, for a build at another depth (NLC_ORDER2_DEPTH)
DEPTH_CASES = {
    "outputs": case_outputs,
    "adaptation": case_adaptation,
}


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--directory", default=CASES_DIRECTORY)
    parser.add_argument("--no-replay", action="store_true", help="skip the replays (quicker)")
    arguments = parser.parse_args()
    names = arguments.cases or list(CASES)
    os.makedirs(arguments.directory, exist_ok=True)
    failed = False
    for name in names:
        try:
            case = {**CASES, **DEPTH_CASES}[name]()
            if not arguments.no_replay:
                case.check_replays()
            case.write_files(arguments.directory)
            print(case.summary())
            for note in case.notes:
                print(f"{'':14}{note}")
        except CaseError as error:
            print(f"FAIL {error}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
