# Aucilla-TST model tests

import random

import pytest

import tst_model as reference


def add(model, in_port, in_slot, out_port, out_slot):
    return model.execute(reference.request_add(in_port, in_slot, out_port, out_slot))


def test_first_fit_shares_a_slot_between_disjoint_ports():
    model = reference.Slice()
    assert add(model, 0, 5, 0, 0) == ('placed', 0)
    assert add(model, 1, 6, 1, 0) == ('placed', 0)
    assert add(model, 0, 7, 1, 1) == ('placed', 1)
    assert add(model, 2, 0, 1, 2) == ('placed', 2)
    assert add(model, 2, 1, 3, 0) == ('placed', 0)


def test_remove_frees_both_sides_and_a_second_remove_is_rejected():
    model = reference.Slice()
    add(model, 0, 0, 0, 0)
    add(model, 0, 1, 1, 0)
    assert model.execute(reference.request_remove(0, 0)) == ('removed', 0)
    assert model.execute(reference.request_remove(0, 0)) == ('reject', reference.REASON_NO_BRANCH)
    assert add(model, 2, 2, 0, 0) == ('placed', 0)
    assert model.reject_count == 1
    assert model.first_reject == (reference.request_remove(0, 0), reference.REASON_NO_BRANCH)


def test_reasons_and_first_reject_held():
    model = reference.Slice(48)
    add(model, 0, 0, 0, 0)
    assert add(model, 1, 1, 0, 0) == ('reject', reference.REASON_SOURCE)
    assert add(model, 1, 48, 0, 1) == ('reject', reference.REASON_RANGE)
    assert model.execute(reference.request_remove(0, 63)) == ('reject', reference.REASON_RANGE)
    assert model.execute(reference.request_remove(2, 2)) == ('reject', reference.REASON_NO_BRANCH)
    assert model.execute(9 << 28) == ('reject', reference.REASON_OPCODE)
    assert model.reject_count == 5
    value, mask = model.reject_word()
    assert value & reference.MASK32 == reference.request_add(1, 1, 0, 0)
    assert (value >> 32) & 0xF == 0x8 | reference.REASON_SOURCE
    assert model.execute(reference.request_nop()) is None
    assert model.executed == 6
    model.execute(reference.request_clear_status())
    assert model.reject_word() == (0, reference.MASK64)


def test_reject_count_goes_past_eight_bits_and_saturates():
    model = reference.Slice()
    for index in range(300):
        assert model.execute(reference.request_remove(index % 8, index % 64)) == ('reject', reference.REASON_NO_BRANCH)
    assert model.reject_word()[0] >> 48 == 300
    model.execute(reference.request_clear_status())
    assert model.reject_word() == (0, reference.MASK64)
    model.reject_count = 0xFFFE
    model.execute(reference.request_remove(0, 0))
    model.execute(reference.request_remove(0, 0))
    assert model.reject_word()[0] >> 48 == 0xFFFF


def test_no_free_slot_only_beyond_the_provisioning_rule():
    for slots in (48, 64):
        model = reference.Slice(slots)
        for request in reference.fill_input_port(slots, 1):
            assert model.execute(request)[0] == 'placed'
        assert model.internal_slot(0, slots - 1) == 2 * slots - 1
        assert add(model, 1, 0, 2, slots - 1) == ('reject', reference.REASON_NO_SLOT)


@pytest.mark.parametrize('slots', [48, 56, 64])
def test_first_fit_never_fails_within_the_rule(slots):
    rng = random.Random(slots)
    model = reference.Slice(slots)
    for _ in range(4000):
        in_count = [bin(busy).count('1') for busy in model.in_busy]
        out_count = [bin(busy).count('1') for busy in model.out_busy]
        if model.standby and rng.random() < 0.45:
            out_port, out_slot = rng.choice(sorted(model.standby))
            assert model.execute(reference.request_remove(out_port, out_slot))[0] == 'removed'
            continue
        in_port, out_port = rng.randrange(reference.PORTS), rng.randrange(reference.PORTS)
        free = [k for k in range(slots) if (out_port, k) not in model.standby]
        if in_count[in_port] >= slots or out_count[out_port] >= slots or not free:
            continue
        result = add(model, in_port, rng.randrange(slots), out_port, rng.choice(free))
        assert result[0] == 'placed'
        assert result[1] < 2 * slots


def test_review_case_at_48_slots_fails_without_the_rule():
    # 58 branches on input 0 and 46 on output 0 fill all 96 internal slots
    model = reference.Slice(48)
    used = {port: set() for port in range(reference.PORTS)}

    def place(in_port, out_port, expected):
        out_slot = min(set(range(48)) - used[out_port])
        used[out_port].add(out_slot)
        assert add(model, in_port, out_slot % 48, out_port, out_slot) == ('placed', expected)
        return out_slot

    for internal in range(58):
        place(0, 1 + internal % 7, internal)
    next_slot = 58
    for in_port in range(1, 8):
        temporary = []
        for internal in range(58):
            out_port = 2 + (internal % 6)
            if out_port == 1 + internal % 7:
                out_port = 2 + (internal + 1) % 6
            temporary.append((out_port, place(in_port, out_port, internal)))
        for _ in range(min(6, 96 - next_slot)):
            place(in_port, 0, next_slot)
            next_slot += 1
        for out_port, out_slot in temporary:
            assert model.execute(reference.request_remove(out_port, out_slot))[0] == 'removed'
            used[out_port].discard(out_slot)
    for internal in range(8):
        place(7, 0, internal)
    assert bin(model.in_busy[0]).count('1') == 58
    assert bin(model.out_busy[0]).count('1') == 46
    assert max(bin(busy).count('1') for busy in model.in_busy + model.out_busy) <= 64
    assert model.in_busy[0] | model.out_busy[0] == (1 << 96) - 1
    assert add(model, 0, 1, 0, 47) == ('reject', reference.REASON_NO_SLOT)


def test_swap_takes_the_configuration_built_before_it():
    model = reference.Slice()
    add(model, 3, 4, 5, 6)
    model.execute(reference.request_swap())
    model.execute(reference.request_clear())
    assert model.take_swap() == {(5, 6): (3, 4)}
    assert model.standby == {}
    assert model.status_word() == (3 << 48) | (1 << 8) | (1 << 3)


def test_latency_and_egress_trace():
    slots = 64
    assert reference.latency(slots, 0, slots - 1) == 387
    assert reference.latency(48, 0, 47) == 3 * 96 + 3
    words = [[(port * 1000 + slot, slot % 2) for slot in range(slots)] for port in range(reference.PORTS)]
    frame = reference.IngressFrame(0, words, {(2, 9): (4, 3), (6, 0): (4, 3), (1, 5): (0, 2)})
    trace = reference.egress_trace(slots, [frame], 0, 400)
    assert trace[261][0] == 1 and sum(line[0] for line in trace) == 1
    for offset in (0, 1):
        sof, valid, parity, data = trace[261 + 18 + offset]
        assert valid[2] == 1 and data[2] == 4003 and parity[2] == reference.even_parity(4003)
        assert trace[261 + offset][1][6] == 1
    assert trace[261 + 10][1][1] == 0 and trace[261 + 10][3][1] == 0
    assert sum(sum(line[1]) for line in trace) == 2 * (1 + 1)


def test_bus_responses():
    assert reference.bus_response(0x00, True, 3) == reference.OKAY
    assert reference.bus_response(0x08, True, 3) == reference.ERROR
    assert reference.bus_response(0x08, False, 2) == reference.ERROR
    assert reference.bus_response(0x0C, False, 3) == reference.ERROR
    assert reference.bus_response(0x28, False, 3) == reference.ERROR
    assert reference.bus_response(0x20, False, 3) == reference.OKAY


def test_every_run_builds_at_both_sizes():
    for slots in (48, 64):
        vectors = {}
        for name in reference.RUNS:
            script = reference.build(name, slots, vectors)
            assert script.lines[0][0] >> 56 == reference.COMMANDS['HEADER']
            assert script.lines[-1][0] == 0x454E44
        assert len(vectors['multicast_egress']) == 5 * 2 * slots + 5
