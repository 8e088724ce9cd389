#!/usr/bin/env python3
# Aucilla-TST reference model

import argparse
import os
import random
import sys

PORTS = 8

# Request opcodes
NOP = 0
ADD = 1
REMOVE = 2
CLEAR = 3
SWAP = 4
CLEAR_STATUS = 5

# Reject reasons
REASON_SOURCE = 1
REASON_NO_SLOT = 2
REASON_RANGE = 3
REASON_NO_BRANCH = 4
REASON_OPCODE = 5

# Register addresses
ADDRESS_REQUEST = 0x00
ADDRESS_STATUS = 0x08
ADDRESS_REJECT = 0x10
ADDRESS_PARITY = 0x18
ADDRESS_CONFIG = 0x20
REGISTERS = (ADDRESS_REQUEST, ADDRESS_STATUS, ADDRESS_REJECT, ADDRESS_PARITY, ADDRESS_CONFIG)

# Bus responses expected by the bench
OKAY = 0
ERROR = 1
ANY = 2

# Bench commands, one 64-bit line each (opcode in [63:56])
COMMANDS = {
    'END': 0x00,
    'WRITE': 0x01,
    'WRITE_RETRY': 0x02,
    'TRANSFER': 0x03,
    'WAIT_DONE': 0x04,
    'WAIT_ARMED': 0x05,
    'SWAP_NEXT': 0x06,
    'SWAP_IGNORED': 0x07,
    'SWAP_AT_ARMING': 0x08,
    'TRAFFIC': 0x09,
    'WAIT_CYCLES': 0x0A,
    'WAIT_FRAMES': 0x0B,
    'DRAIN': 0x0C,
    'RESET_CORE': 0x0D,
    'RESET_FAB': 0x0E,
    'RESET_BOTH': 0x0F,
    'BLOCK': 0x10,
    'CHECK_PARITY': 0x11,
    'PARITY_INJECT': 0x12,
    'PARITY_ZERO': 0x13,
    'PHASE': 0x14,
    'MISS_SOF': 0x15,
    'MARK_REPROVISION': 0x16,
    'FIGURES': 0x17,
    'VECTORS': 0x18,
    'RESET_SWEEP': 0x19,
    'WAIT_SLOT': 0x1A,
    'SCAN_RESET': 0x1B,
    'ARMED_FULL': 0x1C,
    'HEADER': 0xFE,
}

# Traffic modes
TRAFFIC_IDLE = 0
TRAFFIC_RANDOM = 1
TRAFFIC_FULL = 2

# Interruptions of a block of writes
INTERRUPT_NONE = 0
INTERRUPT_CORE = 1
INTERRUPT_FAB = 2
INTERRUPT_BOTH = 3

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1


# Request words

def request_add(in_port, in_slot, out_port, out_slot, ignored=0):
    return (ADD << 28) | (in_port << 24) | (in_slot << 16) | (out_port << 8) | out_slot | ignored


def request_remove(out_port, out_slot, ignored=0):
    return (REMOVE << 28) | (out_port << 8) | out_slot | ignored


def request_clear():
    return CLEAR << 28


def request_swap():
    return SWAP << 28


def request_clear_status():
    return CLEAR_STATUS << 28


def request_nop():
    return NOP << 28


def pair(low, high=0):
    return ((high & MASK32) << 32) | (low & MASK32)


def split(word):
    return [word & MASK32, (word >> 32) & MASK32]


def even_parity(value):
    return bin(value & MASK64).count('1') & 1


# Bits that the request format ignores
IGNORED_BITS = (1 << 27) | (3 << 22) | (0x1F << 11) | (3 << 6)


class Slice:
    """One slice: standby and active configuration, engine status and counts."""

    def __init__(self, slots=64):
        if not 48 <= slots <= 64:
            raise ValueError('SLOTS must lie in 48 to 64')
        self.slots = slots
        self.frame = 2 * slots
        self.reset_core()

    def reset_core(self):
        self.standby = {}
        self.in_busy = [0] * PORTS
        self.out_busy = [0] * PORTS
        self.active = {}
        self.pending = None
        self.page = 0
        self.swaps = 0
        self.executed = 0
        self.reject_count = 0
        self.first_reject = None
        self.parity = [0] * PORTS
        self.clear_queued = False

    # Configuration

    def first_fit(self, in_port, out_port):
        used = self.in_busy[in_port] | self.out_busy[out_port]
        for internal in range(self.frame):
            if not (used >> internal) & 1:
                return internal
        return None

    def mapping(self, config=None):
        config = self.standby if config is None else config
        return {key: (value[0], value[1]) for key, value in config.items()}

    def internal_slot(self, out_port, out_slot):
        return self.standby[(out_port, out_slot)][2]

    # Requests

    def reject(self, word, reason):
        self.reject_count = min(self.reject_count + 1, 0xFFFF)
        if self.first_reject is None:
            self.first_reject = (word & MASK32, reason)
        return ('reject', reason)

    def execute(self, word):
        word &= MASK32
        opcode = (word >> 28) & 0xF
        if opcode == NOP:
            return None
        self.executed = (self.executed + 1) & 0xFFFF
        in_port = (word >> 24) & 7
        in_slot = (word >> 16) & 0x3F
        out_port = (word >> 8) & 7
        out_slot = word & 0x3F
        if opcode == ADD:
            if in_slot >= self.slots or out_slot >= self.slots:
                return self.reject(word, REASON_RANGE)
            if (out_port, out_slot) in self.standby:
                return self.reject(word, REASON_SOURCE)
            internal = self.first_fit(in_port, out_port)
            if internal is None:
                return self.reject(word, REASON_NO_SLOT)
            self.in_busy[in_port] |= 1 << internal
            self.out_busy[out_port] |= 1 << internal
            self.standby[(out_port, out_slot)] = (in_port, in_slot, internal)
            return ('placed', internal)
        if opcode == REMOVE:
            if out_slot >= self.slots:
                return self.reject(word, REASON_RANGE)
            if (out_port, out_slot) not in self.standby:
                return self.reject(word, REASON_NO_BRANCH)
            source_port, _, internal = self.standby.pop((out_port, out_slot))
            self.in_busy[source_port] &= ~(1 << internal)
            self.out_busy[out_port] &= ~(1 << internal)
            return ('removed', internal)
        if opcode == CLEAR:
            self.clear_queued = True
            self.standby = {}
            self.in_busy = [0] * PORTS
            self.out_busy = [0] * PORTS
            return ('cleared', None)
        if opcode == SWAP:
            self.pending = dict(self.standby)
            self.clear_queued = False
            return ('armed', None)
        if opcode == CLEAR_STATUS:
            self.reject_count = 0
            self.first_reject = None
            self.parity = [0] * PORTS
            return ('status cleared', None)
        return self.reject(word, REASON_OPCODE)

    def take_swap(self):
        if self.pending is None:
            raise RuntimeError('no swap armed')
        self.active = self.pending
        self.pending = None
        self.page ^= 1
        self.swaps = (self.swaps + 1) & 0xFF
        return self.mapping(self.active)

    def count_parity(self, port, errors=1):
        self.parity[port] = min(self.parity[port] + errors, 0xFF)

    # Registers

    def status_word(self):
        armed = 1 if self.pending is not None else 0
        busy = armed
        return (armed | (busy << 2) | (self.page << 3) | (self.swaps << 8)
                | (len(self.standby) << 16) | (self.executed << 48))

    def reject_word(self):
        """Value and compare mask of REJECT."""
        value = self.reject_count << 48
        if self.first_reject is not None:
            word, reason = self.first_reject
            value |= word | (1 << 35) | (reason << 32)
        return value, MASK64

    def parity_word(self):
        return sum(count << (8 * port) for port, count in enumerate(self.parity))

    def config_word(self):
        return self.slots | (PORTS << 8)

    def read(self, address):
        if address == ADDRESS_REQUEST:
            return 0
        if address == ADDRESS_STATUS:
            return self.status_word()
        if address == ADDRESS_REJECT:
            return self.reject_word()[0]
        if address == ADDRESS_PARITY:
            return self.parity_word()
        if address == ADDRESS_CONFIG:
            return self.config_word()
        raise ValueError('no register at 0x%02x' % address)


def bus_response(address, write, size):
    """Response of a transfer outside reset and outside the armed-and-full case."""
    if size != 3 or address & 7:
        return ERROR
    if write:
        return OKAY if address == ADDRESS_REQUEST else ERROR
    return OKAY if address in REGISTERS else ERROR


# Datapath at frame level

def latency(slots, in_slot, out_slot):
    frame = 2 * slots
    return 2 * frame + 5 + 2 * out_slot - 2 * in_slot


class IngressFrame:
    """Words sampled in one ingress frame and the configuration that switches it."""

    def __init__(self, start, words, mapping):
        self.start = start
        self.words = words
        self.mapping = mapping


def egress_trace(slots, frames, first, last):
    """Egress pins for cycles first to last - 1, as (sof, valid, parity, data) lists."""
    frame = 2 * slots
    delay = 2 * frame + 5
    trace = {}
    for cycle in range(first, last):
        trace[cycle] = [0, [0] * PORTS, [0] * PORTS, [0] * PORTS]
    for ingress in frames:
        if ingress.start + delay in trace:
            trace[ingress.start + delay][0] = 1
        for (out_port, out_slot), (in_port, in_slot) in ingress.mapping.items():
            data, valid = ingress.words[in_port][in_slot]
            for offset in (0, 1):
                cycle = ingress.start + delay + 2 * out_slot + offset
                if cycle not in trace or not valid:
                    continue
                trace[cycle][1][out_port] = 1
                trace[cycle][2][out_port] = even_parity(data)
                trace[cycle][3][out_port] = data
    return [trace[cycle] for cycle in range(first, last)]


def pack_pins(sof, swap, valid, parity, data):
    value = (sof << 529) | (swap << 528)
    for port in range(PORTS):
        value |= valid[port] << (520 + port)
        value |= parity[port] << (512 + port)
        value |= (data[port] & MASK64) << (64 * port)
    return value


# Bench scripts

class Script:
    """A bench run: commands for the testbench and the model state they lead to."""

    def __init__(self, name, slots, watchdog_us):
        self.name = name
        self.model = Slice(slots)
        self.slots = slots
        self.frame = 2 * slots
        self.lines = []
        self.tables = [{}]
        self.emit('HEADER', b=slots, c=watchdog_us, note='%s, SLOTS = %d' % (name, slots))

    def emit(self, command, a=0, b=0, c=0, note=''):
        word = (COMMANDS[command] << 56) | ((a & 0xFF) << 48) | ((b & 0xFFFF) << 32) | (c & MASK32)
        self.lines.append((word, command.lower() + (': ' + note if note else '')))

    def data(self, word, note=''):
        self.lines.append((word & MASK64, note))

    # Requests

    def execute_pair(self, word):
        return [self.model.execute(request) for request in split(word)]

    def write(self, low, high=0, response=OKAY, wait_limit=4095, note=''):
        word = pair(low, high)
        if response == OKAY:
            self.execute_pair(word)
        self.emit('WRITE', c=response | (wait_limit << 16), note=note)
        self.data(word)

    def write_requests(self, requests, note=''):
        requests = list(requests)
        if len(requests) % 2:
            requests.append(request_nop())
        for index in range(0, len(requests), 2):
            self.write(requests[index], requests[index + 1], note=note if index == 0 else '')

    def write_retry(self, low, high=0, note=''):
        word = pair(low, high)
        self.execute_pair(word)
        self.emit('WRITE_RETRY', note=note)
        self.data(word)

    def transfer(self, address, write, size=3, trans=2, data=0, response=None,
                 selected=True, other_waits=None, wait_limit=0, mask=MASK64, note=''):
        """Any single transfer; reads are checked against the model's registers."""
        if response is None:
            response = bus_response(address, write, size) if trans >= 2 and selected else OKAY
        flags = (trans & 3) | ((size & 7) << 4) | ((1 if write else 0) << 8)
        flags |= (0 if selected else 1) << 9
        flags |= (0 if other_waits is None else 1) << 10
        if write and trans >= 2 and selected and response == OKAY:
            self.execute_pair(data)
        if not write and trans >= 2 and selected and response == OKAY:
            if address == ADDRESS_REJECT:
                data, reject_mask = self.model.reject_word()
                mask &= reject_mask
            else:
                data = self.model.read(address)
        elif not write:
            data, mask = 0, 0
        self.emit('TRANSFER', a=address, b=flags, c=response, note=note)
        self.data(data)
        self.data(mask)
        self.data(((wait_limit & 0xFFFF) << 16) | ((other_waits or 0) & 0xFF))

    def read(self, address, note=''):
        self.transfer(address, write=False, note=note or 'read 0x%02x' % address)

    def wait_done(self, note=''):
        if self.model.pending is not None:
            raise RuntimeError('%s: wait_done with a swap armed' % self.name)
        reject, reject_mask = self.model.reject_word()
        self.emit('WAIT_DONE', note=note)
        self.data(self.model.status_word(), 'STATUS')
        self.data(MASK64)
        self.data(reject, 'REJECT')
        self.data(reject_mask)

    def wait_armed(self):
        self.emit('WAIT_ARMED')

    def swap_next(self, note='', replay_seen=True):
        # A CLEAR queued behind the SWAP ends the replay before STATUS can show it
        replay_seen = 0 if self.model.clear_queued or not replay_seen else 1
        table = self.new_table(self.model.take_swap())
        self.emit('SWAP_NEXT', a=replay_seen, b=table, note=note or 'table %d' % table)
        return table

    def swap_at_arming(self, low, high, before_sof, note=''):
        word = pair(low, high)
        results = self.execute_pair(word)
        if ('armed', None) not in results:
            raise RuntimeError('%s: swap_at_arming needs a SWAP' % self.name)
        table = self.new_table(self.model.take_swap())
        self.emit('SWAP_AT_ARMING', b=table, c=before_sof, note=note or 'table %d' % table)
        self.data(word)
        return table

    def new_table(self, mapping):
        self.tables.append(dict(mapping))
        if len(self.tables) > 32:
            raise RuntimeError('%s: more than 32 tables' % self.name)
        return len(self.tables) - 1

    def swap(self, note=''):
        """SWAP written on its own, armed, and taken with the next ing_sof."""
        self.write(request_swap(), note=note or 'swap')
        self.wait_armed()
        table = self.swap_next()
        self.wait_done()
        return table

    # Traffic and frames

    def traffic(self, mode, ports=0xFF, percent=100):
        self.emit('TRAFFIC', a=mode, b=ports, c=percent,
                  note=['idle', 'random', 'full'][mode] + ' ports 0x%02x' % ports)

    def wait_cycles(self, cycles):
        self.emit('WAIT_CYCLES', c=cycles)

    def wait_frames(self, frames):
        self.emit('WAIT_FRAMES', c=frames)

    def wait_slot(self, slot):
        self.emit('WAIT_SLOT', c=slot)

    def drain(self):
        self.emit('DRAIN')

    def end(self):
        self.drain()
        self.emit('END', c=0x454E44)

    # Resets

    def reset_core(self, cycles=16, first_low=0, first_high=0, probe=True, ports=None):
        self.model.reset_core()
        self.emit('RESET_CORE', a=1 if probe else 0, c=cycles, note='%d core cycles' % cycles)
        word = pair(first_low, first_high)
        self.execute_pair(word)
        self.data(word, 'first write after release')
        self.data(0 if ports is None else 0x100 | ports, 'ports active from the reset on')

    def reset_fab(self, cycles=8, first_low=0, first_high=0):
        self.emit('RESET_FAB', c=cycles, note='%d fabric cycles' % cycles)
        word = pair(first_low, first_high)
        self.execute_pair(word)
        self.data(word, 'first write after release')

    def reset_both(self, core_cycles=16, fab_cycles=8, first_low=0, first_high=0, ports=None):
        self.model.reset_core()
        self.emit('RESET_BOTH', b=fab_cycles, c=core_cycles)
        word = pair(first_low, first_high)
        self.execute_pair(word)
        self.data(word, 'first write after release')
        self.data(0 if ports is None else 0x100 | ports, 'ports active from the reset on')

    def block(self, requests, interrupt=INTERRUPT_NONE, delay=0, first_low=0, first_high=0, note=''):
        """Back-to-back writes, optionally cut by a reset after delay fabric cycles."""
        requests = list(requests)
        if len(requests) % 2:
            requests.append(request_nop())
        words = [pair(requests[index], requests[index + 1]) for index in range(0, len(requests), 2)]
        executed_before = self.model.executed
        if interrupt in (INTERRUPT_CORE, INTERRUPT_BOTH):
            self.model.reset_core()
        else:
            for word in words:
                self.execute_pair(word)
        first = pair(first_low, first_high)
        self.execute_pair(first)
        self.emit('BLOCK', a=interrupt, b=len(words), c=delay, note=note)
        self.data(executed_before, 'executed before the block')
        self.data(first, 'first write after release')
        for word in words:
            self.data(word)

    def reset_sweep(self, kind, first, last, low, high):
        self.emit('RESET_SWEEP', a=kind, b=first, c=last,
                  note='%s reset, offsets %d to %d' % (['core', 'fabric'][kind], first, last))
        self.data(pair(low, high))

    def scan_reset(self):
        self.model.reset_core()
        self.emit('SCAN_RESET')

    # Parity

    def parity_inject(self, ports, errors):
        for port in range(PORTS):
            if (ports >> port) & 1:
                self.model.count_parity(port, errors)
        self.emit('PARITY_INJECT', a=ports, c=errors)

    def check_parity(self):
        self.emit('CHECK_PARITY')
        self.data(self.model.parity_word(), 'PARITY')


# Scenario builders

def full_mapping(rng, slots):
    """Every output slot fed once, every input slot used once, one branch of largest latency."""
    sources = [(port, in_slot) for port in range(PORTS) for in_slot in range(slots)]
    outputs = [(port, out_slot) for port in range(PORTS) for out_slot in range(slots)]
    rng.shuffle(sources)
    rng.shuffle(outputs)
    mapping = dict(zip(outputs, sources))
    longest_source = (rng.randrange(PORTS), 0)
    longest_output = (rng.randrange(PORTS), slots - 1)
    holder = [key for key, value in mapping.items() if value == longest_source][0]
    mapping[holder], mapping[longest_output] = mapping[longest_output], mapping[holder]
    return mapping


def adds(mapping, ignored=False, rng=None):
    requests = []
    for (out_port, out_slot), (in_port, in_slot) in mapping.items():
        extra = 0
        if ignored and rng is not None:
            extra = rng.getrandbits(32) & IGNORED_BITS
        requests.append(request_add(in_port, in_slot, out_port, out_slot, extra))
    return requests


def random_mapping(rng, slots, count, exclude=()):
    outputs = [(port, out_slot) for port in range(PORTS) for out_slot in range(slots)
               if (port, out_slot) not in exclude]
    rng.shuffle(outputs)
    mapping = {}
    for output in outputs[:count]:
        mapping[output] = (rng.randrange(PORTS), rng.randrange(slots))
    return mapping


def free_outputs(model, exclude_ports=()):
    return [(port, out_slot) for port in range(PORTS) for out_slot in range(model.slots)
            if (port, out_slot) not in model.standby and port not in exclude_ports]


def fill_input_port(slots, in_port):
    """Branches that make every internal slot of one input port busy, the last at 2 x SLOTS - 1."""
    frame = 2 * slots
    requests = []
    others = [port for port in range(PORTS) if port not in (in_port, 0)]
    count = 0
    for index in range(slots):
        out_port = others[index % len(others)]
        out_slot = index // len(others)
        requests.append(request_add(in_port, index % slots, out_port, out_slot))
        count += 1
    for index in range(frame - count):
        requests.append(request_add(in_port, (index * 5) % slots, 0, index))
    return requests


# Runs

def run_workload(slots):
    script = Script('workload', slots, watchdog_us=12)
    rng = random.Random(11)
    mapping = full_mapping(rng, slots)
    requests = [request_clear()] + adds(mapping)
    script.traffic(TRAFFIC_FULL)
    script.wait_frames(1)
    script.emit('MARK_REPROVISION', note='from the beat of the write that carries the CLEAR')
    script.write_requests(requests, note='CLEAR and %d adds' % (len(requests) - 1))
    script.wait_done('reprovisioning done')
    script.write(request_nop(), request_swap(), note='swap')
    script.wait_armed()
    script.swap_next()
    script.wait_done()
    script.emit('FIGURES', c=4, note='four whole egress frames in steady state')
    script.end()
    return script


def run_multicast(slots, vectors):
    script = Script('multicast', slots, watchdog_us=12)
    rng = random.Random(12)
    mapping = {}
    broadcast = (3, 5)
    for port in range(PORTS):
        mapping[(port, 2)] = broadcast
    for port in range(PORTS):
        for out_slot in range(8, slots, 3):
            mapping[(port, out_slot)] = (rng.randrange(PORTS), rng.randrange(slots))
    mapping[(7, slots - 1)] = (0, 0)
    mapping[(0, 0)] = (7, slots - 1)
    script.traffic(TRAFFIC_RANDOM, percent=75)
    script.write_requests([request_clear()] + adds(mapping, ignored=True, rng=rng), note='multicast')
    script.wait_done()
    script.write(request_swap(), note='swap')
    script.wait_armed()
    table = script.new_table(script.model.take_swap())
    script.emit('VECTORS', b=table, note='ingress vectors with the swap in the first frame')
    errors = vectors_multicast(script, mapping, vectors, rng)
    for port in range(PORTS):
        script.model.count_parity(port, errors[port])
    script.wait_done()
    script.check_parity()
    second = random_mapping(rng, slots, 3 * slots)
    for port in range(PORTS):
        second[(port, 1)] = (port, 1)
    script.write_requests([request_clear()] + adds(second), note='second configuration')
    script.wait_done()
    script.swap()
    script.wait_frames(3)
    script.end()
    return script


def vectors_multicast(script, mapping, vectors, rng):
    """Three ingress frames from the swap frame and the egress pins they produce."""
    slots = script.slots
    frame = 2 * slots
    ingress_lines = []
    frames = []
    errors = [0] * PORTS
    for index in range(3):
        words = [[None] * slots for _ in range(PORTS)]
        for port in range(PORTS):
            for in_slot in range(slots):
                words[port][in_slot] = (rng.getrandbits(64), 1 if rng.random() < 0.75 else 0)
        bad = [[rng.random() < 0.05 for _ in range(slots)] for _ in range(PORTS)]
        for cycle in range(frame):
            in_slot = cycle // 2
            valid = [words[port][in_slot][1] for port in range(PORTS)]
            data = [words[port][in_slot][0] for port in range(PORTS)]
            parity = []
            for port in range(PORTS):
                flip = 1 if bad[port][in_slot] else 0
                parity.append(even_parity(data[port]) ^ flip)
                if cycle % 2 == 0 and flip and valid[port]:
                    errors[port] += 1
            ingress_lines.append(pack_pins(1 if cycle == 0 else 0, 1 if cycle == 0 and index == 0 else 0,
                                           valid, parity, data))
        frames.append(IngressFrame(index * frame, words, mapping))
    earlier = [IngressFrame(-frame * count, [[(0, 0)] * slots for _ in range(PORTS)], {})
               for count in (1, 2)]
    trace = egress_trace(slots, earlier + frames, 0, 5 * frame + 5)
    egress_lines = [pack_pins(sof, 0, valid, parity, data) for sof, valid, parity, data in trace]
    vectors['multicast_ingress'] = ingress_lines
    vectors['multicast_egress'] = egress_lines
    return errors


def run_swap(slots):
    script = Script('swap', slots, watchdog_us=26)
    rng = random.Random(13)
    script.traffic(TRAFFIC_FULL)

    # ing_swap before, at and long after arming
    first = random_mapping(rng, slots, 96)
    script.write_requests([request_clear()] + adds(first), note='first configuration')
    script.wait_done()
    script.emit('SWAP_IGNORED', a=0, note='ing_swap with ing_sof before arming')
    script.write(request_swap(), note='swap')
    script.wait_armed()
    script.emit('SWAP_IGNORED', a=1, note='ing_swap without ing_sof')
    script.emit('MISS_SOF', a=1, note='ing_swap in place of a missing ing_sof')
    script.wait_frames(2)
    script.swap_next(note='long after arming')
    script.wait_done()
    for before_sof in (12, 4, -6):
        mapping = random_mapping(rng, slots, 96)
        script.write_requests([request_clear()] + adds(mapping), note='configuration for a swap at arming')
        script.wait_done()
        script.swap_at_arming(request_swap(), request_nop(), before_sof & MASK32,
                              note='SWAP beat %d cycles %s ing_sof' % (abs(before_sof),
                                                                       'before' if before_sof > 0 else 'after'))
        script.wait_done()

    # Branches at the last internal slots, swap and an add right after it
    script.write_requests([request_clear()] + fill_input_port(slots, 1), note='input port 1 in every internal slot')
    script.wait_done()
    late = [script.model.internal_slot(0, out_slot) for out_slot in range(slots - 3, slots)]
    assert late == list(range(2 * slots - 3, 2 * slots)), late
    script.write(request_swap(), request_add(2, 7, 1, 0), note='swap and an add in one write')
    script.write(request_add(3, 9, 1, 1), request_add(4, 11, 2, slots - 1), note='adds queued behind the swap')
    script.wait_armed()
    script.swap_next()
    script.wait_done()
    script.swap()
    script.wait_frames(1)

    # SWAP and CLEAR in one write, the CLEAR lands in the replay
    script.write(request_remove(0, slots - 1), request_remove(3, 0), note='standby differs from active')
    script.write(request_add(5, 1, 0, slots - 1), request_add(6, 2, 3, 0))
    script.write(request_swap(), request_clear(), note='swap and clear in one write')
    script.wait_armed()
    script.swap_next()
    script.wait_cycles(script.frame)
    script.write_requests(adds(random_mapping(rng, slots, 24)), note='after the clear')
    script.wait_done()
    script.swap()
    script.wait_frames(1)

    # Swap of an empty standby configuration
    script.write(request_clear(), request_swap(), note='swap of an empty configuration')
    script.wait_armed()
    script.swap_next()
    script.wait_done()
    script.wait_frames(2)

    # Neighbouring output ports with different occupancy, then the reverse
    counts = (slots, 0, 0, 9, 30, 1, 0, 12)
    for flip in (0, 1):
        mapping = neighbour_mapping(rng, slots, [counts[port ^ flip] for port in range(PORTS)])
        script.write_requests([request_clear()] + adds(mapping),
                              note='output branches %s' % ' '.join(str(counts[port ^ flip]) for port in range(PORTS)))
        script.wait_done()
        script.swap()
        script.wait_frames(1)
    script.wait_frames(1)
    script.end()
    return script


def neighbour_mapping(rng, slots, counts):
    """Branches on each output port as counted, from random input slots."""
    mapping = {}
    for out_port, count in enumerate(counts):
        for out_slot in rng.sample(range(slots), count):
            mapping[(out_port, out_slot)] = (rng.randrange(PORTS), rng.randrange(slots))
    return mapping


def run_remove(slots):
    script = Script('remove', slots, watchdog_us=24)
    rng = random.Random(14)
    script.traffic(TRAFFIC_RANDOM, percent=80)

    # Consecutive adds in one internal slot
    requests = [request_clear()]
    requests += [request_add(port, (5 * port + 3) % slots, port, port) for port in range(PORTS)]
    requests += [request_add(port, (7 * port + 1) % slots, (port + 1) % PORTS, 20 + port) for port in range(PORTS)]
    script.write_requests(requests, note='eight adds in internal slot 0, eight in slot 1')
    script.wait_done()
    assert all(script.model.internal_slot(port, port) == 0 for port in range(PORTS))
    assert all(script.model.internal_slot((port + 1) % PORTS, 20 + port) == 1 for port in range(PORTS))
    script.swap()
    script.write(request_remove(3, 3), request_add(3, 30, 3, 40), note='change slot 0 after the swap')
    script.write(request_add(6, 31, 5, 41), request_add(1, 32, 2, 42))
    script.wait_done()
    script.swap()

    # Removes of branches placed in a full stream
    mapping = full_mapping(rng, slots)
    script.write_requests([request_clear()] + adds(mapping), note='full configuration')
    script.wait_done()
    script.swap()
    outputs = sorted(mapping)
    rng.shuffle(outputs)
    removed = outputs[:40]
    requests = []
    for index, output in enumerate(removed):
        requests.append(request_remove(*output, ignored=rng.getrandbits(32) & IGNORED_BITS))
        if index % 2:
            source = mapping[output]
            requests.append(request_add(source[0], source[1], *removed[index - 1]))
    script.write_requests(requests, note='40 removes and 20 adds into freed slots')
    script.wait_done()
    script.swap()

    # Double remove, add then remove, remove then add, remove after clear
    twice = outputs[40]
    script.write(request_remove(*twice), request_remove(*twice), note='double remove')
    freed = removed[1]
    script.write(request_add(2, 3, *freed), request_remove(*freed), note='add then remove of one output slot')
    other = outputs[41]
    script.write(request_remove(*other), request_add(*mapping[other], *other), note='remove then add')
    script.wait_done()
    script.swap()
    script.write(request_clear(), request_remove(*outputs[42]), note='remove after clear')
    script.write(request_add(*mapping[outputs[42]], *outputs[42]), request_add(*mapping[outputs[43]], *outputs[43]))
    script.wait_done()
    script.swap()
    script.wait_frames(1)
    script.end()
    return script


def run_status(slots):
    script = Script('status', slots, watchdog_us=12)
    rng = random.Random(15)
    script.traffic(TRAFFIC_RANDOM, percent=90)
    script.read(ADDRESS_CONFIG)
    mapping = random_mapping(rng, slots, 40)
    script.write_requests([request_clear()] + adds(mapping, ignored=True, rng=rng), note='adds with ignored bits set')
    taken = sorted(mapping)[0]
    script.write(request_nop(), request_add(1, 1, *taken), note='reject with reason 1')
    script.write(request_remove(5, 9) if (5, 9) not in mapping else request_remove(5, 10),
                 request_nop(), note='reject with reason 4')
    if slots < 64:
        script.write(request_add(0, slots, 1, 1), request_add(0, 1, 1, slots + 1), note='reject with reason 3')
        script.write(request_remove(2, 63), note='reject with reason 3')
    for opcode in range(6, 16, 2):
        script.write(opcode << 28, (opcode + 1) << 28, note='unknown opcodes')
    script.wait_done('first reject held')
    script.read(ADDRESS_REJECT)
    script.write(request_clear_status(), note='clear status')
    script.wait_done()
    script.write(7 << 28, note='unknown opcode first')
    script.wait_done()
    script.write(request_clear_status(), request_clear())
    script.write_requests(fill_input_port(slots, 1), note='input port 1 in every internal slot')
    script.write(request_add(1, 0, 2, slots - 1), note='reject with reason 2')
    script.write(request_add(1, 0, 3, slots - 1), note='second reject')
    script.wait_done()
    script.read(ADDRESS_STATUS)
    script.read(ADDRESS_REJECT)

    # Reject count past 255, from removes of empty output slots
    empty = free_outputs(script.model)
    removes = [request_remove(*empty[index % len(empty)]) for index in range(280)]
    script.write_requests(removes, note='280 removes of empty output slots')
    script.wait_done('282 rejects')
    script.write(request_remove(*empty[-1]), request_clear_status(), note='clear status behind a reject')
    script.write_requests(removes[:270], note='270 removes of empty output slots')
    script.wait_done('270 rejects')
    script.read(ADDRESS_REJECT)

    script.parity_inject(0xFF, 3)
    script.parity_inject(0x24, 5)
    script.check_parity()
    script.read(ADDRESS_PARITY)
    script.parity_inject(0x20, 260)
    script.check_parity()
    script.write(request_clear_status(), note='clear status')
    script.wait_done()
    script.emit('PARITY_ZERO')
    script.check_parity()
    script.parity_inject(0x81, 2)
    script.check_parity()
    script.end()
    return script


def run_ahb(slots):
    script = Script('ahb', slots, watchdog_us=16)
    rng = random.Random(16)
    script.traffic(TRAFFIC_RANDOM, percent=50)
    for address in REGISTERS:
        script.read(address)

    # Size, alignment, read-only and unmapped errors
    probe = request_add(6, 6, 6, 6)
    for size in (0, 1, 2, 4, 5, 6, 7):
        script.transfer(ADDRESS_STATUS, write=False, size=size, note='size %d' % size)
        script.transfer(ADDRESS_REQUEST, write=True, size=size, data=pair(probe), note='size %d' % size)
    for address in (0x01, 0x02, 0x04, 0x07, 0x09, 0x0C, 0x14, 0x1F, 0x22):
        script.transfer(address, write=False, note='unaligned')
        script.transfer(address, write=True, data=pair(probe), note='unaligned')
    for address in (ADDRESS_STATUS, ADDRESS_REJECT, ADDRESS_PARITY, ADDRESS_CONFIG, 0x28, 0x80, 0xF8):
        script.transfer(address, write=True, data=pair(probe), note='write not allowed')
    for address in (0x28, 0x30, 0x40, 0x80, 0xF8):
        script.transfer(address, write=False, note='unmapped')

    # IDLE, BUSY, unselected and SEQ transfers, another slave's wait states
    script.transfer(ADDRESS_REQUEST, write=True, trans=0, data=pair(probe), note='IDLE')
    script.transfer(ADDRESS_REQUEST, write=True, trans=1, data=pair(probe), note='BUSY')
    script.transfer(ADDRESS_REQUEST, write=True, selected=False, data=pair(probe), note='not selected')
    script.transfer(ADDRESS_STATUS, write=False, selected=False, other_waits=3, note='other slave, 3 wait states')
    script.transfer(ADDRESS_REQUEST, write=True, data=pair(request_add(0, 1, 0, 1)), note='after the other slave')
    script.transfer(ADDRESS_STATUS, write=False, selected=False, other_waits=2, note='other slave, 2 wait states')
    script.transfer(ADDRESS_CONFIG, write=False, trans=3, note='SEQ read after the other slave')
    script.transfer(ADDRESS_REQUEST, write=True, trans=3, data=pair(request_add(1, 2, 1, 2)), note='SEQ write')
    script.wait_done()
    for address in REGISTERS:
        script.read(address)

    # Wait states while the FIFO is full
    fill = [request_add((2 + index) % PORTS, index % slots, 0, out_slot)
            for index, out_slot in enumerate(range(3, slots))]
    script.write_requests(fill, note='output port 0 almost fully used')
    script.wait_done()
    slow = slowest_removes(script.model, 0)
    others = random_mapping(rng, slots, 20, exclude=list(script.model.standby) + [(0, k) for k in range(slots)])
    script.block([request_remove(0, out_slot) for out_slot in slow[:12]] + adds(others),
                 note='slow removes fill the FIFO')
    script.wait_done()

    # Writes while armed are queued until the FIFO is full, then end in ERROR
    free = free_outputs(script.model, exclude_ports=(0,))
    rng.shuffle(free)
    script.write(request_add(2, 2, *free.pop()), request_swap(), note='add and swap, the entry is taken whole')
    script.wait_armed()
    for index in range(8):
        script.write(request_add(3, index, *free.pop()), request_add(4, index, *free.pop()), wait_limit=0,
                     note='queued while armed' if index == 0 else '')
    script.write(request_add(5, 5, *free[-1]), request_add(5, 6, *free[-2]), response=ERROR, wait_limit=4,
                 note='armed and full')
    script.write(request_add(5, 7, *free[-3]), response=ERROR, wait_limit=4, note='armed and full')
    script.transfer(ADDRESS_STATUS, write=False, mask=0xFFFF, note='status read while armed and full')
    script.swap_next()
    script.wait_done()

    # A write already waiting when the swap arms
    script.write_requests([request_clear()] + [request_add(1 + index % 7, index, 0, index) for index in range(slots)],
                          note='output port 0 fully used again')
    script.wait_done()
    slow = slowest_removes(script.model, 0)
    free = free_outputs(script.model, exclude_ports=(0,))
    requests = [request_remove(0, slow[0]), request_remove(0, slow[1]),
                request_swap(), request_add(2, 3, *free[0])]
    requests += [request_add(3, index, *free[1 + index]) for index in range(12)]
    words = [pair(requests[index], requests[index + 1]) for index in range(0, len(requests), 2)]
    for word in words:
        script.execute_pair(word)
    script.emit('ARMED_FULL', b=len(words), note='two slow removes, then swap and add in one entry')
    for word in words:
        script.data(word)
    script.data(pair(request_add(6, 1, *free[20]), request_add(6, 2, *free[21])), 'write that must end in ERROR')
    script.transfer(ADDRESS_STATUS, write=False, mask=0xFFFF, note='status read while armed and full')
    script.swap_next()
    script.wait_done()
    for address in REGISTERS:
        script.read(address)
    script.end()
    return script


def slowest_removes(model, out_port):
    """Output slots of one output port, latest internal slot first, so that each remove searches longest."""
    used = [(internal, out_slot) for (port, out_slot), (_, _, internal) in model.standby.items() if port == out_port]
    return [out_slot for _, out_slot in sorted(used, reverse=True)]


def run_reset_core(slots):
    script = Script('reset_core', slots, watchdog_us=24)
    rng = random.Random(17)
    script.traffic(TRAFFIC_FULL)
    first = full_mapping(rng, slots)
    script.write_requests([request_clear()] + adds(first), note='every output slot used')
    script.wait_done()
    script.swap()
    script.parity_inject(0x0F, 2)
    script.check_parity()

    # Core reset in mid-traffic with a swap armed, ports 0 to 3 idle from then on
    outputs = sorted(first)
    rng.shuffle(outputs)
    script.write(request_remove(*outputs[0]), request_remove(*outputs[1]), note='standby differs')
    script.write(request_swap(), note='swap armed at the reset')
    script.wait_armed()
    script.reset_core(16, request_add(1, 1, *outputs[2]), request_add(2, 2, *outputs[3]), ports=0xF0)
    script.wait_done('counts after the core reset')
    script.check_parity()
    script.emit('SWAP_IGNORED', a=0, note='ing_swap after the reset, nothing armed')
    script.write(request_remove(*outputs[4]), request_remove(*outputs[5]), note='remove after reset')
    script.wait_done()

    # Every output slot again without a CLEAR, so stale maps would reject adds
    second = full_mapping(rng, slots)
    script.write_requests(adds(second), note='full configuration without a CLEAR')
    script.wait_done()
    script.swap()
    script.wait_frames(1)

    # Core reset in mid-provisioning, then a partial configuration
    third = full_mapping(rng, slots)
    script.block([request_clear()] + adds(third), interrupt=INTERRUPT_CORE, delay=60,
                 first_low=request_add(3, 3, 3, 3), note='full configuration cut by a core reset')
    script.wait_done('nothing survives the core reset')
    partial = random_mapping(rng, slots, 2 * slots, exclude=[(3, 3)])
    script.write_requests(adds(partial), note='partial configuration without a CLEAR')
    script.wait_done()
    script.swap()
    script.wait_frames(2)
    script.traffic(TRAFFIC_FULL)
    script.wait_frames(3)

    # Swap out the branches while every port still carries traffic
    script.write(request_clear(), request_swap(), note='branches swapped out')
    script.wait_armed()
    script.swap_next()
    script.wait_done()

    # Let ports 4 to 7 go idle across an early ing_sof, then reset the core once their gates have closed
    script.traffic(TRAFFIC_FULL, ports=0x0F)
    script.emit('PHASE', c=script.frame - 40, note='ing_sof 40 cycles early')
    script.wait_frames(5)
    script.reset_core(16)
    script.wait_done('counts after the reset of idle ports')

    # Read every slot of the idle ports, which must carry invalid words
    fourth = full_mapping(rng, slots)
    script.write_requests(adds(fourth), note='every input slot used')
    script.wait_done()
    script.swap()
    script.wait_frames(2)
    script.end()
    return script


def run_reset_fab(slots):
    script = Script('reset_fab', slots, watchdog_us=18)
    rng = random.Random(18)
    script.traffic(TRAFFIC_FULL)
    mapping = random_mapping(rng, slots, 4 * slots)
    script.write_requests([request_clear()] + adds(mapping), note='first configuration')
    script.wait_done()
    script.swap()

    # Fabric reset in mid-traffic, write in the first cycle after it
    free = [(port, out_slot) for port in range(PORTS) for out_slot in range(slots) if (port, out_slot) not in mapping]
    script.reset_fab(8, request_add(1, 1, *free[0]), request_add(2, 2, *free[1]))
    script.wait_done('configuration kept across the fabric reset')
    script.swap()
    script.wait_frames(1)

    # Fabric reset in mid-provisioning, unread requests written again
    second = full_mapping(rng, slots)
    keep = dict(list(second.items())[:-2])
    last = list(second.items())[-2:]
    script.block([request_clear()] + adds(keep), interrupt=INTERRUPT_FAB, delay=90,
                 first_low=request_add(last[0][1][0], last[0][1][1], *last[0][0]),
                 first_high=request_add(last[1][1][0], last[1][1][1], *last[1][0]),
                 note='full configuration cut by a fabric reset')
    script.wait_done()
    script.swap()
    script.wait_frames(2)
    script.end()
    return script


def run_reset_both(slots):
    script = Script('reset_both', slots, watchdog_us=20)
    rng = random.Random(19)
    script.traffic(TRAFFIC_RANDOM, percent=85)
    mapping = random_mapping(rng, slots, 3 * slots)
    script.write_requests([request_clear()] + adds(mapping), note='configuration after a random start')
    script.wait_done()
    script.swap()
    script.wait_frames(1)

    # Both resets during the replay of a swap, ports 4 to 7 idle from then on
    script.write_requests(adds(random_mapping(rng, slots, 40, exclude=list(mapping))), note='changes to replay')
    script.write(request_swap())
    script.wait_armed()
    script.swap_next(replay_seen=False)
    script.wait_cycles(script.frame + 40)
    script.reset_both(16, 8, request_add(4, 4, 4, 4), ports=0x0F)
    script.wait_done()
    script.block([request_clear()] + adds(mapping), interrupt=INTERRUPT_BOTH, delay=40,
                 note='provisioning cut by both resets')
    script.wait_done()
    script.write_requests(adds(mapping), note='configuration again without a CLEAR')
    script.wait_done()
    script.swap()
    script.wait_frames(2)
    script.traffic(TRAFFIC_RANDOM, percent=85)
    script.wait_frames(1)
    script.scan_reset()
    script.wait_done('state after the reset in scan mode')
    script.end()
    return script


def run_reset_cross(slots):
    script = Script('reset_cross', slots, watchdog_us=24)
    script.traffic(TRAFFIC_RANDOM, percent=60)
    script.write(request_clear())
    script.wait_done()
    script.reset_sweep(0, 0, 47, request_add(1, 2, 3, 4), request_add(5, 6, 7, 8))
    script.reset_sweep(1, 0, 17, request_add(2, 3, 4, 5), request_add(6, 7, 0, 9))
    script.end()
    return script


def run_frame(slots):
    script = Script('frame', slots, watchdog_us=24)
    rng = random.Random(20)
    script.traffic(TRAFFIC_RANDOM, percent=90)
    mapping = random_mapping(rng, slots, 5 * slots)
    script.write_requests([request_clear()] + adds(mapping), note='configuration')
    script.wait_done()
    script.swap()
    script.emit('MISS_SOF', a=0, note='missing ing_sof')
    script.wait_frames(1)
    script.emit('MISS_SOF', a=0, note='missing ing_sof')
    script.wait_frames(3)
    script.emit('PHASE', c=script.frame - 37, note='ing_sof 37 cycles early')
    script.wait_frames(5)
    script.emit('PHASE', c=script.frame + 50, note='ing_sof 50 cycles late')
    script.wait_frames(5)
    script.emit('PHASE', c=script.frame // 2 + 1, note='odd phase change')
    script.wait_frames(5)
    second = random_mapping(rng, slots, 5 * slots)
    script.write_requests([request_clear()] + adds(second), note='configuration at the new phase')
    script.wait_done()
    script.swap()
    script.wait_frames(2)

    # Let ports 4 to 7 go idle across a late ing_sof, then read every slot of them
    script.traffic(TRAFFIC_FULL)
    script.wait_frames(3)
    script.traffic(TRAFFIC_FULL, ports=0x0F)
    script.emit('PHASE', c=script.frame + 50, note='ing_sof 50 cycles late, ports 4 to 7 idle')
    script.wait_frames(5)
    third = full_mapping(rng, slots)
    script.write_requests([request_clear()] + adds(third), note='every input slot used, idle ports invalid')
    script.wait_done()
    script.swap()
    script.wait_frames(3)
    script.end()
    return script


def run_idle(slots):
    script = Script('idle', slots, watchdog_us=24)
    rng = random.Random(21)
    script.traffic(TRAFFIC_IDLE)
    script.wait_frames(2)
    mapping = random_mapping(rng, slots, 6 * slots)
    for port in range(PORTS):
        mapping[(port, slots - 2)] = (2, port)
        mapping[(port, slots - 1)] = (0, slots - 1 - port)
    script.write_requests([request_clear()] + adds(mapping), note='configuration while idle')
    script.wait_done()
    script.swap()
    script.wait_frames(2)
    script.traffic(TRAFFIC_FULL)
    script.wait_frames(3)
    script.wait_slot(slots // 3)
    script.traffic(TRAFFIC_FULL, ports=0xFA)
    script.wait_frames(5)
    script.wait_slot(slots // 2 + 1)
    script.traffic(TRAFFIC_FULL)
    script.wait_frames(3)
    script.traffic(TRAFFIC_IDLE)
    script.wait_frames(5)
    script.traffic(TRAFFIC_RANDOM, percent=70)
    script.wait_frames(2)
    script.write(request_clear(), request_swap(), note='last branches swapped out')
    script.wait_armed()
    script.swap_next()
    script.wait_done()
    script.wait_frames(6)
    script.write_requests(adds(random_mapping(rng, slots, 2 * slots)), note='active again')
    script.wait_done()
    script.swap()
    script.wait_frames(2)
    script.traffic(TRAFFIC_IDLE)
    script.wait_frames(4)
    script.end()
    return script


RUNS = ['workload', 'multicast', 'swap', 'remove', 'status', 'ahb', 'reset_core', 'reset_fab',
        'reset_both', 'reset_cross', 'frame', 'idle']


def build(name, slots, vectors):
    builders = {
        'workload': run_workload,
        'swap': run_swap,
        'remove': run_remove,
        'status': run_status,
        'ahb': run_ahb,
        'reset_core': run_reset_core,
        'reset_fab': run_reset_fab,
        'reset_both': run_reset_both,
        'reset_cross': run_reset_cross,
        'frame': run_frame,
        'idle': run_idle,
    }
    if name == 'multicast':
        return run_multicast(slots, vectors)
    return builders[name](slots)


# Output files

def header_lines(slots, what):
    return ['// Generated by model/tst_model.py --slots %d; do not edit.' % slots,
            '// %s' % what]


def write_script(directory, script):
    lines = header_lines(script.slots, 'Bench commands of run %s.' % script.name)
    for word, note in script.lines:
        lines.append('%016x%s' % (word, ('  // ' + note) if note else ''))
    with open(os.path.join(directory, script.name + '.hex'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def write_tables(directory, script):
    lines = header_lines(script.slots, 'Configuration tables of run %s: 512 entries each, '
                         'output port x 64 + output slot, 0x1000 | input port << 8 | input slot.'
                         % script.name)
    for index, table in enumerate(script.tables):
        lines.append('// table %d, %d branches' % (index, len(table)))
        for out_port in range(PORTS):
            for out_slot in range(64):
                source = table.get((out_port, out_slot))
                lines.append('%04x' % (0 if source is None else 0x1000 | (source[0] << 8) | source[1]))
    with open(os.path.join(directory, script.name + '_tables.hex'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def write_vectors(directory, slots, vectors):
    for name, what in (('multicast_ingress', 'Ingress pins per core cycle from the swap frame: '
                        'ing_sof [529], ing_swap [528], ing_valid [527:520], ing_parity [519:512], ing_data.'),
                       ('multicast_egress', 'Egress pins per core cycle from the same cycle: '
                        'egr_sof [529], egr_valid [527:520], egr_parity [519:512], egr_data.')):
        lines = header_lines(slots, what)
        lines += ['%0133x' % value for value in vectors[name]]
        with open(os.path.join(directory, name + '.hex'), 'w') as handle:
            handle.write('\n'.join(lines) + '\n')


def main(argv=None):
    parser = argparse.ArgumentParser(description='Generate the Aucilla-TST bench vectors.')
    parser.add_argument('--slots', type=int, default=64)
    parser.add_argument('--out', required=True)
    parser.add_argument('--runs', nargs='*', default=RUNS)
    options = parser.parse_args(argv)
    os.makedirs(options.out, exist_ok=True)
    vectors = {}
    for name in options.runs:
        script = build(name, options.slots, vectors)
        write_script(options.out, script)
        write_tables(options.out, script)
        print('model: %-12s SLOTS %d, %5d lines, %2d tables, %3d requests executed'
              % (name, options.slots, len(script.lines), len(script.tables), script.model.executed))
    if vectors:
        write_vectors(options.out, options.slots, vectors)
        print('model: multicast vectors, %d ingress and %d egress cycles'
              % (len(vectors['multicast_ingress']), len(vectors['multicast_egress'])))
    return 0


if __name__ == '__main__':
    sys.exit(main())
