from cnm_model import Port, SuppressionArbiter, make_event, split_notification, split_req_info, vc_class


def fill(port, vc, group, flits):
    while flits > 0:
        step = min(flits, 15)
        port.cycle(enqueue=make_event(vc, group, step))
        flits -= step


def drain(port, vc, group, flits):
    while flits > 0:
        step = min(flits, 15)
        port.cycle(dequeue=make_event(vc, group, step))
        flits -= step


def test_vc_class_mapping():
    assert [vc_class(vc) for vc in range(8)] == [0, 0, 1, 1, 2, 2, 3, 3]


def test_group_hysteresis_edges():
    port = Port()
    fill(port, 0, 4, 0x1FF)
    assert not port.group_congested[4]
    port.cycle(enqueue=make_event(0, 4, 1))
    assert port.group_congested[4]
    drain(port, 0, 4, 0x200 - 0x180)
    assert port.group_count[4] == 0x180 and port.group_congested[4]
    port.cycle(dequeue=make_event(0, 4, 1))
    assert not port.group_congested[4]


def test_enqueue_and_dequeue_together_are_net():
    port = Port()
    port.cycle(enqueue=make_event(1, 2, 10))
    port.cycle(enqueue=make_event(1, 2, 3), dequeue=make_event(1, 2, 5))
    assert port.group_count[2] == 8
    assert port.vc_count[1] == 8


def test_saturation_sets_sticky_bits_and_counts():
    port = Port()
    port.cycle(dequeue=make_event(2, 9, 4))
    assert port.group_count[9] == 0 and port.vc_count[2] == 0
    assert port.vc_saturated and port.group_saturated
    assert port.counter_errors == 2

    fill(port, 3, 10, 4095)
    port.cycle(enqueue=make_event(3, 10, 15))
    assert port.group_count[10] == 4095
    assert port.counter_errors == 3


def test_groups_beyond_the_count_share_counters():
    port = Port(group_counters=64)
    port.cycle(enqueue=make_event(0, 5, 7))
    port.cycle(enqueue=make_event(4, 69, 9))
    assert port.group_count[5] == 16
    assert port.latest_group[5] == 69 and port.latest_vc[5] == 4


def test_hottest_prefers_largest_then_lowest_index_and_skips_notified():
    port = Port()
    fill(port, 0, 12, 600)
    fill(port, 0, 3, 600)
    fill(port, 0, 30, 550)
    assert port.hottest() == 3
    port.grant(3)
    assert port.hottest() == 12
    port.grant(12)
    assert port.hottest() == 30
    port.cycle(expire_group=3)
    assert port.hottest() == 30
    port.cycle()
    assert port.hottest() == 3 and port.notified[12]


def test_leaving_congestion_clears_notified():
    port = Port()
    fill(port, 0, 6, 600)
    port.grant(6)
    port.cycle(dequeue=make_event(0, 6, 15))
    port.cycle(dequeue=make_event(0, 6, 15))
    assert port.notified[6]
    while port.group_count[6] >= 0x180:
        port.cycle(dequeue=make_event(0, 6, 15))
    assert not port.notified[6]


def test_case_s2_request_names_class_of_latest_enqueue():
    port = Port()
    for group in range(10, 20):
        fill(port, 6, group, 200)
    fill(port, 0, 5, 1200)
    assert port.vc_count[6] == 2000 and port.vc_count[0] == 1200

    counter, info = port.request()
    fields = split_req_info(info)
    assert counter == 5
    assert fields == {"group": 5, "class": 0, "severity": 1, "vc": 0, "count": 1200, "vc_level": 1}
    assert vc_class(max(range(8), key=lambda vc: port.vc_count[vc])) == 3


def granted_port(group=7):
    port = Port()
    fill(port, 0, group, 600)
    fill(port, 0, 20, 550)
    return port


def test_notified_set_one_edge_after_the_grant_edge():
    port = granted_port()
    port.grant(7)
    assert port.hottest() == 20
    port.cycle()
    assert not port.notified[7] and port.hottest() == 20
    port.cycle()
    assert port.notified[7] and port.hottest() == 20


def test_expiry_at_the_grant_edge_or_the_edge_after_cancels_the_set():
    for expiry_edge in (0, 1):
        port = granted_port()
        port.grant(7)
        for edge in range(3):
            port.cycle(expire_group=7 if edge == expiry_edge else None)
        assert not port.notified[7] and port.hottest() == 7


def test_expiry_after_the_set_clears_the_bit():
    port = granted_port()
    port.grant(7)
    port.cycle()
    port.cycle()
    assert port.notified[7]
    port.cycle(expire_group=7)
    assert not port.notified[7] and port.hottest() == 7


def test_expiry_before_the_grant_edge_leaves_the_bit_set():
    port = granted_port()
    port.cycle(expire_group=7)
    port.grant(7)
    port.cycle()
    port.cycle()
    assert port.notified[7] and port.hottest() == 20


def test_expiry_of_another_group_on_the_counter_does_not_cancel():
    port = granted_port()
    port.grant(7)
    port.cycle(expire_group=7 + port.group_counters)
    port.cycle()
    assert port.notified[7]


def shared_counter_port():
    port = Port(group_counters=48)
    fill(port, 0, 5, 600)
    assert port.request()[0] == 5
    port.grant(5)
    port.cycle()
    port.cycle(enqueue=make_event(0, 53, 1))
    assert port.notified[5] and port.latest_group[5] == 53 and port.group_congested[5]
    return port


def test_expiry_of_the_notified_group_clears_a_shared_counter():
    port = shared_counter_port()
    port.cycle(expire_group=5)
    assert not port.notified[5]
    counter, info = port.request()
    assert counter == 5 and split_req_info(info)["group"] == 53


def test_expiry_of_another_group_of_a_shared_counter_leaves_the_bit():
    port = shared_counter_port()
    port.cycle(expire_group=53)
    assert port.notified[5] and port.request() is None
    port.cycle(expire_group=5)
    assert not port.notified[5]


def test_grant_edge_expiry_matches_the_granted_group():
    for expiry_group, notified in ((5, False), (53, True)):
        port = Port(group_counters=48)
        fill(port, 0, 5, 600)
        port.grant(5)
        port.cycle(enqueue=make_event(0, 53, 1), expire_group=expiry_group)
        port.cycle()
        assert port.notified[5] == notified


def test_set_edge_expiry_matches_the_granted_group():
    for expiry_group, notified in ((5, False), (53, True)):
        port = Port(group_counters=48)
        fill(port, 0, 5, 600)
        port.grant(5)
        port.cycle(enqueue=make_event(0, 53, 1))
        port.cycle(expire_group=expiry_group)
        assert port.notified[5] == notified


def test_lasting_congestion_on_a_shared_counter_is_reported_every_interval():
    interval = 30
    port = Port(group_counters=48)
    arbiter = SuppressionArbiter(interval=interval)
    fill(port, 0, 5, 600)
    expire_pins = None
    sent = []
    for cycle in range(4 * (interval + 3) + 1):
        request = port.request()
        requests = {0: request[1]} if request else {}
        grants, notification, broadcast = arbiter.cycle(requests)
        if 0 in grants:
            port.grant(request[0])
        if notification is not None:
            sent.append((cycle, split_notification(notification)["group"]))
        port.cycle(enqueue=make_event(0, 53, 1) if cycle == 5 else None, expire_group=expire_pins)
        expire_pins = broadcast
    assert port.group_congested[5]
    assert sent == [(0, 5)] + [(repeat * (interval + 3), 53) for repeat in range(1, 5)]
