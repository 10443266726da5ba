from cnm_model import (Lfsr, SuppressionArbiter, admit, build_notification, cut_info, split_notification,
                       split_req_info)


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
