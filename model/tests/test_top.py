import random

import pytest

from cnm_model import (PORTS, Lfsr, SuppressionArbiter, SuppressionCopy, admit, build_notification, cut_info,
                       split_notification, split_req_info)


def info(group, traffic_class=0, count=600):
    return group | (traffic_class << 7) | (1 << 9) | (count << 14)


def run_idle(arbiter, until):
    broadcasts = []
    while arbiter.time < until:
        time = arbiter.time
        _, _, broadcast = arbiter.cycle({})
        if broadcast is not None:
            broadcasts.append((time, broadcast))
    return broadcasts


def test_two_ports_on_one_group_send_once():
    arbiter = SuppressionArbiter(interval=1000)
    grants, notification, _ = arbiter.cycle({2: info(17), 5: info(17)})
    assert grants == {2: "sent"}
    assert split_notification(notification)["source_port"] == 2
    grants, notification, _ = arbiter.cycle({5: info(17)})
    assert grants == {5: "dropped"} and notification is None
    assert arbiter.sent == 1 and arbiter.dropped == 1


def test_round_robin_moves_past_the_winner():
    arbiter = SuppressionArbiter()
    order = []
    requests = {port: info(40 + port) for port in (1, 4, 6)}
    for _ in range(3):
        grants, _, _ = arbiter.cycle(requests)
        winner = [port for port, kind in grants.items() if kind == "sent"][0]
        order.append(winner)
        del requests[winner]
    assert order == [1, 4, 6]


def test_disabled_or_full_output_sends_nothing_but_still_drops():
    arbiter = SuppressionArbiter()
    arbiter.cycle({0: info(8)})
    arbiter.enable = False
    grants, notification, _ = arbiter.cycle({1: info(8), 2: info(9)})
    assert grants == {1: "dropped"} and notification is None
    arbiter.enable = True
    grants, notification, _ = arbiter.cycle({2: info(9)}, occupancy=4)
    assert grants == {} and notification is None


def test_case_s3_simultaneous_expiries_are_each_broadcast():
    arbiter = SuppressionArbiter(interval=1000)
    arbiter.cycle({0: info(3)})
    run_idle(arbiter, 500)
    arbiter.interval = 500
    arbiter.cycle({1: info(9)})
    assert run_idle(arbiter, 1001) == []
    assert arbiter.suppressed[3] and arbiter.suppressed[9]

    grants, _, broadcast = arbiter.cycle({2: info(9)})
    assert broadcast == 3 and grants == {2: "dropped"}
    grants, _, broadcast = arbiter.cycle({2: info(9)})
    assert broadcast == 9 and grants == {2: "dropped"}
    grants, _, broadcast = arbiter.cycle({2: info(9)})
    assert broadcast is None and grants == {2: "sent"}
    assert arbiter.broadcasts == 2


def test_notification_fields_and_cut_info():
    request = 77 | (2 << 7) | (3 << 9) | (5 << 11) | (0xABC << 14) | (0x2D << 26)
    word = build_notification(6, 3, request, 0x55, 0x1234)
    fields = split_notification(word)
    assert fields == {"target_port": 3, "source_tile": 6, "source_port": 3, "group": 77, "class": 2,
                      "severity": 3, "vc": 5, "count": 0xABC, "vc_level": 0x2D, "sequence": 0x55,
                      "timestamp": 0x1234}
    assert cut_info(word) == 77 | (2 << 7) | (3 << 9) | ((0xABC >> 7) << 11)
    assert split_req_info(request)["count"] == 0xABC


def test_sequence_numbers_start_at_zero_and_wrap():
    arbiter = SuppressionArbiter(interval=1)
    sequences = []
    for cycle in range(130):
        _, notification, _ = arbiter.cycle({cycle % 8: info(cycle % 128)})
        sequences.append(split_notification(notification)["sequence"])
    assert sequences[:3] == [0, 1, 2] and sequences[128] == 0


def test_lfsr_samples_and_period():
    lfsr = Lfsr()
    assert [lfsr.next_sample() for _ in range(3)] == [0xCE1, 0x670, 0xB38]
    lfsr = Lfsr()
    steps = 0
    while True:
        lfsr.next_sample()
        steps += 1
        if lfsr.state == Lfsr.SEED:
            break
    assert steps == 65535


def test_admit_rule():
    assert admit(4095, 4095)
    assert admit(0, 0)
    assert not admit(1, 0)


class Loop:
    """The top's arbiter with eight partition copies; requests change at every edge as req_info may."""

    def __init__(self, interval):
        self.arbiter = SuppressionArbiter(interval=interval)
        self.copies = [SuppressionCopy() for _ in range(PORTS)]
        self.presented = {}

    def cycle(self, next_groups, occupancy=0):
        """Run the cycle of the presented requests, then load next_groups ({port: group}) at its edge."""
        requests = {port: info(group) for port, group in self.presented.items()}
        bits = {port: self.copies[port].req_suppressed for port in self.presented}
        pins = (self.arbiter.sent_group, self.arbiter.expire_group)
        grants, _, broadcast = self.arbiter.cycle(requests, occupancy, partition_bits=bits)
        for port, copy in enumerate(self.copies):
            copy.edge(next_groups.get(port), *pins)
        self.presented = dict(next_groups)
        return grants, broadcast


def test_qualification_equals_the_table_under_random_traffic():
    rng = random.Random(5)
    for interval in (1, 2, 3, 7, 20):
        loop = Loop(interval)
        reference = SuppressionArbiter(interval=interval)
        for _ in range(4000):
            requests = {port: info(group) for port, group in loop.presented.items()}
            occupancy = rng.choice([0, 0, 0, 4])
            expected, _, _ = reference.cycle(requests, occupancy)
            next_groups = {port: rng.randrange(12) for port in range(PORTS) if rng.random() < 0.6}
            grants, _ = loop.cycle(next_groups, occupancy)
            assert grants == expected


def test_a_wrong_partition_bit_is_caught():
    loop = Loop(interval=1000)
    loop.cycle({0: 30})
    loop.copies[0].req_suppressed = True
    with pytest.raises(AssertionError):
        loop.cycle({})


def test_case_g1_loser_reloads_with_another_group():
    loop = Loop(interval=1000)
    loop.cycle({2: 17, 5: 17})
    grants, _ = loop.cycle({2: 50, 5: 17})
    assert grants == {2: "sent"}
    grants, _ = loop.cycle({5: 40})
    assert grants == {2: "sent", 5: "dropped"}
    grants, _ = loop.cycle({})
    assert grants == {5: "sent"}
    assert split_req_info(info(40))["group"] == 40 and loop.arbiter.suppressed[40]


def test_case_g1_group_sent_elsewhere_is_suppressed_in_each_following_cycle():
    loop = Loop(interval=1000)
    loop.cycle({1: 20})
    loop.cycle({3: 20})
    for port, next_groups in ((3, {4: 20}), (4, {6: 20}), (6, {})):
        if port == 6:
            assert loop.copies[6].req_suppressed and 20 not in (loop.arbiter.sent_group, loop.arbiter.sent_before)
        grants, _ = loop.cycle(next_groups)
        assert grants == {port: "dropped"}


def test_case_g2_requests_in_each_of_the_two_cycles_after_an_expiry():
    for wait in (0, 1):
        loop = Loop(interval=5)
        loop.cycle({4: 20})
        loop.cycle({})
        broadcast = None
        while broadcast != 20:
            _, broadcast = loop.cycle({})
        assert loop.copies[5].bits[20]
        for _ in range(wait):
            loop.cycle({})
        loop.cycle({5: 20})
        grants, _ = loop.cycle({})
        assert grants == {5: "sent"}


def test_each_rule_of_the_qualification_decides():
    arbiter = SuppressionArbiter()
    arbiter.sent_group, arbiter.expire_group, arbiter.sent_before, arbiter.expire_before = 1, 2, 3, 4
    assert [arbiter.qualify(group, partition_bit) for group, partition_bit in
            ((1, False), (2, True), (3, False), (4, True), (5, True), (5, False))] == [True, False, True, False, True,
                                                                                       False]
    arbiter.expire_group = 1
    assert arbiter.qualify(1, False)
    arbiter.expire_group = 2
    arbiter.sent_before = 2
    assert not arbiter.qualify(2, True)
