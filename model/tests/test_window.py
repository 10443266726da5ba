from cnm_model import WINDOW_FULL, WindowEngine, age, cut, entry_index, entry_location, pack_word, restored


def test_restore_catches_up_and_saturates():
    assert restored(1000, 10, 100) == 2000
    assert restored(4000, 10, 100) == WINDOW_FULL
    assert restored(1000, 3, 0) == 1003


def test_cut_with_shift_and_floor():
    assert cut(4095, 2, 0x100) == 4095 - 1023
    assert cut(2000, 1, 0) == 1000
    assert cut(300, 2, 0x100) == 0x100
    assert cut(200, 2, 0x100) == 200
    assert cut(2000, 0, 0) == 1000


def test_age_is_modular():
    assert age(5, 16380) == 9
    assert age(100, 100) == 0


def test_entry_location():
    assert entry_location(entry_index(5, 0)) == (0, 10)
    assert entry_location(entry_index(5, 3)) == (1, 11)
    assert entry_location(entry_index(127, 2)) == (0, 255)


def test_cut_on_unmarked_entry_uses_full_window():
    engine = WindowEngine(step=16, shift=2, floor=0x100)
    engine.accept_cut(9, 1)
    assert engine.window(9, 1) == cut(WINDOW_FULL, 2, 0x100)
    engine.resolve_all()
    assert engine.window(9, 1) == 3072
    assert engine.counters["update_writes"] == 1


def s4_engine():
    engine = WindowEngine(step=100, shift=1, floor=0)
    engine.advance_ticks(100)
    engine.write_entry(entry_index(5, 0), pack_word(2000, 100))
    return engine


def test_case_s4_cut_applies_at_arrival_tick():
    late = s4_engine()
    late.accept_cut(5, 0)
    late.advance_ticks(10)
    assert late.window(5, 0) == 2000
    late.resolve_all()
    assert late.window(5, 0) == 2000

    early = s4_engine()
    early.accept_cut(5, 0)
    early.resolve_all()
    early.advance_ticks(10)
    assert early.window(5, 0) == 2000

    assert cut(restored(2000, 10, 100), 1, 0) == 1500


def test_case_s4_two_cuts_in_order_whenever_read():
    results = []
    for resolve_tick in (101, 106, 110):
        engine = s4_engine()
        engine.accept_cut(5, 0)
        engine.advance_ticks(5)
        engine.accept_cut(5, 0)
        engine.advance_ticks(resolve_tick - 105 if resolve_tick > 105 else 0)
        engine.resolve_all()
        engine.advance_ticks(110 - engine.tick)
        results.append(engine.window(5, 0))
    assert results == [1250, 1250, 1250]


def test_case_s1_ageing_keeps_window_full_after_wrap():
    engine = WindowEngine(step=1, shift=1, floor=0)
    engine.accept_cut(5, 0)
    engine.resolve_all()
    entry = entry_index(5, 0)
    assert engine.window(5, 0) == 2048

    engine.advance_ticks(2046)
    assert engine.window(5, 0) == 4094
    engine.advance_ticks(1)
    assert engine.window(5, 0) == WINDOW_FULL

    engine.advance_ticks(4096 - 2047)
    assert engine.marked[entry] and engine.old[entry]
    engine.advance_ticks(4096)
    assert not engine.marked[entry]
    assert engine.counters["aged_events"] == 1

    engine.advance_ticks(16389 - 8192)
    assert engine.tick == 5
    assert engine.window(5, 0) == WINDOW_FULL
    assert restored(2048, age(engine.tick, 0), 1) == 2053


def test_case_s1_waiting_cut_is_forced_before_it_ages():
    engine = WindowEngine(step=1, shift=1, floor=0)
    engine.accept_cut(5, 0)
    engine.advance_ticks(8192)
    assert engine.counters["forced_reads"] == 1
    assert engine.window(5, 0) == WINDOW_FULL
    engine.advance_ticks(16389 - 8192)
    assert engine.window(5, 0) == WINDOW_FULL


def test_sweep_unmarks_full_entries_without_writing():
    engine = WindowEngine(step=16, shift=2, floor=0x100)
    engine.accept_cut(3, 2)
    engine.resolve_all()
    entry = entry_index(3, 2)
    writes = engine.counters["update_writes"]
    engine.sweep(entry)
    assert engine.marked[entry]
    engine.advance_ticks((4095 - 3072 + 15) // 16)
    engine.sweep(entry)
    assert not engine.marked[entry]
    assert engine.counters["restores"] == 1
    assert engine.counters["update_writes"] == writes


def test_injected_errors_are_corrected_or_scrubbed():
    engine = WindowEngine(step=16, shift=2, floor=0x100)
    engine.inject_mask = 1 << 3
    engine.accept_cut(7, 0)
    engine.resolve_all()
    assert engine.inject_mask == 0
    assert engine.window(7, 0) == 3072
    assert engine.counters["ecc_corrected"] == 1

    engine.inject_mask = (1 << 20) | (1 << 30)
    engine.accept_cut(8, 0)
    engine.resolve_all()
    assert engine.window(8, 0) == WINDOW_FULL
    assert engine.counters["ecc_uncorrectable"] == 1
    assert engine.uncorrectable_seen
    assert not engine.marked[entry_index(8, 0)]


def test_prescale_sets_tick_rate():
    engine = WindowEngine(prescale=3)
    engine.advance_cycles(4 * 10)
    assert engine.tick == 10


def test_entry_write_and_read():
    engine = WindowEngine()
    entry = entry_index(20, 3)
    engine.write_entry(entry, pack_word(1000, 7))
    assert engine.read_entry(entry) == pack_word(1000, 7) | (1 << 26)
    engine.write_entry(entry, pack_word(4095, 9))
    assert engine.read_entry(entry) == pack_word(4095, 9)


def waiting_cut(stamp_ahead, window=1000, inject_mask=0):
    """A cut arriving at tick 200 meets a word stamped stamp_ahead ticks later, written while the cut waits."""
    engine = WindowEngine(step=16, shift=1, floor=0)
    engine.advance_ticks(200)
    engine.accept_cut(5, 0)
    engine.inject_mask = inject_mask
    engine.write_entry(entry_index(5, 0), pack_word(window, 200 + stamp_ahead))
    return engine


def stored_word(engine):
    return engine.read_entry(entry_index(5, 0)) & ((1 << 26) - 1)


def test_cut_on_a_later_word_keeps_its_timestamp():
    engine = WindowEngine(step=16, shift=1, floor=0)
    engine.advance_ticks(200)
    engine.accept_cut(5, 0)
    engine.advance_ticks(25)
    engine.write_entry(entry_index(5, 0), pack_word(1000, 225))
    assert engine.window(5, 0) == 500
    engine.resolve_all()
    assert engine.window(5, 0) == 500
    assert stored_word(engine) == pack_word(500, 225)
    engine.advance_ticks(10)
    assert engine.window(5, 0) == 660


def test_cut_on_a_word_8192_ticks_later_is_not_restored():
    engine = waiting_cut(8192)
    engine.resolve_all()
    assert stored_word(engine) == pack_word(500, 200 + 8192)


def test_cut_on_a_word_8193_ticks_later_takes_it_as_old():
    engine = waiting_cut(8193)
    engine.resolve_all()
    assert stored_word(engine) == pack_word(2048, 200)


def test_cut_on_an_older_written_word_restores_it_to_the_arrival():
    engine = WindowEngine(step=16, shift=1, floor=0)
    engine.advance_ticks(200)
    engine.accept_cut(5, 0)
    engine.advance_ticks(10)
    engine.write_entry(entry_index(5, 0), pack_word(1000, 150))

    # 1000 + 16 * 50 = 1800 cut to 900 at tick 200
    assert engine.window(5, 0) == 900 + 16 * 10
    engine.resolve_all()
    assert stored_word(engine) == pack_word(900, 200)


def test_cuts_around_an_older_register_write_keep_their_own_rule():
    engine = WindowEngine(step=16, shift=1, floor=0)
    engine.advance_ticks(200)
    engine.accept_cut(5, 0)
    engine.advance_ticks(10)
    engine.accept_cut(5, 0)
    engine.advance_ticks(5)
    engine.write_entry(entry_index(5, 0), pack_word(1000, 150))
    engine.advance_ticks(5)
    engine.accept_cut(5, 0)

    # 1800 cut to 900 at tick 200, 1060 to 530 at tick 210 and 690 to 345 at tick 220
    assert engine.window(5, 0) == 345
    engine.resolve_all()
    assert stored_word(engine) == pack_word(345, 220)


def test_cut_on_a_later_word_that_is_not_live_is_unchanged():
    unmarked = waiting_cut(25, window=WINDOW_FULL)
    uncorrectable = waiting_cut(25, inject_mask=(1 << 20) | (1 << 30))
    assert not unmarked.marked[entry_index(5, 0)] and uncorrectable.marked[entry_index(5, 0)]
    for engine in (unmarked, uncorrectable):
        engine.resolve_all()
        assert engine.read_entry(entry_index(5, 0)) == pack_word(2048, 200) | (1 << 26)
    assert uncorrectable.counters["ecc_uncorrectable"] == 1


def test_cuts_around_a_register_write_keep_their_order():
    engine = WindowEngine(step=16, shift=1, floor=0)
    engine.advance_ticks(200)
    engine.accept_cut(5, 0)
    engine.advance_ticks(10)
    engine.accept_cut(5, 0)
    engine.advance_ticks(15)
    engine.write_entry(entry_index(5, 0), pack_word(1000, 225))
    engine.advance_ticks(5)
    engine.accept_cut(5, 0)
    assert engine.window(5, 0) == 165
    engine.resolve_all()
    assert stored_word(engine) == pack_word(165, 230)


def test_cut_on_a_word_written_by_a_forced_cut_restores_it():
    engine = WindowEngine(step=1, shift=1, floor=0)
    entry = entry_index(5, 0)
    engine.advance_ticks(70)
    engine.write_entry(entry, pack_word(1000, 70))
    engine.advance_ticks(268)
    first = engine.tick
    engine.accept_cut(5, 0)

    # First cut read at the second quarter boundary
    engine.advance_ticks(8191 - first)
    assert entry in engine.pending
    engine.advance_ticks(1)
    assert engine.counters["forced_reads"] == 1
    assert stored_word(engine) == pack_word(cut(restored(1000, 268, 1), 1, 0), first)

    # Second cut 500 ticks into the third quarter, read by a lookup
    engine.advance_ticks(3 * 4096 + 500 - 8192)
    second = engine.tick
    assert second - first == 12450
    assert engine.marked[entry]
    engine.accept_cut(5, 0)
    engine.advance_ticks(3)
    assert engine.window(5, 0) == 2051
    engine.resolve_all()
    assert stored_word(engine) == pack_word(2048, second)

    for ticks in (500, 1000, 2047):
        engine.advance_ticks(second + ticks - engine.tick)
        assert engine.window(5, 0) == min(WINDOW_FULL, 2048 + ticks)

    engine.advance_ticks(first + 16384 - second - 2047)
    assert engine.tick == first
    assert engine.window(5, 0) == WINDOW_FULL
